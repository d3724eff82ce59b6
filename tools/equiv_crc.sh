#!/bin/bash
# Next-state proof of the CRC registers

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: tools/equiv_crc.sh NETLIST [NAME]" >&2
  exit 2
fi

netlist=$(realpath "$1")
name=${2:-$(basename "$netlist" .v)}
top=${TOP:-ctx_top}
build=${BUILD:-build/$top}
threads=${THREADS:-2}
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
platform=$(realpath "$FLOW_HOME/platforms/asap7")
registers=(
  u_line_out.u_fcs_regen.crc_q
  u_line_out.u_fcs_regen.raw_crc
  u_line_out.u_fcs_regen.fcs_q
  u_line_out.u_scrambler.state_q
  u_line_out.u_scrambler.line_data
  u_parse.u_fcs_check.state
  u_parse.u_fcs_check.end_state
)

# The checker refuses paths through links and inputs beside its job file
work=$(realpath -m "$build/equiv/crc_$name")
rm -rf "$work"
mkdir -p "$work/in" "$work/cut"
echo "equiv_crc: $netlist against the RTL in $work"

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

# Write the reference as the main equivalence step does
read -r -a files <<< "$(python3 scripts/design_files.py files)"
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
echo "equiv_crc: writing the reference"
"$synth_tool" ref --top "$top" "${lib_words[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/cut/ref.findings" -o "$work/cut/ref.v" "${files[@]}"

# Cut every register of the reference into a state input and a next-state output.
# Yosys reads the reference's word cells as user modules, so chtype makes them its own
# cells again before expose can see the flip-flops.
cell_types=$(grep -o '^ *\\\$[a-z_]*' "$work/cut/ref.v" | tr -d ' \\$' | sort -u)
targets=""
for register in "${registers[@]}"; do
  targets+=" o:$register.d"
done
{
  echo "read_liberty -lib ${libs[*]}"
  echo "read_verilog $work/cut/ref.v"
  echo "hierarchy -top $top"
  for type in $cell_types; do
    echo "chtype -map \\\$$type \$$type"
  done
  echo "check -assert"
  echo "expose -evert-dff t:\$dff t:\$adff"
  echo "select -set targets$targets"
  echo "delete -output o:* @targets %d"
  echo "opt_clean -purge"
  echo "splitnets -ports"
  echo "write_verilog -noattr -noexpr $work/cut/golden_cut.v"
} > "$work/cut/golden.ys"
echo "equiv_crc: cutting the reference"
yosys -q -l "$work/cut/golden.log" "$work/cut/golden.ys"

# Cut the netlist the same way. The state inputs take the reference's names, where the
# scrambler's line registers carry the names of the top ports that they drive.
echo "equiv_crc: cutting the netlist"
python3 - "$netlist" "$work/cut/netlist_flops.v" "$(IFS=,; echo "${registers[*]}")" \
  "u_line_out.u_scrambler.line_data=line_data,u_line_out.u_scrambler.line_valid=line_valid" <<'EOF'
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
targets = sys.argv[3].split(",")
aliases = dict(pair.split("=") for pair in sys.argv[4].split(","))

text = open(netlist).read()
header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(2).split(",")]
body = text[header.end():]

# Turn the outputs into wires
outputs = set()

def demote(match):
    outputs.add(match.group(2))
    return "  wire" + (match.group(1) or "") + " " + match.group(2) + ";"

body = re.sub(r"^\s*output(\s+\[[^\]]*\])?\s+(\w+)\s*;", demote, body, flags=re.M)
ports = [port for port in ports if port not in outputs]

# Replace each flip-flop by an inverter from its state input
flop = re.compile(r"^\s*((?:S?DFF|SDF)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
declarations = []
found = {target: 0 for target in targets}

def cut(match):
    register = re.sub(r"\$_\w+$", "", match.group(2).lstrip("\\"))
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    base, index = re.match(r"^(.*?)((?:\[\d+\])?)$", register).groups()

    # Drop a flip-flop whose output drives nothing, such as a spare
    if not pins.get("QN") and base not in found:
        return ""
    state = "\\" + aliases.get(base, base) + ".q" + index + " "
    if state not in ports:
        ports.append(state)
        declarations.append("  input " + state + ";")
    lines = ["  INVx1_ASAP7_75t_R \\cut." + register + " (.A(" + state + "), .Y(" + pins["QN"] + "));"]
    if base in found:
        if not re.fullmatch(r"core_clk|clknet_\w+_core_clk", pins["CLK"]) or "RESETN" in pins or "SETN" in pins:
            sys.exit("equiv_crc: " + register + " is not a plain core_clk flip-flop")
        found[base] += 1
        following = "\\" + base + ".d" + index + " "
        ports.append(following)
        declarations.append("  output " + following + ";")
        if "SE" in pins:
            declarations.append("  wire \\" + register + ".se_n ;")
            lines.append("  INVx1_ASAP7_75t_R \\cut_se." + register + " (.A(" + pins["SE"] + "), .Y(\\" + register + ".se_n ));")
            lines.append("  AO22x1_ASAP7_75t_R \\cut_mux." + register + " (.A1(" + pins["SE"] + "), .A2(" + pins["SI"]
                         + "), .B1(\\" + register + ".se_n ), .B2(" + pins["D"] + "), .Y(" + following + "));")
        else:
            lines.append("  assign " + following + " = " + pins["D"] + ";")
    return "\n".join(lines)

body = flop.sub(cut, body)

# Report the bits of each register
for target, count in found.items():
    print("equiv_crc: %s, %d bits" % (target, count))
    if count == 0:
        sys.exit("equiv_crc: no flip-flops of " + target)
open(output + ".bits", "w").write("%d\n" % sum(found.values()))

with open(output, "w") as out:
    out.write("module " + header.group(1) + "(" + ", ".join(ports) + ");\n")
    out.write("\n".join(declarations) + "\n")
    out.write(body)
EOF

# Keep only the cones of the next-state outputs
cat > "$work/cut/netlist.ys" <<EOF
read_liberty -lib ${libs[*]}
read_verilog $work/cut/netlist_flops.v
hierarchy -top $top
opt_clean -purge
splitnets -ports
write_verilog -noattr -noexpr $work/cut/netlist_cut.v
EOF
yosys -q -l "$work/cut/netlist.log" "$work/cut/netlist.ys"

# Keep the inputs that either cone reads, so that both cuts have the same ports
python3 - "$work/cut" "$work/in" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
declared = re.compile(r"^\s*(?:input|wire)\s+(\\\S+ |\w+)\s*;\s*$", re.M)
cuts = {}
for side in ("golden", "netlist"):
    text = open(source + "/" + side + "_cut.v").read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[header.end():]
    inputs = {name.strip() for name in re.findall(r"^\s*input\s+(\\\S+ |\w+)\s*;", body, re.M)}
    used = set()
    for line in body.splitlines():
        if not declared.match(line):
            used.update(name.strip() for name in re.findall(r"\\\S+ |\b\w+\b", line))
    cuts[side] = (header, body, inputs, inputs & used)

read = {"scan_en"}
for header, body, inputs, used in cuts.values():
    read |= used

for side, (header, body, inputs, used) in cuts.items():
    ports = [port.strip() for port in header.group(2).split(",")]
    ports = [port for port in ports if port not in inputs or port in read]
    dropped = inputs - read
    body = declared.sub(lambda match: "" if match.group(1).strip() in dropped else match.group(0), body)
    added = sorted(read - inputs)
    ports += added
    body = "".join("\n  input " + name + " ;" for name in added) + body
    body = re.sub(r"\n\s*\n", "\n", body)
    listed = [port + " " if port.startswith("\\") else port for port in ports]
    open(target + "/" + side + ".v", "w").write("module " + header.group(1) + "(" + ", ".join(listed) + ");" + body)
    other = cuts["netlist" if side == "golden" else "golden"][3]
    open(source + "/" + side + "_only.txt", "w").write("".join(name + "\n" for name in sorted(used - other)))
    print("equiv_crc: the %s cut reads %d inputs, %d of them only there" % (side, len(used), len(used - other)))
EOF

# Job file
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths: [in/golden.v, in/netlist.v]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: true
golden_x: free
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

# Prove it; only exit code 0 is a pass
echo "equiv_crc: running the checker"
start=$(date +%s)
set +e
(cd "$work" && "$equiv_tool" --config job.yaml)
status=$?
set -e
echo "equiv_crc: checker exit code $status after $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "equiv_crc: FAIL, see $work/eqcheck.log" >&2
  exit 1
fi

# Check that every cut bit was compared
python3 - "$work/report.json" "$work/cut/netlist_flops.v.bits" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
bits = int(open(sys.argv[2]).read())
compared = report["comparison"]["compare_points_compared"]
print("equiv_crc: %d of %d next-state bits proved, %d inputs free" % (
    compared, bits, report["designs"][0]["free_variables"]["collected"]))
if compared != bits or report["comparison"]["compare_points_comparable"] != bits:
    sys.exit("equiv_crc: FAIL, the checker compared other points than the cut bits")
EOF
echo "equiv_crc: PASS"
