# Tail tables with bad parity, which need the fault injector bound into the
# tables' SRAM models, and resets that meet the FIFO handshake of an earlier
# one, a run of about 500 us that the design's bench, held to 40 s in all,
# has no room for
[[extra_bench]]
top = "tlw_tb"
files = ["build/eco1/tb/tlw_tb_pkg.sv", "build/eco1/tb/tlw_ref_model.sv", "build/eco1/tb/tlw_apb_driver.sv", "build/eco1/tb/tlw_prim_driver.sv", "build/eco1/tb/tlw_axi_memory.sv", "build/eco1/tb/tlw_tb.sv", "build/eco1/tb/tlw_tail_fault.sv"]
plusargs = ["+test=parity", "+test=reset_handshake"]
