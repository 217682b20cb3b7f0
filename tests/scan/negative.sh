#!/bin/bash
# The scan shift check must fail on each of three broken copies of a good netlist.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:?usage: tests/scan/negative.sh DATABASE.odb}
work=${SCAN_NEGATIVE_OUT:-$root/build/scan_sim/negative}
python=${PYTHON:-python3}
mkdir -p "$work"

# The unbroken netlist must trace
if ! $python "$root/scripts/scan_shift.py" --trace-only --work "$work/good" "$database" > "$work/good.log" 2>&1; then
  tail -5 "$work/good.log"
  echo "SCAN NEGATIVE FAIL: the unbroken netlist does not trace (see $work/good.log)"
  exit 1
fi

# One fault and the miss that must report it
check_fault() {
  local fault=$1
  local expected=$2
  if ! $python "$root/tests/scan/break_chain.py" "$fault" "$work/good/mlsd.v" "$work/$fault.v"; then
    echo "SCAN NEGATIVE FAIL: no $fault netlist was written"
    return 1
  fi
  if $python "$root/scripts/scan_shift.py" --work "$work/$fault" "$work/$fault.v" > "$work/$fault.log" 2>&1; then
    echo "SCAN NEGATIVE FAIL: scan_shift passed the $fault netlist"
    return 1
  fi
  if ! grep -q -- "$expected" "$work/$fault.log"; then
    tail -3 "$work/$fault.log"
    echo "SCAN NEGATIVE FAIL: the $fault netlist failed, but not with \"$expected\""
    return 1
  fi
  grep -m 1 -- "$expected" "$work/$fault.log"
}

status=0
check_fault swap "on no chain" || status=1
check_fault cut "breaks after" || status=1
check_fault hold-se "bits right  MISS" || status=1
if [ $status -eq 0 ]; then
  echo "SCAN NEGATIVE PASS: scan_shift fails on every broken netlist, as it must"
fi
exit $status
