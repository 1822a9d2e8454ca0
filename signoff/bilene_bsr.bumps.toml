# ============================================================================
# bilene_bsr.bumps.toml
# Supply feed points from the bump plan, written by bump_sources.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 49.160, 34.645],
    ["M9", 43.160, 34.645],
    ["M9", 37.160, 34.645],
    ["M9", 97.160, 34.645],
    ["M9", 91.160, 34.645],
    ["M9", 151.160, 34.645],
    ["M9", 145.160, 34.645],
    ["M9", 139.160, 34.645],
    ["M9", 199.160, 34.645],
    ["M9", 193.160, 34.645],
    ["M9", 187.160, 34.645],
    ["M9", 247.160, 34.645],
    ["M9", 241.160, 34.645],
    ["M9", 49.160, 84.645],
    ["M9", 43.160, 84.645],
    ["M9", 37.160, 84.645],
    ["M9", 97.160, 84.645],
    ["M9", 91.160, 84.645],
    ["M9", 151.160, 84.645],
    ["M9", 145.160, 84.645],
    ["M9", 139.160, 84.645],
    ["M9", 199.160, 84.645],
    ["M9", 193.160, 84.645],
    ["M9", 187.160, 84.645],
    ["M9", 247.160, 84.645],
    ["M9", 241.160, 84.645],
    ["M9", 49.160, 134.645],
    ["M9", 43.160, 134.645],
    ["M9", 37.160, 134.645],
    ["M9", 97.160, 134.645],
    ["M9", 91.160, 134.645],
    ["M9", 151.160, 134.645],
    ["M9", 145.160, 134.645],
    ["M9", 139.160, 134.645],
    ["M9", 199.160, 134.645],
    ["M9", 193.160, 134.645],
    ["M9", 187.160, 134.645],
    ["M9", 247.160, 134.645],
    ["M9", 241.160, 134.645],
]
sources.VSS = [
    ["M9", 22.160, 9.645],
    ["M9", 16.160, 9.645],
    ["M9", 76.160, 9.645],
    ["M9", 70.160, 9.645],
    ["M9", 64.160, 9.645],
    ["M9", 124.160, 9.645],
    ["M9", 118.160, 9.645],
    ["M9", 112.160, 9.645],
    ["M9", 172.160, 9.645],
    ["M9", 166.160, 9.645],
    ["M9", 226.160, 9.645],
    ["M9", 220.160, 9.645],
    ["M9", 214.160, 9.645],
    ["M9", 22.160, 59.645],
    ["M9", 16.160, 59.645],
    ["M9", 76.160, 59.645],
    ["M9", 70.160, 59.645],
    ["M9", 64.160, 59.645],
    ["M9", 124.160, 59.645],
    ["M9", 118.160, 59.645],
    ["M9", 112.160, 59.645],
    ["M9", 172.160, 59.645],
    ["M9", 166.160, 59.645],
    ["M9", 226.160, 59.645],
    ["M9", 220.160, 59.645],
    ["M9", 214.160, 59.645],
    ["M9", 22.160, 109.645],
    ["M9", 16.160, 109.645],
    ["M9", 76.160, 109.645],
    ["M9", 70.160, 109.645],
    ["M9", 64.160, 109.645],
    ["M9", 124.160, 109.645],
    ["M9", 118.160, 109.645],
    ["M9", 112.160, 109.645],
    ["M9", 172.160, 109.645],
    ["M9", 166.160, 109.645],
    ["M9", 226.160, 109.645],
    ["M9", 220.160, 109.645],
    ["M9", 214.160, 109.645],
    ["M9", 22.160, 159.645],
    ["M9", 16.160, 159.645],
    ["M9", 76.160, 159.645],
    ["M9", 70.160, 159.645],
    ["M9", 64.160, 159.645],
    ["M9", 124.160, 159.645],
    ["M9", 118.160, 159.645],
    ["M9", 112.160, 159.645],
    ["M9", 172.160, 159.645],
    ["M9", 166.160, 159.645],
    ["M9", 226.160, 159.645],
    ["M9", 220.160, 159.645],
    ["M9", 214.160, 159.645],
]
