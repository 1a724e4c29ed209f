# ============================================================================
# rcu_supply.toml                   Supply sources of the standard outline
# ============================================================================

# The chip grid feeds each TopMetal1 strap at its north end, 1.1 um inside
# the die edge.
[power]
sources.VDD = [
    ["TopMetal1",    61.48, 1862.44],
    ["TopMetal1",   137.08, 1862.44],
    ["TopMetal1",   212.68, 1862.44],
    ["TopMetal1",   288.28, 1862.44],
    ["TopMetal1",   363.88, 1862.44],
    ["TopMetal1",   439.48, 1862.44],
    ["TopMetal1",   515.08, 1862.44],
    ["TopMetal1",   590.68, 1862.44],
    ["TopMetal1",   666.28, 1862.44],
    ["TopMetal1",   741.88, 1862.44],
    ["TopMetal1",   817.48, 1862.44],
    ["TopMetal1",   893.08, 1862.44],
    ["TopMetal1",   968.68, 1862.44],
    ["TopMetal1",  1044.28, 1862.44],
    ["TopMetal1",  1119.88, 1862.44],
]
sources.VSS = [
    ["TopMetal1",    23.68, 1862.44],
    ["TopMetal1",    99.28, 1862.44],
    ["TopMetal1",   174.88, 1862.44],
    ["TopMetal1",   250.48, 1862.44],
    ["TopMetal1",   326.08, 1862.44],
    ["TopMetal1",   401.68, 1862.44],
    ["TopMetal1",   477.28, 1862.44],
    ["TopMetal1",   552.88, 1862.44],
    ["TopMetal1",   628.48, 1862.44],
    ["TopMetal1",   704.08, 1862.44],
    ["TopMetal1",   779.68, 1862.44],
    ["TopMetal1",   855.28, 1862.44],
    ["TopMetal1",   930.88, 1862.44],
    ["TopMetal1",  1006.48, 1862.44],
    ["TopMetal1",  1082.08, 1862.44],
]
