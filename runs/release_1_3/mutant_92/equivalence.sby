[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 4
bmc: mode bmc
bmc: depth 30

[engines]
smtbmc yices

[script]
read_verilog -sv -formal rch_sync_2ff.sv send_original.sv send_mutant.sv miter.sv
prep -top miter

[files]
../../../rtl/common/rch_sync_2ff.sv
send_original.sv
send_mutant.sv
miter.sv
