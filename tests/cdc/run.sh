#!/usr/bin/env bash
# Clock-domain-crossing testbench: the RTL with the injecting synchronizer
# models, the runs of one speed grade (150, the default, or 165). Exits
# non-zero on any build error, crash, time-out, missing result line or failed
# check. The RTL and the testbench are those of the tree that holds this
# script, so the ECO's patched copy runs its own sources.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

grade=${1:-150}
case "$grade" in
  150) work=${CDC_OUT:-$root/build/cdc}; parallel=2 ;;
  165) work=${CDC_OUT:-$root/build/cdc-165}; parallel=2 ;;
  *) echo "CDC build FAIL: unknown speed grade $grade"; exit 1 ;;
esac
mkdir -p "$work"
work=$(cd "$work" && pwd)

# SIM_RUN comes from the make include, relative to the caller's folder
: "${SIM_RUN:?SIM_RUN is not set: run through make cdc}"
case "$SIM_RUN" in
  /*) ;;
  *) [ -e "$SIM_RUN" ] && SIM_RUN=$PWD/$SIM_RUN ;;
esac

cd "$root"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
seed_base=${CDC_SEED:-1}

# sources: the RTL less the two wrappers that the models replace
rtl_packages=$(ls rtl/*_pkg.sv)
rtl_modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$' | grep -v -e '/llr_sync\.sv$' -e '/llr_reset_sync\.sv$')
bench="tests/cdc/cdc_inject_pkg.sv tests/cdc/cdc_score_pkg.sv
  tests/cdc/cdc_inject_bit.sv tests/cdc/llr_sync.sv tests/cdc/llr_reset_sync.sv
  tests/cdc/cdc_far_end.sv tests/cdc/cdc_tb.sv"
macros="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

for file in $rtl_packages $rtl_modules $bench $macros; do
  [ -f "$file" ] || { echo "CDC build FAIL: missing $file"; exit 1; }
done

# the faster grade is that of revision 02
if [ "$grade" = 165 ] && ! grep -q "24'h4C5202" rtl/llr_regfile.sv; then
  echo "CDC build FAIL: the 165 MHz grade needs the revision 02 sources in $root (make cdc-165)"
  exit 1
fi

# file list for the simulator
list="$work/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  for file in $bench $rtl_packages $rtl_modules; do echo "$file"; done
  for file in $macros; do
    case "$file" in
      */sg13g2_stdcell/*) echo "-v $file" ;;
      *) echo "$file" ;;
    esac
  done
} > "$list"

# runs: name, then plusargs
if [ "$grade" = 150 ]; then
  runs=(
    "plus_300ppm +rx_period_ps=6664"
    "minus_300ppm +rx_period_ps=6668"
    "rx_133mhz +rx_period_ps=7519"
    "inject_off +rx_period_ps=6664 +cdc_inject_off"
    "lane_reset +rx_period_ps=6664 +lane_reset"
  )
else
  # core_clk at 6.060 ns; rx_clk at the core period less 300 ppm, at 165 MHz
  # less 300 ppm, and at 167.98 MHz, below the receive FIFO's limit of
  # 169.14 MHz (41/40 of the core clock)
  core="+core_period_ps=6060"
  runs=(
    "plus_300ppm_165 $core +rx_period_fs=6058183"
    "minus_300ppm_165 $core +rx_period_fs=6062424"
    "rx_168mhz_165 $core +rx_period_ps=5953"
    "lane_reset_165 $core +rx_period_fs=6058183 +lane_reset"
    "core_reset_165 $core +rx_period_fs=6058183 +core_reset"
    "axil_reset_165 $core +rx_period_fs=6058183 +axil_reset"
  )
fi

run_one() {
  local index=$1
  local name=${2%% *}
  local plusargs=${2#* }
  local log="$work/$name.log"
  timeout 240 "$SIM_RUN" "$list" cdc_tb $((seed_base + index)) +run="$name" $plusargs > "$log" 2>&1
  echo $? > "$work/$name.status"
}

# two runs at a time, each on one thread
rm -f "$work"/*.status
index=0
for run in "${runs[@]}"; do
  run_one $index "$run" &
  index=$((index + 1))
  if [ $((index % parallel)) -eq 0 ]; then
    wait
  fi
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log="$work/$name.log"
  status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
  result=$(grep -E '^CDC (PASS|FAIL) ' "$log" | tail -n 1)
  grep -E '^CDC (ERROR|NOTE)' "$log" | head -n 12
  # an error line fails the run even if the error count missed it
  if [ "$status" = 0 ] && [ "$(grep -c -E '^CDC (PASS|FAIL) ' "$log")" = 1 ] && [[ "$result" == "CDC PASS "* ]] \
      && ! grep -q '^CDC ERROR' "$log"; then
    echo "$result"
    passed=$((passed + 1))
  elif [[ "$result" == "CDC FAIL "* ]] && [ "$status" = 0 ]; then
    echo "$result"
    failed=$((failed + 1))
  else
    echo "CDC FAIL run=$name exit status $status (124 is the time-out), result line: ${result:-none}, log $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
