[tasks]
bmc
raw_bmc
prove
control

[options]
multiclock on
aigsmt z3
bmc: mode bmc
bmc: depth 120
raw_bmc: mode bmc
raw_bmc: depth 40
prove: mode prove
prove: depth 12
control: mode prove
control: depth 12

[engines]
smtbmc z3

[script]
read_verilog -formal formal_clock.v
bmc: read_slang -j 1 --compat vcs --ignore-timing -D QUALIFIED ctx_pkg.sv icg_model.sv fakeregfile_128x64.sv ctx_clock_gate.sv ctx_regfile_128x64.sv ctx_deskew_write.sv ctx_deskew_fetch.sv ctx_deskew_control.sv ctx_deskew_time.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew.sv ctx_deskew_control_mutant.sv ctx_deskew_output_mutant.sv ctx_deskew_mutant.sv marker_monitor.sv deskew_miter.sv --top deskew_miter
raw_bmc: read_slang -j 1 --compat vcs --ignore-timing ctx_pkg.sv icg_model.sv fakeregfile_128x64.sv ctx_clock_gate.sv ctx_regfile_128x64.sv ctx_deskew_write.sv ctx_deskew_fetch.sv ctx_deskew_control.sv ctx_deskew_time.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew.sv ctx_deskew_control_mutant.sv ctx_deskew_output_mutant.sv ctx_deskew_mutant.sv marker_monitor.sv deskew_miter.sv --top deskew_miter
prove: read_slang -j 1 --compat vcs --ignore-timing -D QUALIFIED -D UPSTREAM -D HELPERS ctx_pkg.sv icg_model.sv fakeregfile_128x64.sv ctx_clock_gate.sv ctx_regfile_128x64.sv ctx_deskew_write.sv ctx_deskew_fetch.sv ctx_deskew_control.sv ctx_deskew_time.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew.sv ctx_deskew_control_mutant.sv ctx_deskew_output_mutant.sv ctx_deskew_mutant.sv marker_monitor.sv deskew_miter.sv --top deskew_miter
control: read_slang -j 1 --compat vcs --ignore-timing -D QUALIFIED -D UPSTREAM -D HELPERS -D CONTROL_ONLY ctx_pkg.sv icg_model.sv fakeregfile_128x64.sv ctx_clock_gate.sv ctx_regfile_128x64.sv ctx_deskew_write.sv ctx_deskew_fetch.sv ctx_deskew_control.sv ctx_deskew_time.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew.sv ctx_deskew_control_mutant.sv ctx_deskew_output_mutant.sv ctx_deskew_mutant.sv marker_monitor.sv deskew_miter.sv --top deskew_miter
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
@HERE@/formal_clock.v
@HERE@/marker_monitor.sv
@HERE@/deskew_miter.sv
@MUTANT@/ctx_deskew_control_mutant.sv
@MUTANT@/ctx_deskew_output_mutant.sv
@MUTANT@/ctx_deskew_mutant.sv
