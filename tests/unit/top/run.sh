#!/bin/sh
# runs every unit test of the top; SIM_RUN names the simulator's run command
# (from the tools make include), called as: SIM_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/unit_top
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL unit tests of the top: SIM_RUN is not set"
  exit 1
fi
mkdir -p "$out"
cd "$repo"
status=0
for test in share_full queue_order distribution upstream counters_clear axil_same_cycle \
            command_phase_0 command_phase_1 axil_reset axil_random counters_wrap reset_outputs stress; do
  if $SIM_RUN "$here/files.f" tb "${SEED:-1}" "+test=$test" > "$out/$test.log" 2>&1 &&
     grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
