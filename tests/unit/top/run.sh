#!/bin/sh
# runs every unit test of the top; the simulator exits non-zero on an error
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/unit_top
mkdir -p "$out"
cd "$repo"
status=0
for test in share_full queue_order distribution upstream counters_clear axil_same_cycle \
            command_phase_0 command_phase_1 axil_reset axil_random; do
  if poppy sim -f "$here/files.f" "$here/tb.sv" -I "$here" --top tb --seed "${SEED:-1}" "+test=$test" \
       > "$out/$test.log" 2>&1 && grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
