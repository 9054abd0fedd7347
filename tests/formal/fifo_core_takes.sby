[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top tlw_fifo --single-unit -I. fakeregfile_64x64.sv tlw_regfile_64x64.sv tlw_sync_clear.sv ICGx1_ASAP7_75t_R.sv tlw_clock_gate.sv tlw_fifo.sv
prep -top tlw_fifo

[files]
../../tb/formal/fakeregfile_64x64.sv
../../tb/formal/fifo_shadow.svh
../../rtl/tlw_regfile_64x64.sv
../../rtl/tlw_sync_clear.sv
../../rtl/tlw_clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../build/formal/tlw_fifo.sv
