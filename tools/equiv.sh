#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tools/equiv.sh NETLIST [NAME]" >&2
  exit 2
fi

netlist=$(realpath "$1")
name=${2:-$(basename "$netlist" .v)}
top=${TOP:-ctx_top}
build=${BUILD:-build/$top}
threads=${THREADS:-4}
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
stages=$(realpath "$build/synth/stages")
platform=$(realpath "$FLOW_HOME/platforms/asap7")

# The checker refuses paths through links and inputs beside its job file
work=$(realpath -m "$build/equiv/$name")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $netlist against the RTL in $work"

# Slow corner Liberty of every flavor, then the memories
libs=()
for flavor in R L SL; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_211120.lib.gz")
  done
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done

# Write the reference without the scan outputs, which stitching rewires
read -r -a files <<< "$(python3 scripts/design_files.py files)"
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
echo "equiv: writing the reference"
"$synth_tool" ref --top "$top" "${lib_words[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}"

# Take the scan outputs off a copy of the netlist too
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Copy the synthesis stages, which guide the search
cp -r "$stages" "$work/in/stages"

# Read an x of the RTL as free only where the reference reports one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds unknown values, so they may take any value"
fi

# Job file. no_guess makes the checker refuse a cell that no library
# defines rather than drop it, so a tap or an unknown cell cannot pass unseen.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, mgmt_clk]
control_rule: off
no_guess: true
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 5400
report_json: report.json
log_file: eqcheck.log
EOF

# Prove it; only exit code 0 is a pass
echo "equiv: running the checker"
start=$(date +%s)
set +e
(cd "$work" && "$equiv_tool" --config job.yaml)
status=$?
set -e
echo "equiv: checker exit code $status after $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv: PASS"
