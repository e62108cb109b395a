#!/bin/sh
# smoke tests of the port's transmit side; SIM is the simulator's command,
# which tools/ names, and it must exit non-zero on an error
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/tx
: "${SIM:?set SIM to the simulator command}"
mkdir -p "$out"
cd "$repo" || exit 1
status=0
for test in restart_b2b nack ack_cancel expiry; do
  if $SIM -f "$here/files.f" --top tb --seed "${SEED:-1}" "+test=$test" > "$out/$test.log" 2>&1 \
       && grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $out/$test.log)"
    status=1
  fi
done
exit $status
