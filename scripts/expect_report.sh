#!/bin/sh
# ----------------------------------------------------------------------------
# expect_report.sh : a bad case's report names each failure
# ----------------------------------------------------------------------------
report=$1
shift
status=0

if ! grep -q '^result  *FAIL$' "$report"; then
  echo "$report does not fail"
  cat "$report"
  exit 1
fi

for pattern in "$@"; do
  if grep -q "^failure  *.*$pattern" "$report"; then
    echo "detected: $pattern"
  else
    echo "missed:   $pattern"
    status=1
  fi
done
exit $status
