# Models, scan, port budgets, crossings and extra benches of the design, the
# same at every speed grade

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/tlw_model_sram.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/tlw_model_sram.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/tlw_model_regfile.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/tlw_model_regfile.sv", "models/fakeregfile_64x64.sv"]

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
names = ["axi_awsize", "axi_awburst", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every burst is INCR with 16-byte beats, at most 16 beats and 16-byte aligned, as the interface specifies"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n", "rst_apb_n"]
to = ["u_core_reset_sync.first_stage", "u_fab_reset_sync.first_stage", "u_apb_reset_sync.first_stage"]
reason = "each domain's reset pin is asynchronous and enters through its own three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_sync.request", "u_apb.u_config_sync.acknowledge", "u_apb.u_status_sync.request", "u_apb.u_status_sync.acknowledge", "u_apb.u_core_event_sync.u_bus.request", "u_apb.u_core_event_sync.u_bus.acknowledge", "u_apb.u_fab_event_sync.u_bus.request", "u_apb.u_fab_event_sync.u_bus.acknowledge"]
reason = "four-phase request and acknowledge of the held buses, one bit each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.commit_gray", "u_fifo.issue_gray", "u_fifo.retire_gray"]
gated_by = ["u_core_reset_sync.rst", "u_fab_reset_sync.rst"]
reason = "FIFO pointers in Gray code, one for each macro, which move at most one step a cycle and jump to 0 only in the handshake's STOP; the receiving three-flop chains clear with their own domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_state", "u_fifo.fab_state"]
gated_by = ["u_core_reset_sync.rst", "u_fab_reset_sync.rst"]
reason = "reset handshake of the FIFO, stepped one bit at a time except when a reset finds its side in RESUME; the receiving two-flop chains clear with their own domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst"]
to = ["u_apb.u_core_reset_seen_sync.first_stage"]
reason = "the core's reset as a level, seen in pclk to flag a dropped pass; it lasts at least three pclk periods"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.begin_gray"]
to = ["u_apb.u_begin_count_sync.first_stage"]
reason = "count of pass begins in Gray code, which steps one bit at a time, at most once a pass, and holds through a clk_core reset, when pclk reads it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_sync.held_data", "u_apb.u_status_sync.held_data", "u_apb.u_core_event_sync.u_bus.held_data", "u_apb.u_fab_event_sync.u_bus.held_data"]
reason = "held buses, loaded on the synchronized request and stable until it is acknowledged"
