#!/bin/bash
# Project checks on bad inputs

set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/own_checks_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run one check that must fail and print each expected message
expect_failure() {
  local name=$1
  shift
  local messages=()
  while [ "$1" != "--" ]; do
    messages+=("$1")
    shift
  done
  shift
  echo "own checks: $name on its bad input"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "own checks: $name passed a bad input"
    tail -n 20 "$work/$name.log"
    failures=$((failures + 1))
    return
  fi
  for message in "${messages[@]}"; do
    if ! grep -qF -- "$message" "$work/$name.log"; then
      echo "own checks: $name failed without \"$message\""
      tail -n 20 "$work/$name.log"
      failures=$((failures + 1))
      return
    fi
  done
  echo "own checks: $name failed as expected (exit $status)"
}

expect_failure crossings \
  "MISS rx_clk1 to core_clk" "over the 800.0 ps limit" \
  "MISS lane 2: Gray write pointer spread" "over the 200.0 ps limit" \
  "crossings: FAIL at SS" -- \
  env DEF=$cases/timing.def SDC=$cases/timing.sdc REPORT_DIR="$work/reports" \
  openroad -exit signoff/scripts/crossings.tcl

expect_failure clock_tree \
  "MISS core_clk insertion" "MISS core_clk skew" "over the 60 ps limit" \
  "clock_tree: FAIL at SS, FF" -- \
  env DEF=$cases/timing.def SDC=$cases/timing.sdc CLOCK_SLEW_LIMIT_PS=60 \
  openroad -exit signoff/scripts/clock_tree.tcl

# Release 1.3's routed layout, built again by make release-1-3
release_pnr=${RELEASE_1_3_PNR:-build/ctx_top/release_1_3/build/ctx_top/pnr}
if [ -r "$release_pnr/final.def" ] && [ -r "$release_pnr/5_final.spef" ]; then
  expect_failure clock_tree_release_1_3 \
    "MISS core_clk skew" "not under the 80 ps limit" "clock_tree: FAIL at SS" -- \
    env DEF=$release_pnr/final.def SPEF_SS=$release_pnr/5_final.spef SPEF_FF=$release_pnr/5_final.spef \
    openroad -exit signoff/scripts/clock_tree.tcl
  grep -h "MISS core_clk skew" "$work/clock_tree_release_1_3.log"
else
  echo "own checks: clock_tree_release_1_3 cannot run without $release_pnr/final.def and 5_final.spef (make release-1-3)"
  failures=$((failures + 1))
fi

expect_failure vt_share \
  "MISS SLVT share" "over the 28 % limit" -- \
  python3 signoff/scripts/vt_share.py $cases/timing.def

expect_failure scan_shift \
  "MISS chain 3:" "differ from scan_in[3]" -- \
  python3 signoff/scripts/scan_shift.py --netlist $cases/scan.v --chains $cases/scan_chains.txt --work "$work/scan"

# Spare register behind a scan multiplexer, as the ECO inserts it
expect_failure scan_shift_eco_select \
  "MISS chain 1:" "differ from scan_in[1]" -- \
  python3 signoff/scripts/scan_shift.py --netlist tests/cases/eco_scan/scan_select_swapped.v \
  --chains tests/cases/eco_scan/scan_chains.txt --work "$work/scan_eco"

expect_failure scan_shift_eco_list \
  "MISS chain 1: the list gives 2 registers and the netlist has 3" -- \
  python3 signoff/scripts/scan_shift.py --netlist tests/cases/eco_scan/scan.v \
  --chains tests/cases/eco_scan/scan_chains_without.txt --work "$work/scan_eco"

expect_failure xprop \
  "line_valid x" "MISS a control output is unknown after reset" -- \
  python3 signoff/scripts/xprop.py --netlist $cases/xprop.v --work "$work/xprop"

expect_failure census_dangling \
  "census: FAIL hold chain from hold3 has no endpoint" -- \
  python3 scripts/cell_census.py --def tests/cases/census_bad/dangling_hold.def --out "$work/census"

expect_failure census_unknown \
  "census: FAIL 1 cells fit no kind: mystery1" -- \
  python3 scripts/cell_census.py --def tests/cases/census_bad/unknown_cell.def --out "$work/census"

expect_failure census_spare_moved \
  "census: FAIL 3 spare cells changed since tests/cases/census_bad/spare_placed.def" -- \
  python3 scripts/cell_census.py --def tests/cases/census_bad/spare_moved.def \
  --placed tests/cases/census_bad/spare_placed.def --out "$work/census"

expect_failure census_spare_untied \
  "census: FAIL 1 spare inputs are not tied: spare_grid_1_2.CLK" -- \
  python3 scripts/cell_census.py --def tests/cases/census_bad/spare_untied.def --out "$work/census"

# ECO layout against its change list
eco_cases=tests/cases/eco_census
for layout in unlisted tied moved; do
  case $layout in
    unlisted) message="census: FAIL 1 spares in use that $eco_cases/change_list.txt does not name: spare_grid_1_0 (A untied)" ;;
    tied) message="census: FAIL 1 inputs of spares in $eco_cases/change_list.txt are still tied: spare_grid_1_1.B" ;;
    moved) message="census: FAIL 2 spare cells changed since $eco_cases/placed.def" ;;
  esac
  expect_failure census_eco_$layout "$message" -- \
    python3 scripts/cell_census.py --def $eco_cases/eco_$layout.def --placed $eco_cases/placed.def \
    --changes $eco_cases/change_list.txt --out "$work/census"
done

if [ $failures -gt 0 ]; then
  echo "own checks: FAIL, $failures checks did not fail as expected"
  exit 1
fi
echo "own checks: PASS, every check failed on its bad input"
