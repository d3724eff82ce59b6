#!/bin/sh
# Timestamp run on bad inputs

set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d "${TMPDIR:-/tmp}/timestamp_bad.XXXXXX")
status=0

# Shift the ideal by 3 ns, which the run must fail
echo "timestamp_bad: one run at 180 ns with the ideal shifted by 3 ns"
if make -s -f tools/tools.mk timestamp-run TOP=ctx_top BUILD="$work/offset" \
    TIMESTAMP_RUNS="skew180_offset:44:180:100" TIMESTAMP_FLAGS="+offset_ns=3" > "$work/offset.log" 2>&1; then
  echo "timestamp_bad: FAIL, the run passed with the ideal shifted by 3 ns"
  status=1
elif grep -q "skew180_offset.*FAIL" "$work/offset/timestamp/timestamp_error.rpt" && grep -q "^TIMESTAMP FAIL" "$work/offset/timestamp/timestamp_error.rpt"; then
  echo "timestamp_bad: failed as it must"
  grep "skew180_offset" "$work/offset/timestamp/timestamp_error.rpt"
else
  echo "timestamp_bad: FAIL, the run stopped without a report that names the failed run"
  tail -5 "$work/offset.log"
  status=1
fi

# Join a run that left no report line
echo "timestamp_bad: a run with no report line"
mkdir -p "$work/missing/runs"
if python3 scripts/timestamp_report.py "$work/missing" skew180_lost > "$work/missing.log" 2>&1; then
  echo "timestamp_bad: FAIL, a missing run was joined as a pass"
  status=1
elif grep -q "skew180_lost: no report line" "$work/missing/timestamp_error.rpt"; then
  echo "timestamp_bad: failed as it must"
else
  echo "timestamp_bad: FAIL, the report does not name the missing run"
  status=1
fi

# Join a run that measured nothing
echo "timestamp_bad: a run that measured no timestamp"
mkdir -p "$work/empty/runs"
echo "skew180_empty 44 180.0 100 180.000 0.063 0 - - - FAIL" > "$work/empty/runs/skew180_empty.rpt"
if python3 scripts/timestamp_report.py "$work/empty" skew180_empty > "$work/empty.log" 2>&1; then
  echo "timestamp_bad: FAIL, a run without timestamps was joined as a pass"
  status=1
elif grep -q "skew180_empty: no timestamp was measured" "$work/empty/timestamp_error.rpt"; then
  echo "timestamp_bad: failed as it must"
else
  echo "timestamp_bad: FAIL, the report does not name the empty run"
  status=1
fi

rm -rf "$work"
if [ $status -eq 0 ]; then
  echo "timestamp_bad: PASS, every bad input failed"
fi
exit $status
