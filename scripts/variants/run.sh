#!/bin/sh
# Every testbench run against nce built with MODELS = 6 and 7, with cases made by the reference model for that value.
# The testbench instantiates nce with its defaults, so each build reads a copy of the RTL in which the default of
# MODELS is the only line changed. --self-test builds MODELS = 7 from a copy with tests/variants/confidence_down.patch
# applied and passes only if the workload run fails on a word of the output streams; --patch FILE applies another fault.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/variants"
variants="6 7"
self_test=0
patch_file="$root/tests/variants/confidence_down.patch"

while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --out) out=$2; shift ;;
    --patch) patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift ;;
    *) echo "usage: $0 [--self-test [--patch FILE]] [--out DIR]" >&2; exit 2 ;;
  esac
  shift
done

cd "$root" || exit 1
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
if [ -z "$runs" ] || [ -z "$period" ]; then
  echo "VARIANTS FAIL: design.json gives no bench runs or no clock period"
  exit 1
fi

# prepare DIR MODELS [PATCH]: the RTL copy with the default of MODELS set, and the cases for that value
prepare() {
  rm -rf "$1"
  mkdir -p "$1/rtl" "$1/cases"
  cp "$root"/rtl/*.sv "$1/rtl/" || return 1
  if [ -n "${3:-}" ]; then
    patch -s -p1 -d "$1" <"$3" || { echo "$3 does not apply to rtl/"; return 1; }
  fi
  cp "$1/rtl/nce.sv" "$1/nce.sv.before"
  sed -i "s/^  parameter int MODELS = 5\$/  parameter int MODELS = $2/" "$1/rtl/nce.sv"
  changed=$(diff "$1/nce.sv.before" "$1/rtl/nce.sv" | grep -c '^>')
  grep -q "^  parameter int MODELS = $2\$" "$1/rtl/nce.sv" && [ "$changed" -eq 1 ] ||
    { echo "rtl/nce.sv: the default of MODELS is not the one line 'parameter int MODELS = 5'"; return 1; }
  python3 model/gen_cases.py --models "$2" --out "$1/cases" >"$1/cases.log" 2>&1 ||
    { cat "$1/cases.log"; echo "model/gen_cases.py --models $2 failed"; return 1; }
}

# build DIR MODELS: the testbench against the copy, log in DIR/build.log
build() {
  verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module nce_tb -GMODELS="$2" -Mdir "$1/obj" -o sim --build-jobs 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$1"/rtl/*.sv "$root"/rtl/sim/*.sv "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/tb/nce_tb.sv" \
    >"$1/build.log" 2>&1 || { tail -n 20 "$1/build.log"; echo "the testbench did not build (log $1/build.log)"; return 1; }
}

# run DIR PLUSARGS: one run, log in DIR/NAME.log; passes when the last line other than Verilator's own is BENCH PASS
run() {
  name=$(printf '%s' "$2" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$1/$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$1/obj/sim" $2 +cases="$1/cases" +period_ns="$period" +verilator+seed+1 >"$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass $name"
    return 0
  fi
  echo "FAIL $name (status $status): $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "$last")"
  return 1
}

if [ "$self_test" -eq 0 ]; then
  failures=0
  for models in $variants; do
    dir="$out/models$models"
    echo "MODELS $models"
    if ! prepare "$dir" "$models" || ! build "$dir" "$models"; then
      failures=$((failures + 1))
      continue
    fi
    count=0
    passed=0
    while IFS= read -r plusargs; do
      count=$((count + 1))
      run "$dir" "$plusargs" && passed=$((passed + 1))
    done <<EOF
$runs
EOF
    echo "MODELS $models: $passed of $count runs passed"
    [ "$passed" -eq "$count" ] || failures=$((failures + 1))
  done
  if [ "$failures" -eq 0 ]; then
    echo "VARIANTS PASS: every run passed at MODELS $variants"
    exit 0
  fi
  echo "VARIANTS FAIL (logs in $out)"
  exit 1
fi

# self-test, by default on a copy in which the confidence of a flop-table slot counts down instead of up
dir="$out/self_test"
if ! prepare "$dir" 7 "$patch_file" || ! build "$dir" 7; then
  echo "VARIANTS SELF-TEST FAIL: the copy with ${patch_file#"$root"/} was not built"
  exit 1
fi
caught=0
count=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  if run "$dir" "$plusargs" >"$dir/verdict.txt"; then
    sed 's/^pass /not caught by /' "$dir/verdict.txt"
  else
    sed 's/^FAIL /caught by /' "$dir/verdict.txt"
    caught=$((caught + 1))
  fi
done <<EOF
$runs
EOF
if ! grep -q -E '^BENCH FAIL workload: TID [01] word [0-9]+: expected .* seen ' "$dir/test=workload.log"; then
  echo "VARIANTS SELF-TEST FAIL: the workload run at MODELS 7 did not fail on an output word of the patched copy"
  exit 1
fi
echo "VARIANTS SELF-TEST PASS: the copy with ${patch_file#"$root"/} failed $caught of $count runs at MODELS 7"
