# ------------------------------------------------------------------
# eco-fft-reduced-start.toml  Reduced FFT start at the ECO period
# ------------------------------------------------------------------

include = ["signoff/fft-reduced.limits.toml", "signoff/fft-crossings.toml"]
design  = "designs/fft-reduced.json"

[files]
synth = "build/fft-reduced-p1600/results/asap7/fft_reduced/base/1_2_yosys.v"
odb   = "build/fft-reduced-p1600/results/asap7/fft_reduced/base/6_final.odb"

[[mode]]
name = "func"
sdc  = ["build/fft-reduced-p1600/sdc-eco/func.sdc"]

[[mode]]
name = "bringup"
sdc  = ["build/fft-reduced-p1600/sdc-eco/bringup.sdc"]

[[macro]]
name = "fakeram7_64x21"
