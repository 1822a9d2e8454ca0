# ============================================================================
# bilene_bsr_v2.bumps.toml
# Supply feed points from the bump plan, written by bump_sources.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 19.160, 40.700],
    ["M9", 13.160, 40.700],
    ["M9", 7.160, 40.700],
    ["M9", 67.160, 40.700],
    ["M9", 61.160, 40.700],
    ["M9", 55.160, 40.700],
    ["M9", 115.160, 40.700],
    ["M9", 109.160, 40.700],
    ["M9", 169.160, 40.700],
    ["M9", 163.160, 40.700],
    ["M9", 157.160, 40.700],
    ["M9", 217.160, 40.700],
    ["M9", 211.160, 40.700],
    ["M9", 205.160, 40.700],
    ["M9", 265.160, 40.700],
    ["M9", 259.160, 40.700],
    ["M9", 19.160, 90.700],
    ["M9", 13.160, 90.700],
    ["M9", 7.160, 90.700],
    ["M9", 67.160, 90.700],
    ["M9", 61.160, 90.700],
    ["M9", 55.160, 90.700],
    ["M9", 115.160, 90.700],
    ["M9", 109.160, 90.700],
    ["M9", 169.160, 90.700],
    ["M9", 163.160, 90.700],
    ["M9", 157.160, 90.700],
    ["M9", 217.160, 90.700],
    ["M9", 211.160, 90.700],
    ["M9", 205.160, 90.700],
    ["M9", 265.160, 90.700],
    ["M9", 259.160, 90.700],
    ["M9", 19.160, 140.700],
    ["M9", 13.160, 140.700],
    ["M9", 7.160, 140.700],
    ["M9", 67.160, 140.700],
    ["M9", 61.160, 140.700],
    ["M9", 55.160, 140.700],
    ["M9", 115.160, 140.700],
    ["M9", 109.160, 140.700],
    ["M9", 169.160, 140.700],
    ["M9", 163.160, 140.700],
    ["M9", 157.160, 140.700],
    ["M9", 217.160, 140.700],
    ["M9", 211.160, 140.700],
    ["M9", 205.160, 140.700],
    ["M9", 265.160, 140.700],
    ["M9", 259.160, 140.700],
]
sources.VSS = [
    ["M9", 40.160, 15.700],
    ["M9", 34.160, 15.700],
    ["M9", 94.160, 15.700],
    ["M9", 88.160, 15.700],
    ["M9", 82.160, 15.700],
    ["M9", 142.160, 15.700],
    ["M9", 136.160, 15.700],
    ["M9", 130.160, 15.700],
    ["M9", 190.160, 15.700],
    ["M9", 184.160, 15.700],
    ["M9", 244.160, 15.700],
    ["M9", 238.160, 15.700],
    ["M9", 232.160, 15.700],
    ["M9", 40.160, 65.700],
    ["M9", 34.160, 65.700],
    ["M9", 94.160, 65.700],
    ["M9", 88.160, 65.700],
    ["M9", 82.160, 65.700],
    ["M9", 142.160, 65.700],
    ["M9", 136.160, 65.700],
    ["M9", 130.160, 65.700],
    ["M9", 190.160, 65.700],
    ["M9", 184.160, 65.700],
    ["M9", 244.160, 65.700],
    ["M9", 238.160, 65.700],
    ["M9", 232.160, 65.700],
    ["M9", 40.160, 115.700],
    ["M9", 34.160, 115.700],
    ["M9", 94.160, 115.700],
    ["M9", 88.160, 115.700],
    ["M9", 82.160, 115.700],
    ["M9", 142.160, 115.700],
    ["M9", 136.160, 115.700],
    ["M9", 130.160, 115.700],
    ["M9", 190.160, 115.700],
    ["M9", 184.160, 115.700],
    ["M9", 244.160, 115.700],
    ["M9", 238.160, 115.700],
    ["M9", 232.160, 115.700],
    ["M9", 40.160, 165.700],
    ["M9", 34.160, 165.700],
    ["M9", 94.160, 165.700],
    ["M9", 88.160, 165.700],
    ["M9", 82.160, 165.700],
    ["M9", 142.160, 165.700],
    ["M9", 136.160, 165.700],
    ["M9", 130.160, 165.700],
    ["M9", 190.160, 165.700],
    ["M9", 184.160, 165.700],
    ["M9", 244.160, 165.700],
    ["M9", 238.160, 165.700],
    ["M9", 232.160, 165.700],
]
