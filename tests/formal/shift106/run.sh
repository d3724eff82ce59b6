#!/bin/sh
# Mutant 106 against a later loss
set -eu

mutant=$1
task=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${3:-$root/build/formal}
rtl=${RTL_DIR:-$root/rtl}
job=$out/shift106_${mutant}_$task

# Make the mutant copies
echo "formal: pair output, mutant $mutant, task $task, in $job"
rm -rf "$job"
mkdir -p "$job"
"$here/../mutate.sh" "$mutant" "$job/mutant" > "$job/mutation.diff"
cat "$job/mutation.diff"

# Fill in the paths
sed -e "s|@RTL@|$rtl|" -e "s|@HERE@|$here|" -e "s|@MUTANT@|$job/mutant|" \
    "$here/shift106.sby" > "$job/shift106.sby"

# Run and report
start=$(date +%s)
status=0
(cd "$job" && TMPDIR=/tmp sby -f shift106.sby "$task") > "$job/sby.log" 2>&1 || status=$?
end=$(date +%s)
grep -E "summary|DONE|Assert failed|Reached cover|Unreached cover|Status" "$job/sby.log" | tail -n 16 || true
echo "formal: mutant $mutant, task $task, exit $status after $((end - start)) s"
exit $status
