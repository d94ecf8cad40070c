#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/run_bench.sh slice|top [PLUSARGS of one run]"
level=${1:?$usage}
shift

# The runs are those that the design files in designs/ give the sign-off.
case "$level" in
  slice)
    top=wdec_slice_tb
    period=0.82
    rtl=(rtl/lib/wdec_pkg.sv rtl/lib/*.sv rtl/slice/*.sv views/sram/*.sv)
    bench=(tb/wdec_tb_pkg.sv tb/wdec_link_driver.sv tb/wdec_mac_model.sv tb/wdec_slice_tb.sv)
    runs=(
      "+test=workload"
      "+test=latency +then=late_setup"
      "+test=backpressure +seed=1"
      "+test=backpressure +case=skewed +seed=2"
      "+test=backpressure +case=big_layer +seed=3"
      "+test=layer_switch +then=group_header"
      "+test=big_layer"
      "+test=malformed +then=code_order"
      "+test=skewed +then=parity"
      "+test=truncated +then=dry_lane"
      "+test=reset"
      "+test=credit"
    )
    ;;
  top)
    top=wdec_top_tb
    period=5.0
    rtl=(rtl/lib/wdec_pkg.sv rtl/lib/*.sv rtl/slice/*.sv rtl/spine/*.sv views/sram/*.sv views/pll/npu_pll.sv)
    bench=(tb/wdec_tb_pkg.sv tb/wdec_stream_driver.sv tb/wdec_mac_model.sv tb/wdec_apb_master.sv tb/wdec_top_tb.sv)
    runs=(
      "+test=workload"
      "+test=latency +then=conflict_free"
      "+test=backpressure +seed=1"
      "+test=layer_switch"
      "+test=big_layer +then=conflicts"
      "+test=malformed"
      "+test=skewed +then=codes"
      "+test=truncated +then=short"
      "+test=core_reset"
      "+test=apb_reset"
      "+test=pll_reset"
      "+test=apb"
    )
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

if [ $# -gt 0 ]; then
  runs=("$*")
fi

build=build/bench/$level
mkdir -p "$build/logs"

# SOURCES
# The package goes first, and a file is listed once.
sources=()
for file in "${rtl[@]}" "${bench[@]}"; do
  case " ${sources[*]-} " in
    *" $file "*) ;;
    *) [ -f "$file" ] && sources+=("$file") ;;
  esac
done

# Kit cells named in the RTL. The combinational ones come from the platform's
# models. Its clock gate models hang on timing-check signals that Verilator
# never drives, so the script writes a latch-based gate instead.
cells=()
if grep -qh "_ASAP7_75t_" "${sources[@]}"; then
  kit=${FLOW_HOME:?FLOW_HOME must point to the flow scripts}/platforms/asap7/verilog/stdcell
  cells=("$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v
         "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
  for gate in $(grep -ho "ICGx[0-9p]*_ASAP7_75t_[RLS]*" "${sources[@]}" | sort -u); do
    cat <<EOF
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  done > "$build/clock_gates.sv"
  cells+=("$build/clock_gates.sv")
fi

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --top-module "$top" -o "$top" --Mdir "$build/obj" \
  "${sources[@]}" "${cells[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 "%Error" "$build/build.log" >&2
    echo "build failed, see $build/build.log" >&2
    exit 1
  }

# RUNS
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  seconds=$(printf "%d.%02d" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  verdict=$(grep -v -e "^- " -e "^FIGURE " -e "^\s*$" "$log" | tail -n 1 || true)
  figures=$(grep "^FIGURE " "$log" | grep -v "FIGURE cycles" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "%Error" -e "BENCH FAIL" "$log"; then
    printf "%-44s pass %6s s  %s\n" "$name" "$seconds" "$figures"
  else
    printf "%-44s FAIL %6s s  %s\n" "$name" "$seconds" "$(grep -m 1 -e "ERROR" -e "%Error" -e "BENCH FAIL" "$log" || echo "$verdict")"
    failed=$((failed + 1))
  fi
done
echo "logs in $build/logs"
exit $((failed > 0))
