# Jwaneng-TLW functional mode, shared by both speed grades (ps, fF)
#
# The grade's file sets core_period and sources this one. The clk_core
# period and the three bounds that follow it are its only differences.

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {clk_fab pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab pclk}]

# Clock edges are held to 60 ps at every corner, the limit that the kit's
# clock pins get at the typical corner, so the trees are built to it at the
# slow corner
set_max_transition 60 -clock_path [all_clocks]

# Mode
# test_mode is tied low in functional use, so every root mux selects its functional clock
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low in functional use, so every scan flop loads its D input
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only SI pins, which scan_en deselects here, so it is held at 0
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Primitive stream
set outside [at_mean_arrival clk_core]
set prim_inputs [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$outside -max 355 $prim_inputs
set_input_delay {*}$outside -min 0 $prim_inputs
set_output_delay {*}$outside -max 355 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# AXI4 write master
set outside [at_mean_arrival clk_fab]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_input_delay {*}$outside -max 450 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Resets
# Each reset pin is asynchronous. It feeds the first stage of its domain's
# three-flop synchronizer and the AND gate that forces prim_ready, the AXI
# valid outputs or apb_pready low from the reset edge. With no input delay,
# one period of its own clock bounds these wires instead.

# rst_core_n is asynchronous, bounded to one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_fab_n is asynchronous, bounded to one clk_fab period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fab_n]
# rst_apb_n is asynchronous, bounded to one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
# A late reset release is absorbed by the synchronizers, so hold is not checked
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_apb_n}]

# Crossings between clk_core and clk_fab
# The FIFO pointers cross in Gray code and the reset handshake as single
# synchronized bits. One period of the source clock keeps successive Gray
# codes apart at the synchronizer.

# Gray write pointer and handshake into clk_fab, one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Gray read pointer and handshake into clk_core, one clk_fab period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Crossings to and from pclk
# Configuration, events and counters cross as held buses qualified by a
# synchronized toggle. A bus must settle within one period of the receiving
# clock, before its toggle has passed the synchronizer.

# Configuration into clk_core, one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Configuration into clk_fab, one clk_fab period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fab]
# Events and counters from clk_core, one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Events from clk_fab, one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_fab}]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks {clk_core clk_fab}] -to [get_clocks pclk]
