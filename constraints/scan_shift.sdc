# Jwaneng-TLW scan shift mode (ps, fF)

# Clock
# scan_clk reaches every domain through the root muxes. The functional clocks
# are muxed out in this mode and are not defined.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock edges are held to 60 ps at every corner, the limit that the kit's
# clock pins get at the typical corner, so the trees are built to it at the
# slow corner
set_max_transition 60 -clock_path [all_clocks]

# Mode
# test_mode is high while shifting, so every root mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting, so every scan flop loads its SI input
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin inactive while shifting
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n rst_apb_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single typical Liberty view, so they carry twice the
# derate of the standard cells to cover the slow and fast corners.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_load 8 $axi_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
# The tester drives scan_in and strobes scan_out within 2 ns of the mean
# scan_clk edge at the flops, which leaves 8 ns for the first and last
# segment of each chain.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs and ignores the outputs while
# shifting. They keep the same budget against scan_clk, so every port stays
# timed in this mode too.
set functional_inputs [get_ports {prim_valid prim_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {prim_ready apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 [concat $functional_outputs $axi_outputs]
set_output_delay {*}$outside -min 0 [concat $functional_outputs $axi_outputs]
