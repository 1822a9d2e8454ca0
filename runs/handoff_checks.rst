.. ============================================================================
.. handoff_checks.rst
.. Bench survivors, sign-off rerun and view accuracy on run 9
.. ============================================================================

============================================
Bench Survivors, Sign-off and Views on Run 9
============================================

The layout is run 9's final layout (Bilene-BSR Runs, fourth pass). Nothing
in the flow or the RTL changed. The bench gained three checks for the
mutants that had survived the sign-off draw, and the hand-off views were
timed against the layout for the first time.

1 Mutant survivors
==================

The draw of ``make signoff`` at b81ad99 left four survivors. Each was run
again from its own command with the bench's random start
(``+verilator+rand+reset+1``), and the cause of each is given below.

========  =====================================  ==========================================
mutant    change                                 cause
========  =====================================  ==========================================
14        ``awaited_q[6]`` of the dispatcher     only timing changes: the workload took 22,281
          stuck at 0                             cycles against 22,190
20        read enable of FIFO slice 1 stuck      no output can change, since read data is only
          at 1                                   used one cycle after a read enable
100       egress reset stuck at 1 in the         work_payload keeps the previous command's
          condition of ``work_payload`` at the   value, which only a payload-free NAL unit
          command start                          of unknown length sets to 0
109       ``wr_req`` stuck at 0 in the mover's   only timing changes: the big-slice run fell
          line forwarding                        from 13.83 to 9.01 bytes per cycle
========  =====================================  ==========================================

Mutant 100 failed 10 of the 11 runs when started from zeros, and every run
passed from the bench's random start, because that start sets work_payload
to 1. The answers are listed in the specification (Bilene-BSR Design
Specification, sections 8.4 and 8.5): an ``awaited`` case and run with a
window limit of 450 cycles, a floor of 12.0 bytes per cycle on the
big-slice run, and a passed EOS between a PH and its slice in the
malformed case, whose packet ends with an empty beat 251 cycles late.
Each new check was run on the mutant that it answers before it was
committed. Mutant 20 is answered by an equivalence proof in Yosys
(``make formal-fifo``) over the FIFO and the output stage, which ended::

   FORMAL PASS read enable tied high: 12908 of 12908 equivalence points proven in 77 s
   FORMAL FAIL read enable tied low: 64 unproven (fetched_word 64) in 79 s
   PASS the bad case failed as expected (FORMAL FAIL read enable tied low: 64 unproven)

========  ============================  ===============================
mutant    new run result                without the mutant
========  ============================  ===============================
14        window 554.9 cycles, fails    376.7 cycles, passes
100       malformed fails (payload      passes
          of the slice lost, hang)
109       9.012 bytes per cycle, fails  13.831, passes
========  ============================  ===============================

2 Sign-off with the new bench runs
==================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` at 5e731be judged run
9's layout with the twelve bench runs. Every figure in runs/signoff.csv
came out unchanged::

   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 2310 s
         note: survivor 20 (all): rtl/bsr_regfile_64x64.v:17: u_egress_fifo.g_slice[0].u_ram.re stuck at 1 at pin ren_in of u_egress_fifo.g_slice[1].u_ram.u_ram
   SIGNOFF OPEN bilene_bsr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check now catches 29 of 30 (one proved equivalent) and 20 of
20 in control logic (two proved equivalent), against 28 and 18 before.
Coverage stayed at 98.5% of lines and 97.2% of branches. Every project
script of the target passed.

A separate run of the bench, coverage and mutant checks at the same
commit, beside a DRC draw, reported mutant 8 as a survivor. The full run
proved it equivalent, as the earlier runs had, so the tool's proof of it
is close to its time limit when the machine is loaded.

3 Other draws of the DRC deck
=============================

``signoff run --only drc`` with ``--seed 4`` to ``--seed 7`` on run 9's final
layout passed, each on 89 windows of the die's 442, with 165,890, 160,388,
165,758 and 162,778 markers in the rules that stock blocks break and none
elsewhere. With the draws of section 2 and of the fourth pass, the deck has
passed on seven draws of 89 windows. The windows of different draws can overlap, so part
of the die may still be unchecked.

4 Views against the layout
==========================

``make check-views`` compares the worst setup and hold slack of every
AXI4-Stream port, timed through each corner's model and on the layout.
It fails at every corner. The models read the ingress inputs' setup up to
100 ps better than the layout at SS, and s_axis_tready's hold 317 ps
better. The full table and the causes are in the integration notes
(Bilene-BSR Integration Notes, section 4.1). With the FF model timed
against the SS layout, as a session with both corners loaded would give,
the check fails as well, by up to 331 ps on s_axis_tready's setup.

5 Not checked
=============

The views of the scan-shift mode were not written or compared. The cause
of the clock shift through the models was not traced.
