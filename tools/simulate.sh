#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/simulate.sh FILELIST TOP SEED LOG [rtl|netlist] [SECONDS]"
files=${1:?$usage}
top=${2:?$usage}
seed=${3:?$usage}
log=${4:?$usage}
kind=${5:-rtl}
seconds=${6:-600}

SIM=${SIM:-poppy}
SIM_THREADS=${SIM_THREADS:-3}

# Netlists run with the kit's cell models, whose specify blocks and timing
# checks are switched off, so the cells act with zero delay.
options=(--threads 1 --build-threads "$SIM_THREADS" --cache "$(dirname "$log")/cache")
if [ "$kind" = netlist ]; then
  options+=(-nospecify -notimingchecks)
fi

mkdir -p "$(dirname "$log")"
status=0
timeout "$seconds" "$SIM" sim -f "$files" --top "$top" --seed "$seed" "${options[@]}" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "simulation of $top stopped after $seconds s" | tee -a "$log" >&2
fi
exit "$status"
