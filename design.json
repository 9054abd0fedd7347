{
  "top": "jwaneng_tlw",
  "files": [
    "rtl/tlw_pkg.sv",
    "rtl/tlw_core_pkg.sv",
    "rtl/jwaneng_tlw.sv",
    "rtl/tlw_apb_regs.sv",
    "rtl/tlw_axi_master.sv",
    "rtl/tlw_bus_sync.sv",
    "rtl/tlw_clock_gate.sv",
    "rtl/tlw_clock_mux.sv",
    "rtl/tlw_combine_match.sv",
    "rtl/tlw_combine_read.sv",
    "rtl/tlw_combine_tails.sv",
    "rtl/tlw_core.sv",
    "rtl/tlw_entry_encode.sv",
    "rtl/tlw_event_sync.sv",
    "rtl/tlw_fifo.sv",
    "rtl/tlw_flush.sv",
    "rtl/tlw_heap_alloc.sv",
    "rtl/tlw_level_select.sv",
    "rtl/tlw_line_store.sv",
    "rtl/tlw_line_writeout.sv",
    "rtl/tlw_prim_in.sv",
    "rtl/tlw_regfile_128x64.sv",
    "rtl/tlw_regfile_64x64.sv",
    "rtl/tlw_reset_sync.sv",
    "rtl/tlw_sram_128x64.sv",
    "rtl/tlw_sram_256x64.sv",
    "rtl/tlw_state_log.sv",
    "rtl/tlw_sync_bit.sv",
    "rtl/tlw_sync_clear.sv",
    "rtl/tlw_tail_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlw_tb",
    "files": [
      "tb/tlw_tb_pkg.sv",
      "tb/tlw_ref_model.sv",
      "tb/tlw_apb_driver.sv",
      "tb/tlw_prim_driver.sv",
      "tb/tlw_axi_memory.sv",
      "tb/tlw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed,state_stream",
      "+test=errors,registers",
      "+test=stall",
      "+test=reset_core,reset_core_pass",
      "+test=reset_fab",
      "+test=reset_apb,reset_apb_events",
      "+test=reset_min",
      "+test=clock_ratio",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tlw_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_1250.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_cycles_per_kprim",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
