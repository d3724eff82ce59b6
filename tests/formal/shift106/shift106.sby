[tasks]
prove
shift
witness

[options]
prove: mode prove
prove: depth 10
shift: mode prove
shift: depth 10
witness: mode cover
witness: depth 40

[engines]
smtbmc z3

[script]
prove: read_slang -j 1 --compat vcs -D PORTS -D HELPERS ctx_pkg.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew_output_mutant.sv shift106_miter.sv --top shift106_miter
shift: read_slang -j 1 --compat vcs -D SHIFT -D HELPERS ctx_pkg.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew_output_mutant.sv shift106_miter.sv --top shift106_miter
witness: read_slang -j 1 --compat vcs -D WITNESS ctx_pkg.sv ctx_descrambler.sv ctx_deskew_output.sv ctx_deskew_output_mutant.sv shift106_miter.sv --top shift106_miter
prep -top shift106_miter
memory_map
setundef -zero -init
opt_clean

[files]
@RTL@/ctx_pkg.sv
@RTL@/ctx_descrambler.sv
@RTL@/ctx_deskew_output.sv
@HERE@/shift106_miter.sv
@MUTANT@/ctx_deskew_output_mutant.sv
