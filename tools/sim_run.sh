#!/usr/bin/env bash
# Simulator hook of the project's checks: sim_run.sh SIMULATOR THREADS TOP FILE_LIST [no-assert]
set -euo pipefail

simulator=$1
threads=$2
top=$3
file_list=$4
assertions=${5:-}

# Cell models run without their specify blocks, since the checks are zero-delay. Registers start at X.
options=(sim --threads "$threads" --build-threads "$threads" --seed 1 --top "$top" -nospecify)

if [ "$assertions" = no-assert ]; then
  options+=(--no-assert)
fi

exec "$simulator" "${options[@]}" -f "$file_list"
