# Tail tables with bad parity, which need the fault injector bound into the
# tables' SRAM models, and resets that meet the FIFO handshake of an earlier
# one, a run of about 500 us that the design's bench, held to 40 s in all,
# has no room for
[[extra_bench]]
top = "tlw_tb"
files = ["tb/tlw_tb_pkg.sv", "tb/tlw_ref_model.sv", "tb/tlw_apb_driver.sv", "tb/tlw_prim_driver.sv", "tb/tlw_axi_memory.sv", "tb/tlw_tb.sv", "tb/tlw_tail_fault.sv"]
plusargs = ["+test=parity", "+test=reset_handshake"]

# Port detail of two corner cases: the unstrobed lanes of a line write, and
# the latency of a close below byte 16, whose two records commit together
[[extra_bench]]
top = "tlw_port_detail_tb"
files = ["tb/tlw_tb_pkg.sv", "tb/tlw_ref_model.sv", "tb/tlw_apb_driver.sv", "tb/tlw_prim_driver.sv", "tests/tlw_port_detail_tb.sv"]
plusargs = ["+test=stale_lanes", "+test=close_commit"]
