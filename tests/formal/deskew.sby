[tasks]
bmc
raw_bmc
prove

[options]
multiclock on
bmc: mode bmc
bmc: depth 120
raw_bmc: mode bmc
raw_bmc: depth 40
prove: mode prove

[engines]
bmc: smtbmc yices
raw_bmc: smtbmc yices
prove: abc pdr

[script]
read_slang -j 1 --compat vcs --ignore-timing --ignore-assertions ctx_pkg.sv icg_model.sv fakeregfile_128x64.sv ctx_clock_gate.sv ctx_regfile_128x64.sv ctx_deskew_write.sv ctx_deskew_fetch.sv ctx_deskew_control.sv ctx_deskew_time.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew.sv ctx_deskew_control_mutant.sv ctx_deskew_output_mutant.sv ctx_deskew_mutant.sv
bmc: read_verilog -formal -DQUALIFIED deskew_miter.v
prove: read_verilog -formal -DQUALIFIED deskew_miter.v
raw_bmc: read_verilog -formal deskew_miter.v
prep -top deskew_miter
memory_map
setundef -zero -init
opt_clean

[files]
@RTL@/ctx_pkg.sv
@RTL@/ctx_clock_gate.sv
@RTL@/ctx_regfile_128x64.sv
@RTL@/ctx_deskew_write.sv
@RTL@/ctx_deskew_fetch.sv
@RTL@/ctx_deskew_control.sv
@RTL@/ctx_deskew_time.sv
@RTL@/ctx_descrambler.sv
@RTL@/ctx_deskew_output.sv
@RTL@/ctx_deskew.sv
@BENCH@/models/fakeregfile_128x64.sv
@HERE@/icg_model.sv
@HERE@/deskew_miter.v
@MUTANT@/ctx_deskew_control_mutant.sv
@MUTANT@/ctx_deskew_output_mutant.sv
@MUTANT@/ctx_deskew_mutant.sv
