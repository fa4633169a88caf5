# ------------------------------------------------------------------
# ldpc.toml  LDPC decoder start, full size, for sign-off
# ------------------------------------------------------------------

include = ["signoff/ldpc.limits.toml", "signoff/ldpc-crossings.toml"]
design  = "designs/ldpc.json"

[files]
synth = "build/ldpc-full/results/asap7/ldpc_z11/base/1_2_yosys.v"
odb   = "build/ldpc-full/results/asap7/ldpc_z11/base/6_final.odb"
gds   = "build/gds/ldpc-start.gds"

[[mode]]
name = "func"
sdc  = ["tests/cases/ldpc/sdc/func.sdc"]

# The kit ships an empty stub of this macro, so the bench's model stands in
[[macro]]
name  = "fakeram7_64x28"
model = ["tests/cases/common/fakeram7.sv"]
