#!/bin/sh
# the partition at its own pins; SIM_RUN names the simulator's run command
# (from the tools make include), called as: SIM_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/tb/unit_port
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL unit tests of the partition pins: SIM_RUN is not set"
  exit 1
fi
mkdir -p "$out"
cd "$repo" || exit 1

status=0
for seed in ${SEEDS:-1 2 3}; do
  log=$out/pins.seed$seed.log
  if $SIM_RUN "$here/files.f" llr_port_pins_tb "$seed" "+seed=$seed" > "$log" 2>&1 &&
     [ "$(grep -v '^\s*$' "$log" | grep -c '^BENCH FAIL\|ERROR')" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "PASS pins seed $seed"
  else
    echo "FAIL pins seed $seed (see $log)"
    status=1
  fi
done
exit $status
