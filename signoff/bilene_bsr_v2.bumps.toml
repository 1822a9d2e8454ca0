# ============================================================================
# bilene_bsr_v2.bumps.toml
# Supply feed points from the bump plan, written by bump_sources.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 19.160, 42.205],
    ["M9", 13.160, 42.205],
    ["M9", 73.160, 42.205],
    ["M9", 67.160, 42.205],
    ["M9", 61.160, 42.205],
    ["M9", 121.160, 42.205],
    ["M9", 115.160, 42.205],
    ["M9", 109.160, 42.205],
    ["M9", 169.160, 42.205],
    ["M9", 163.160, 42.205],
    ["M9", 223.160, 42.205],
    ["M9", 217.160, 42.205],
    ["M9", 211.160, 42.205],
    ["M9", 271.160, 42.205],
    ["M9", 265.160, 42.205],
    ["M9", 259.160, 42.205],
    ["M9", 19.160, 92.205],
    ["M9", 13.160, 92.205],
    ["M9", 73.160, 92.205],
    ["M9", 67.160, 92.205],
    ["M9", 61.160, 92.205],
    ["M9", 121.160, 92.205],
    ["M9", 115.160, 92.205],
    ["M9", 109.160, 92.205],
    ["M9", 169.160, 92.205],
    ["M9", 163.160, 92.205],
    ["M9", 223.160, 92.205],
    ["M9", 217.160, 92.205],
    ["M9", 211.160, 92.205],
    ["M9", 271.160, 92.205],
    ["M9", 265.160, 92.205],
    ["M9", 259.160, 92.205],
    ["M9", 19.160, 142.205],
    ["M9", 13.160, 142.205],
    ["M9", 73.160, 142.205],
    ["M9", 67.160, 142.205],
    ["M9", 61.160, 142.205],
    ["M9", 121.160, 142.205],
    ["M9", 115.160, 142.205],
    ["M9", 109.160, 142.205],
    ["M9", 169.160, 142.205],
    ["M9", 163.160, 142.205],
    ["M9", 223.160, 142.205],
    ["M9", 217.160, 142.205],
    ["M9", 211.160, 142.205],
    ["M9", 271.160, 142.205],
    ["M9", 265.160, 142.205],
    ["M9", 259.160, 142.205],
]
sources.VSS = [
    ["M9", 46.160, 17.205],
    ["M9", 40.160, 17.205],
    ["M9", 34.160, 17.205],
    ["M9", 94.160, 17.205],
    ["M9", 88.160, 17.205],
    ["M9", 148.160, 17.205],
    ["M9", 142.160, 17.205],
    ["M9", 136.160, 17.205],
    ["M9", 196.160, 17.205],
    ["M9", 190.160, 17.205],
    ["M9", 184.160, 17.205],
    ["M9", 244.160, 17.205],
    ["M9", 238.160, 17.205],
    ["M9", 46.160, 67.205],
    ["M9", 40.160, 67.205],
    ["M9", 34.160, 67.205],
    ["M9", 94.160, 67.205],
    ["M9", 88.160, 67.205],
    ["M9", 148.160, 67.205],
    ["M9", 142.160, 67.205],
    ["M9", 136.160, 67.205],
    ["M9", 196.160, 67.205],
    ["M9", 190.160, 67.205],
    ["M9", 184.160, 67.205],
    ["M9", 244.160, 67.205],
    ["M9", 238.160, 67.205],
    ["M9", 46.160, 117.205],
    ["M9", 40.160, 117.205],
    ["M9", 34.160, 117.205],
    ["M9", 94.160, 117.205],
    ["M9", 88.160, 117.205],
    ["M9", 148.160, 117.205],
    ["M9", 142.160, 117.205],
    ["M9", 136.160, 117.205],
    ["M9", 196.160, 117.205],
    ["M9", 190.160, 117.205],
    ["M9", 184.160, 117.205],
    ["M9", 244.160, 117.205],
    ["M9", 238.160, 117.205],
    ["M9", 46.160, 167.205],
    ["M9", 40.160, 167.205],
    ["M9", 34.160, 167.205],
    ["M9", 94.160, 167.205],
    ["M9", 88.160, 167.205],
    ["M9", 148.160, 167.205],
    ["M9", 142.160, 167.205],
    ["M9", 136.160, 167.205],
    ["M9", 196.160, 167.205],
    ["M9", 190.160, 167.205],
    ["M9", 184.160, 167.205],
    ["M9", 244.160, 167.205],
    ["M9", 238.160, 167.205],
]
