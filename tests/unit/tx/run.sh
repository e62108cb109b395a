#!/bin/sh
# smoke tests of the port's transmit side; SIM_RUN names the simulator's run
# command (from the tools make include), called as: SIM_RUN FILE_LIST TOP SEED PLUSARG
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/tx
if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL unit tests of the transmit side: SIM_RUN is not set"
  exit 1
fi
mkdir -p "$out"
cd "$repo" || exit 1
status=0
for test in restart_b2b nack ack_cancel expiry crc_nack reset_restart stale_echo ack_race \
    timeout_meets_ack_and_start nack_before_first_send nack_then_expiry_then_reuse prefetch_at_buffered_pick \
    timeout_waits_across_ack; do
  if $SIM_RUN "$here/files.f" tb "${SEED:-1}" "+test=$test" > "$out/$test.log" 2>&1 &&
     grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
