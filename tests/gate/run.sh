#!/bin/sh
# run.sh scan-shift|reset-check|bad-input
# GATE_TOP_NETLIST and GATE_PORT_NETLIST name the netlists (make variables),
# SIM_GATE_RUN the simulator's gate-level run command, called as:
# SIM_GATE_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
check=${1:?usage: run.sh scan-shift|reset-check|bad-input}
cd "$repo"

if [ -z "${SIM_GATE_RUN:-}" ]; then
  echo "FAIL gate $check: SIM_GATE_RUN is not set"
  exit 1
fi
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
seed=${SEED:-1}
top_netlist=${GATE_TOP_NETLIST:-build/marinduque_llr/final.v}
port_netlist=${GATE_PORT_NETLIST:-build/llr_port/final.v}

# the top has no routed netlist until its layout is finished, so a missing
# final.v falls back to the placed one of the same level, and says so
for level in top port; do
  eval "netlist=\$${level}_netlist"
  if [ ! -f "$netlist" ] && [ "$(basename "$netlist")" = final.v ] && [ -f "$(dirname "$netlist")/placed.v" ]; then
    echo "NOTE $netlist does not exist, using $(dirname "$netlist")/placed.v"
    eval "${level}_netlist=$(dirname "$netlist")/placed.v"
  fi
  eval "netlist=\$${level}_netlist"
  if [ ! -f "$netlist" ]; then
    echo "FAIL gate $check: missing netlist $netlist"
    exit 1
  fi
done

echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- tests/gate || echo ' (tests/gate modified)')"
for netlist in "$port_netlist" "$top_netlist"; do
  echo "netlist $netlist, $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC'), md5 $(md5sum < "$netlist" | cut -c1-12)"
done

# file list: the kit's models of both SRAMs and the cells, the netlists and the bench
write_list() {
  list=$1
  bench=$2
  shift 2
  {
    echo "+define+FUNCTIONAL"
    [ "$level" = port ] && echo "+define+GATE_PARTITION"
    echo "+incdir+$(dirname "$list")"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for netlist in "$@"; do
      echo "$netlist"
    done
    echo "$here/$bench"
  } > "$list"
  for file in $(grep -v '^+' "$list"); do
    [ -f "$file" ] || { echo "FAIL gate $check: missing $file"; return 1; }
  done
}

# one simulation: LEVEL NAME BENCH PASS_LINE EXPECT (pass or fail) NETLIST..
simulate() {
  level=$1
  name=$2
  bench=$3
  pass_line=$4
  expect=$5
  shift 5
  out=build/gate/$check/$name
  mkdir -p "$out"
  if [ "$bench" = scan_shift_tb.sv ] && [ ! -f "$out/chains.svh" ]; then
    top=$([ "$level" = port ] && echo llr_port || echo marinduque_llr)
    if ! python3 "$here/chain_trace.py" --top "$top" --out "$out" "$@" > "$out/trace.log" 2>&1; then
      cat "$out/trace.log"
      echo "FAIL $name: chain trace"
      return 1
    fi
    cat "$out/trace.log"
  fi
  write_list "$out/files.f" "$bench" "$@" || return 1
  start=$(date +%s)
  $SIM_GATE_RUN "$out/files.f" tb "$seed" > "$out/sim.log" 2>&1
  sim_status=$?
  seconds=$(( $(date +%s) - start ))
  grep "^MISMATCH" "$out/sim.log" | head -10
  grep -E "^(PASS|FAIL|IN RESET|INFO|chain [0-9]+:)|ERROR|rror:" "$out/sim.log"
  # a bad input counts as caught only by the bench's own verdict, never by a
  # compile error or a crash
  fail_line=$(echo "$pass_line" | sed 's/^PASS/FAIL/')
  if [ $sim_status -eq 0 ] && grep -q "^$pass_line" "$out/sim.log"; then
    result=pass
  elif grep -q "^$fail_line" "$out/sim.log"; then
    result=fail
  else
    result="no verdict"
  fi
  if [ "$result" = "$expect" ]; then
    echo "PASS $name ($result as expected, ${seconds} s, see $out/sim.log)"
    return 0
  fi
  echo "FAIL $name ($result, expected $expect, ${seconds} s, see $out/sim.log)"
  return 1
}

status=0
case $check in
  scan-shift)
    rm -rf build/gate/scan-shift
    simulate port llr_port scan_shift_tb.sv "PASS scan shift" pass "$port_netlist" || status=1
    simulate top marinduque_llr scan_shift_tb.sv "PASS scan shift" pass "$top_netlist" "$port_netlist" || status=1
    ;;
  reset-check)
    rm -rf build/gate/reset-check
    simulate port llr_port reset_tb.sv "PASS reset check" pass "$port_netlist" || status=1
    simulate top marinduque_llr reset_tb.sv "PASS reset check" pass "$top_netlist" "$port_netlist" || status=1
    ;;
  bad-input)
    rm -rf build/gate/bad-input
    bad=build/gate/bad-input
    mkdir -p "$bad/intact" "$bad/cut_trace" "$bad/cut_shift"

    # scan: chain 1 of the partition cut in the middle; the tracer must refuse
    # the copy, and the bench, given the intact lengths, must see the cut
    python3 "$here/chain_trace.py" --top llr_port --out "$bad/intact" "$port_netlist" > "$bad/intact/trace.log" 2>&1 ||
      { cat "$bad/intact/trace.log"; echo "FAIL bad-input: the intact partition does not trace"; exit 1; }
    python3 "$here/bad_netlist.py" cut "$port_netlist" "$bad/intact/chains.txt" 1 "$bad/llr_port_cut.v" || exit 1
    if python3 "$here/chain_trace.py" --top llr_port --out "$bad/cut_trace" "$bad/llr_port_cut.v"; then
      echo "FAIL cut_trace (the tracer passed a cut chain)"
      status=1
    else
      echo "PASS cut_trace (fail as expected)"
    fi
    cp "$bad/intact/chains.svh" "$bad/cut_shift/chains.svh"
    simulate port cut_shift scan_shift_tb.sv "PASS scan shift" fail "$bad/llr_port_cut.v" || status=1

    # scan: one flop of chain 1 left out; the chain still traces, one flop
    # shorter, and the bench with the intact lengths must see the length differ
    python3 "$here/bad_netlist.py" bypass "$port_netlist" "$bad/intact/chains.txt" 1 "$bad/llr_port_bypass.v" || exit 1
    mkdir -p "$bad/bypass_shift"
    cp "$bad/intact/chains.svh" "$bad/bypass_shift/chains.svh"
    simulate port bypass_shift scan_shift_tb.sv "PASS scan shift" fail "$bad/llr_port_bypass.v" || status=1

    # reset: the flop behind s_axil_bvalid without its reset, which holds its
    # value while bready is low
    python3 "$here/bad_netlist.py" unreset "$top_netlist" marinduque_llr s_axil_bvalid "$bad/marinduque_llr_unreset.v" || exit 1
    simulate top unreset_top reset_tb.sv "PASS reset check" fail "$bad/marinduque_llr_unreset.v" "$port_netlist" || status=1
    ;;
  *)
    echo "FAIL gate: unknown check $check"
    exit 1
    ;;
esac
[ $status -eq 0 ] && echo "PASS gate $check" || echo "FAIL gate $check"
exit $status
