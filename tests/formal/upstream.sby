[tasks]
regs
vlane

[options]
multiclock on
aigsmt z3
mode prove
regs: depth 4
vlane: depth 40

[engines]
smtbmc z3

[script]
read_verilog -formal formal_clock.v
regs: read_slang -j 1 --compat vcs --ignore-timing ctx_pkg.sv ctx_regs.sv regs_check.sv --top regs_check
vlane: read_slang -j 1 --compat vcs --ignore-timing -D HELPERS ctx_pkg.sv icg_model.sv ctx_clock_gate.sv ctx_vlane.sv marker_monitor.sv vlane_check.sv --top vlane_check
prep
opt_clean

[files]
@RTL@/ctx_pkg.sv
@RTL@/ctx_clock_gate.sv
@RTL@/ctx_vlane.sv
@RTL@/ctx_regs.sv
@HERE@/icg_model.sv
@HERE@/formal_clock.v
@HERE@/marker_monitor.sv
@HERE@/vlane_check.sv
@HERE@/regs_check.sv
