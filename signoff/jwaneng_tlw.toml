include = "signoff/jwaneng_tlw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/jwaneng_tlw/synth/jwaneng_tlw.v"
def = "build/jwaneng_tlw/final/jwaneng_tlw.def"
gds = "build/jwaneng_tlw/final/jwaneng_tlw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Port budgets that the specification leaves open
# prim_ready goes to the adjacent front end, like the primitive inputs
[[timing.port]]
name = "prim_ready"
modes = ["func"]
output_ns = [0.0, 0.355]

# In scan shift every port is timed against scan_clk with a fifth of its period
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is INCR with 16-byte beats and at most 16 beats, as the interface specifies"
