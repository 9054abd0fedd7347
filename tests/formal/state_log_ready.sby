[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 24
bad: mode bmc
bad: depth 32

[engines]
smtbmc yices

[script]
read_slang --top state_log_front --single-unit --ignore-assertions tlw_pkg.sv tlw_core_pkg.sv tlw_prim_in.sv tlw_level_select.sv clock_gate_pass.sv tlw_state_log.sv state_log_front.sv
read_verilog -formal -sv state_log_check.sv
prep -top state_log_check

[files]
../../rtl/tlw_pkg.sv
../../rtl/tlw_core_pkg.sv
../../rtl/tlw_prim_in.sv
../../rtl/tlw_level_select.sv
prove: ../../rtl/tlw_state_log.sv
cover: ../../rtl/tlw_state_log.sv
bad: ../../build/formal/state_log_bad/tlw_state_log.sv
clock_gate_pass.sv
state_log_front.sv
state_log_check.sv
