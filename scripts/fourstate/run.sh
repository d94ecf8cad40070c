#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: scripts/fourstate/run.sh slice|top [RTL_ROOT] [+case=NAME]"
level=${1:?$usage}
rtl_root=${2:-.}
plusargs=("${@:3}")
seed=${FOURSTATE_SEED:-1}
seconds=${FOURSTATE_SECONDS:-900}
kit=${FLOW_HOME:?FLOW_HOME must point to the flow scripts}/platforms/asap7/verilog/stdcell
build=build/checks/fourstate/$level
top=wdec_${level}_fourstate_tb

case "$level" in
  slice) folders=(lib slice) ;;
  top) folders=(lib slice spine) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

# FILE LIST
# The package goes first. Kit cells that the RTL names come from the
# platform's models, which are read as a library.
mkdir -p "$build"
{
  for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    echo "-v $model"
  done
  echo "$rtl_root/rtl/lib/wdec_pkg.sv"
  for folder in "${folders[@]}"; do
    for file in "$rtl_root"/rtl/"$folder"/*.sv; do
      [ "$(basename "$file")" = wdec_pkg.sv ] || echo "$file"
    done
  done
  echo views/sram/fakeram7_128x64.sv
  echo views/sram/fakeram7_256x32.sv
  [ "$level" = slice ] || echo views/pll/npu_pll.sv
  echo "tests/fourstate/$top.sv"
  for plusarg in "${plusargs[@]}"; do
    echo "$plusarg"
  done
} > "$build/files.f"

for file in $(grep -v -e '^-v ' -e '^+' "$build/files.f"); do
  [ -f "$file" ] || { echo "fourstate: missing $file" >&2; exit 1; }
done

# RUN
# Only a run that ends on its own pass line counts, so a crash or an early
# finish fails like an unknown output.
log=$build/run.log
status=0
tools/simulate.sh "$build/files.f" "$top" "$seed" "$log" rtl "$seconds" || status=$?
grep -i -E "error|FOURSTATE|^case " "$log" | head -n 25
if [ "$status" -ne 0 ] || [ "$(grep -c '^FOURSTATE PASS$' "$log")" -ne 1 ] || grep -q "FOURSTATE FAIL" "$log"; then
  echo "fourstate $level: FAIL (exit $status, log $log)"
  exit 1
fi
echo "fourstate $level: pass (log $log)"
