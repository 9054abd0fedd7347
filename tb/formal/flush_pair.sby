[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 20

[engines]
smtbmc yices

[script]
read_slang --top flush_pair --single-unit tlw_pkg.sv tlw_flush.sv flush_pair.sv
prep -top flush_pair

[files]
../../rtl/tlw_pkg.sv
../../rtl/tlw_flush.sv
flush_pair.sv
