#!/bin/sh
# ----------------------------------------------------------------------------
# expect_failures.sh : a spoiled case must fail each check it names
# ----------------------------------------------------------------------------
log=$1
case_file=$2
status=0

if ! grep -q '^floorplan: [0-9]* passed, [1-9][0-9]* failed' "$log"; then
  echo "the check did not finish with failures, log in $log"
  tail -n 20 "$log"
  exit 1
fi

for check in $(sed -n 's/^# expect FAIL //p' "$case_file"); do
  if grep -q "^FAIL $check " "$log"; then
    echo "detected: $check"
  else
    echo "missed:   $check"
    status=1
  fi
done
exit $status
