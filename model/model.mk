# ============================================================================
# model.mk
# Reference model tests and test-case generation
# ============================================================================

MODEL_PYTHON ?= python3

.PHONY: model cases

model:
	cd model && $(MODEL_PYTHON) -m unittest discover -p 'test_*.py'

cases:
	$(MODEL_PYTHON) model/make_cases.py
