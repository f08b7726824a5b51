#!/bin/bash
# Each case spoils a good floorplan or placed DEF in one place; the check must
# then exit 1 and name the miss. An unreadable DEF must give exit 2.
set -u
here=$(dirname "$0")
check="$here/../../../scripts/check_floorplan.py"
settings="$here/../../../flow"
floorplan=$1
placed=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  python3 "$check" --settings "$settings" "$@" >"$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "case $name: exit $got as expected"
  else
    echo "case $name: exit $got, expected $code with '$pattern'"
    tail -n 5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

sed -f "$here/rotated_macro.sed" "$floorplan" >"$work/rotated.def"
cmp -s "$floorplan" "$work/rotated.def" && { echo "rotated_macro.sed changed nothing"; exit 1; }
expect rotated_macro 1 "MISS  row N orientation FS" --floorplan "$work/rotated.def" --placed "$placed"

sed -f "$here/unplaced_macro.sed" "$floorplan" >"$work/unplaced.def"
cmp -s "$floorplan" "$work/unplaced.def" && { echo "unplaced_macro.sed changed nothing"; exit 1; }
expect unplaced_macro 1 "MISS  every SRAM placed (unplaced: lanes 1)" --floorplan "$work/unplaced.def" --placed "$placed"

sed -f "$here/moved_pin.sed" "$placed" >"$work/moved.def"
cmp -s "$placed" "$work/moved.def" && { echo "moved_pin.sed changed nothing"; exit 1; }
expect moved_pin 1 "fe_sample\[0\] at" --floorplan "$floorplan" --placed "$work/moved.def"

expect unreadable 2 "cannot read" --floorplan "$work/missing.def" --placed "$placed"

exit $((failures > 0))
