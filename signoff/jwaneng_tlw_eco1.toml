# ECO 1 on the release 1.3 layout, clk_core at 0.889 ns
include = ["signoff/jwaneng_tlw_eco1.limits.toml", "signoff/implementation.toml", "signoff/eco1_bench.toml", "signoff/eco1.toml"]
design = "design_eco1.json"
patience = 3

[files]
synth = "build/eco1/jwaneng_tlw/synth/jwaneng_tlw.v"
def = "build/eco1/jwaneng_tlw/final/jwaneng_tlw.def"
gds = "build/eco1/jwaneng_tlw/final/jwaneng_tlw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
