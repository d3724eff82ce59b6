#!/bin/sh
# Deskew mutant proofs
set -eu

target=$1
task=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${3:-$root/build/formal}
rtl=${RTL_DIR:-$root/rtl}

# Fill in the paths
if [ "$target" = upstream ]; then
  job=$out/upstream_$task
  echo "formal: upstream check, task $task, in $job"
  rm -rf "$job"
  mkdir -p "$job"
  script=upstream.sby
  sed -e "s|@RTL@|$rtl|" -e "s|@HERE@|$here|" "$here/$script" > "$job/$script"
else
  job=$out/mutant_$target
  echo "formal: mutant $target, task $task, in $job"
  rm -rf "$job"
  mkdir -p "$job"
  "$here/mutate.sh" "$target" "$job/mutant" > "$job/mutation.diff"
  cat "$job/mutation.diff"
  script=deskew.sby
  sed -e "s|@RTL@|$rtl|" -e "s|@BENCH@|$root/tb|" -e "s|@HERE@|$here|" -e "s|@MUTANT@|$job/mutant|" \
      "$here/$script" > "$job/$script"
fi

# Run and report
start=$(date +%s)
status=0
(cd "$job" && TMPDIR=/tmp sby -f "$script" "$task") > "$job/sby.log" 2>&1 || status=$?
end=$(date +%s)
grep -E "summary|DONE|Assert failed|Status" "$job/sby.log" | tail -n 12 || true
echo "formal: $target, task $task, exit $status after $((end - start)) s"
exit $status
