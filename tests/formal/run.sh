#!/bin/sh
# Deskew mutant proofs
set -eu

mutant=$1
task=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${3:-$root/build/formal}
job=$out/mutant_$mutant

# Make the mutated copies
echo "formal: mutant $mutant, task $task, in $job"
rm -rf "$job"
mkdir -p "$job"
"$here/mutate.sh" "$mutant" "$job/mutant" > "$job/mutation.diff"
cat "$job/mutation.diff"

# Fill in the paths
sed -e "s|@RTL@|$root/rtl|" -e "s|@BENCH@|$root/tb|" -e "s|@HERE@|$here|" -e "s|@MUTANT@|$job/mutant|" \
    "$here/deskew.sby" > "$job/deskew.sby"

# Run and report
start=$(date +%s)
status=0
(cd "$job" && TMPDIR=/tmp sby -f deskew.sby "$task") > "$job/sby.log" 2>&1 || status=$?
end=$(date +%s)
grep -E "summary|DONE|Assert failed|Status" "$job/sby.log" | tail -n 12 || true
echo "formal: mutant $mutant, task $task, exit $status after $((end - start)) s"
exit $status
