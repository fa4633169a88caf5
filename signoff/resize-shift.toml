# ------------------------------------------------------------------
# resize-shift.toml  Small case resize_shift after tregaron-eco
# ------------------------------------------------------------------

kind   = "block"
kit    = "asap7"
design = "tests/cases/resize_shift/design.json"

[files]
odb = "build/cases/resize_shift/eco/final.odb"

# Every start cell keeps its place unless the tool's report lists a
# shift, for which the configuration written beside the run leaves
# placement out (tests/eco/run_block.py).
[frozen]
start = "build/cases/resize_shift/start/6_final.odb"
keep  = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
