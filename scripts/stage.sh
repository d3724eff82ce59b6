#!/bin/sh
# Content-checked stage runner

set -eu

if [ $# -lt 3 ]; then
  echo "usage: stage.sh NAME INPUT... -- COMMAND..." >&2
  exit 2
fi

name=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command after --" >&2
  exit 2
fi
shift

# Hash the inputs' content together with the command line
stamps=build/stamps
mkdir -p "$stamps"
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done
sum=$( { for input in $inputs; do printf '%s\n' "$input"; cat "$input"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$name.sum" ] && [ "$(cat "$stamps/$name.sum")" = "$sum" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

# Run the stage and record its inputs only on success
rm -f "$stamps/$name.sum"
echo "stage $name: running"
"$@"
echo "$sum" > "$stamps/$name.sum"
echo "stage $name: done"
