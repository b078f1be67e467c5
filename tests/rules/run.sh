#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath "$1")
sdc=$(realpath "${2:-$root/flow/constraints/func.sdc}")
work=$(mktemp -d /tmp/nce_rules.XXXXXX)
cd "$root"
passed=0
failed=0

openroad_run() {
  openroad -no_init -no_splash -exit "$@"
}

# plant one fault in a copy, run the script, and expect a failing exit and the planted fault in its output
check() {
  local fault=$1 script=$2 expected=$3
  local copy=$work/$fault.odb
  cp "$database" "$work/original.odb"
  if ! NCE_FAULT=$fault NCE_DB=$work/original.odb NCE_OUT=$copy openroad_run tests/rules/plant.tcl >"$work/$fault.plant.log" 2>&1; then
    echo "FAIL $fault: the fault could not be planted ($work/$fault.plant.log)"
    failed=$((failed + 1))
    return
  fi
  local planted
  planted=$(sed -n 's/^PLANTED //p' "$work/$fault.plant.log")
  NCE_DB=$copy NCE_SDC=$sdc NCE_REPORT=$work/$fault.rpt openroad_run "scripts/$script.tcl" >"$work/$fault.log" 2>&1
  local status=$?
  cat "$work/$fault.rpt" >>"$work/$fault.log" 2>/dev/null
  if [ $status -ne 0 ] && grep -q -E "$expected" "$work/$fault.log" && grep -q -F "$planted" "$work/$fault.log"; then
    echo "pass $fault: $(grep -E "$expected" "$work/$fault.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: exit $status, expected '$expected' and '$planted' ($work/$fault.log)"
    failed=$((failed + 1))
  fi
}

check padding rule_check '^RULE padding [1-9]'
check reserved_m7 rule_check '^RULE reserved_m7 [1-9]'
check clock_layers rule_check '^RULE clock_layers [1-9]'
check no_m7_tracks rule_check '^RULE reserved_m7 unchecked'
check pins measure_pins '^FAIL .* is on the east edge'
check slvt measure_cells '^FAIL SLVT share'
check skew measure_clock '^FAIL slow .* skew'

# unreadable database
NCE_DB=$work/missing.odb NCE_REPORT=$work/missing.rpt openroad_run scripts/rule_check.tcl >"$work/missing.log" 2>&1
status=$?
if [ $status -ne 0 ] && [ "$(grep -c '^RULE .* unchecked' "$work/missing.log")" -eq 3 ]; then
  echo "pass unreadable database"
  passed=$((passed + 1))
else
  echo "FAIL unreadable database: exit $status ($work/missing.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && rm -rf "$work"
[ $failed -eq 0 ]
