#!/bin/bash
# expect.sh NAME CODE PATTERN COMMAND...: the command must exit with CODE and
# print a line that matches PATTERN
set -u
name=$1 code=$2 pattern=$3
shift 3
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"$@" >"$log" 2>&1
got=$?
if [ "$got" -eq "$code" ] && grep -q -- "$pattern" "$log"; then
  echo "case $name: exit $got as expected"
  grep -m 1 -- "$pattern" "$log"
  exit 0
fi
echo "case $name: exit $got, expected $code with '$pattern'"
tail -n 5 "$log"
exit 1
