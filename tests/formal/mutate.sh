#!/bin/sh
# Mutated deskew copies
set -eu

mutant=$1
out=$2
rtl=${RTL_DIR:-$(dirname "$0")/../../rtl}
mkdir -p "$out"

# Rename the three modules
sed -e 's/^module ctx_deskew$/module ctx_deskew_mutant/' \
    -e 's/^  ctx_deskew_control u_control/  ctx_deskew_control_mutant u_control/' \
    -e 's/^  ctx_deskew_output u_output/  ctx_deskew_output_mutant u_output/' \
    "$rtl/ctx_deskew.sv" > "$out/ctx_deskew_mutant.sv"
sed -e 's/^module ctx_deskew_control$/module ctx_deskew_control_mutant/' \
    "$rtl/ctx_deskew_control.sv" > "$out/ctx_deskew_control_mutant.sv"
sed -e 's/^module ctx_deskew_output$/module ctx_deskew_output_mutant/' \
    "$rtl/ctx_deskew_output.sv" > "$out/ctx_deskew_output_mutant.sv"

# Apply the mutant
case "$mutant" in
  none)
    ;;
  90)
    # rtl/ctx_deskew_control.sv:137, '~broken' stuck at 1
    sed -i -e '137s/ & ~broken & / \& 1'"'"'b1 \& /' "$out/ctx_deskew_control_mutant.sv"
    ;;
  106)
    # rtl/ctx_deskew_output.sv:55, reading stuck at 1 in 'assign issue = reading'
    sed -i -e '55s/assign issue = reading$/assign issue = 1'"'"'b1/' "$out/ctx_deskew_output_mutant.sv"
    ;;
  17)
    # Caught by the bench: lost3 inverted where align_loss reads it
    sed -i -e 's/^      align_loss <= lost3;$/      align_loss <= ~lost3;/' "$out/ctx_deskew_output_mutant.sv"
    ;;
  *)
    echo "mutate.sh: unknown mutant $mutant" >&2
    exit 2
    ;;
esac

# Show the changed lines
for unit in control output; do
  diff "$rtl/ctx_deskew_$unit.sv" "$out/ctx_deskew_${unit}_mutant.sv" | grep '^[<>]' | grep -v '^[<>] module ' || true
done
