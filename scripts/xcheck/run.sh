#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/xcheck"
models=${MODELS:-5}
self_test=0

while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --out) out=$2; shift ;;
    *) echo "usage: $0 [--self-test] [--out DIR]" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"

# bench on one rtl folder ($1), log in $2
run_check() {
  rm -f "$2"
  iverilog -g2012 -Wno-timescale -P nce_xcheck_tb.MODELS="$models" -s nce_xcheck_tb \
    -o "$out/xcheck.vvp" \
    "$1"/*.sv "$1"/sim/*.sv \
    "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
    "$root/tests/xcheck/nce_xcheck_tb.sv" >"$2" 2>&1 || return 1
  vvp -n "$out/xcheck.vvp" >>"$2" 2>&1 || return 1
  grep -q "^XCHECK PASS" "$2"
}

if [ "$self_test" -eq 0 ]; then
  if run_check "$root/rtl" "$out/xcheck.log"; then
    grep -E "^(checked|XCHECK)" "$out/xcheck.log"
    exit 0
  fi
  grep -E "^(unknown|error|checked|.* unknown in )" "$out/xcheck.log" | tail -n 20
  echo "XCHECK FAIL (MODELS $models, log $out/xcheck.log)"
  exit 1
fi

# self-test on a copy without the reset of s_axil_bvalid
broken="$out/broken"
rm -rf "$broken"
mkdir -p "$broken"
cp -r "$root/rtl" "$broken/rtl"
if ! patch -s -p1 -d "$broken" <"$root/tests/xcheck/no_reset.patch"; then
  echo "XCHECK SELF-TEST FAIL: tests/xcheck/no_reset.patch does not apply to rtl/"
  exit 1
fi

if run_check "$broken/rtl" "$out/broken.log"; then
  echo "XCHECK SELF-TEST FAIL: the copy without the s_axil_bvalid reset passed"
  exit 1
fi
if ! grep -q "^s_axil_bvalid unknown in " "$out/broken.log"; then
  grep -E "^(checked|.* unknown in )" "$out/broken.log"
  echo "XCHECK SELF-TEST FAIL: the copy failed, but not on s_axil_bvalid"
  exit 1
fi
grep -E "^(checked|.* unknown in )" "$out/broken.log"
echo "XCHECK SELF-TEST PASS: the copy without the s_axil_bvalid reset was caught"
