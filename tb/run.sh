#!/bin/sh
# tb/run.sh [JOBS] [NAME...], from the repository root; NAME keeps only runs of that test
set -u

jobs=${1:-3}
[ $# -gt 0 ] && shift
sim_run=${SIM_RUN:-tools/sim_run.sh}
out=build/tb/runs
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# file list: kit models of the SRAM macros and cells, then the design and the bench
list=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+tb"
  for name in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$name.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$list"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"

run_one() {
  args=$1
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$sim_run" "$list" "$top" 1 $args +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  echo "$verdict $name ${seconds}s $figures"
}

: > "$out/verdicts.txt"
while read -r args; do
  if [ $# -gt 0 ]; then
    keep=0
    for want in "$@"; do
      case "$args" in *"test=$want"*) keep=1 ;; esac
    done
    [ $keep -eq 1 ] || continue
  fi
  while [ "$(jobs -p | wc -l)" -ge "$jobs" ]; do sleep 1; done
  run_one "$args" >> "$out/verdicts.txt" &
done < "$out/runs.txt"
wait

sort -k2 "$out/verdicts.txt"
passed=$(grep -c '^PASS' "$out/verdicts.txt")
failed=$(grep -c '^FAIL' "$out/verdicts.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
