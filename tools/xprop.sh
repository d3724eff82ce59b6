#!/bin/sh
# Four-state simulation of a file list

set -eu

if [ $# -lt 2 ]; then
  echo "usage: tools/xprop.sh FILES.f SEED [THREADS]" >&2
  exit 2
fi

files=$1
seed=$2
threads=${3:-2}
sim_tool=${SIM_TOOL:-poppy}

# Netlists run from X with the kit's models, whose timing blocks stay off
exec "$sim_tool" sim -f "$files" --top tb --seed "$seed" --threads "$threads" -nospecify
