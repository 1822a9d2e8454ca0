# ============================================================================
# bilene_bsr.bumps.toml
# Supply feed points from the bump plan, written by bump_sources.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 28.960, 25.000],
    ["M9", 18.160, 25.000],
    ["M9", 82.960, 25.000],
    ["M9", 72.160, 25.000],
    ["M9", 126.160, 25.000],
    ["M9", 180.160, 25.000],
    ["M9", 169.360, 25.000],
    ["M9", 223.360, 25.000],
    ["M9", 28.960, 75.000],
    ["M9", 18.160, 75.000],
    ["M9", 82.960, 75.000],
    ["M9", 72.160, 75.000],
    ["M9", 126.160, 75.000],
    ["M9", 180.160, 75.000],
    ["M9", 169.360, 75.000],
    ["M9", 223.360, 75.000],
    ["M9", 28.960, 125.000],
    ["M9", 18.160, 125.000],
    ["M9", 82.960, 125.000],
    ["M9", 72.160, 125.000],
    ["M9", 126.160, 125.000],
    ["M9", 180.160, 125.000],
    ["M9", 169.360, 125.000],
    ["M9", 223.360, 125.000],
]
sources.VSS = [
    ["M9", 47.360, 50.000],
    ["M9", 101.360, 50.000],
    ["M9", 155.360, 50.000],
    ["M9", 144.560, 50.000],
    ["M9", 198.560, 50.000],
    ["M9", 47.360, 100.000],
    ["M9", 101.360, 100.000],
    ["M9", 155.360, 100.000],
    ["M9", 144.560, 100.000],
    ["M9", 198.560, 100.000],
    ["M9", 47.360, 150.000],
    ["M9", 101.360, 150.000],
    ["M9", 155.360, 150.000],
    ["M9", 144.560, 150.000],
    ["M9", 198.560, 150.000],
]
