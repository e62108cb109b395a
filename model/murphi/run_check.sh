#!/bin/sh
# run_check.sh VERIFIER LOG [EXPECTED_ERROR]
# Without EXPECTED_ERROR the run must end with no error found. With it, the
# run must stop on exactly that error, which shows the check can fail.
verifier=$1
log=$2
expected=$3
limit=${MODEL_TIME_LIMIT:-300}

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -A2 "State Space Explored" "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "FAIL $verifier: no result within $limit s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $verifier: $summary ($seconds s)"
    exit 0
  fi
  echo "FAIL $verifier (status $status), see $log:"
  grep -m1 -E "failed|deadlock|liveness|rror" "$log"
  exit 1
fi

if [ $status -ne 0 ] && grep -E "failed|violated" "$log" | grep -q -F "$expected"; then
  echo "PASS $verifier: fails as expected with \"$expected\" ($seconds s)"
  exit 0
fi
echo "FAIL $verifier: expected the error \"$expected\" (status $status), see $log"
grep -m1 -E "failed|deadlock|liveness|rror" "$log"
exit 1
