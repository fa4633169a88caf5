# ------------------------------------------------------------------
# eco-ldpc.toml  LDPC decoder after tregaron-eco
# ------------------------------------------------------------------

include = ["signoff/ldpc.limits.toml", "signoff/ldpc-crossings.toml"]
design  = "designs/ldpc.json"

[files]
synth = "build/ldpc-full/results/asap7/ldpc_z11/base/1_2_yosys.v"
odb   = "build/eco/ldpc-full/final.odb"
gds   = "build/gds/eco-ldpc.gds"

[[mode]]
name = "func"
sdc  = ["tests/cases/ldpc/sdc/func.sdc"]

# The kit ships an empty stub of this macro, so the bench's model stands in
[[macro]]
name  = "fakeram7_64x28"
model = ["tests/cases/common/fakeram7.sv"]

# The ECO may resize, swap flavors and add buffers and delay cells. Every
# start cell keeps its place, and the clock tree is left as it was.
[frozen]
start  = "build/ldpc-full/results/asap7/ldpc_z11/base/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
