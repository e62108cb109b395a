#!/bin/sh
# runs the unit tests of the receive lane and the port registers; SIM_RUN
# names the simulator's run command (from the tools make include), called as:
# SIM_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/unit_rx
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL unit tests of the receive lane: SIM_RUN is not set"
  exit 1
fi
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "FAIL unit tests of the receive lane: missing $file"; exit 1; }
done
mkdir -p "$out"
cd "$repo"

status=0
for seed in ${SEEDS:-1 2 3}; do
  for bench in llr_rx llr_port_regs; do
    log=$out/$bench.seed$seed.log
    if $SIM_RUN "tests/unit/rx/$bench.f" tb "$seed" "+seed=$seed" > "$log" 2>&1 && grep -q "^PASS$" "$log"; then
      echo "PASS $bench seed $seed"
    else
      echo "FAIL $bench seed $seed (see $log)"
      status=1
    fi
  done
done
for seed in ${SEEDS:-1 2 3}; do
  grep -h "latency from\|occupancy\|first symbol" "$out/llr_rx.seed$seed.log"
done
exit $status
