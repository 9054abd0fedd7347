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
read_slang --top tlw_fifo --single-unit -I. fakeregfile_64x64.sv tlw_regfile_64x64.sv tlw_sync_clear.sv tlw_fifo.sv
prep -top tlw_fifo

[files]
fakeregfile_64x64.sv
fifo_shadow.svh
../../rtl/tlw_regfile_64x64.sv
../../rtl/tlw_sync_clear.sv
../../build/formal/tlw_fifo.sv
