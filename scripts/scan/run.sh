#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/scan"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
self_test=0
db=""

while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1 ;;
    --out) out=$2; shift ;;
    -*) echo "usage: $0 [--self-test] [--out DIR] DATABASE" >&2; exit 2 ;;
    *) db=$1 ;;
  esac
  shift
done
if [ -z "$db" ]; then
  echo "usage: $0 [--self-test] [--out DIR] DATABASE" >&2
  exit 2
fi
if [ ! -f "$db" ]; then
  echo "no database $db"
  echo "SCAN FAIL"
  exit 1
fi
db=$(cd "$(dirname "$db")" && pwd)/$(basename "$db")
mkdir -p "$out"

# netlist and chain description of database $1, written to folder $2
trace() {
  mkdir -p "$2"
  rm -f "$2/netlist.v" "$2/chains.txt"
  NCE_SCAN_DB=$1 NCE_SCAN_OUT=$2 openroad -no_init -no_splash -threads 1 -exit \
    "$root/scripts/scan/write_netlist.tcl" >"$2/trace.log" 2>&1
}

# shift simulation of the netlist in folder $1 against chain description $2
# the kit models one flavour only (RVT), so every cell is renamed to its RVT twin. sequential cells come from the
# scan bench's own models, which have a clock-to-output delay, and the clock gate from the project's model
simulate() {
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$1/netlist.v" >"$1/netlist_rvt.v"
  iverilog -g2012 -Wno-timescale -s nce_scan_tb -o "$1/scan.vvp" \
    "$root/tests/scan/scan_cells.v" \
    "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$kit/empty.v" \
    "$root/rtl/sim/fakeram_256x128.sv" \
    "$root/rtl/sim/fakeram_256x64.sv" \
    "$1/netlist_rvt.v" \
    "$root/tests/scan/nce_scan_tb.sv" >"$1/sim.log" 2>&1 || return 1
  vvp -n "$1/scan.vvp" +chains="$2" >>"$1/sim.log" 2>&1 || return 1
  grep -q "^SCAN PASS" "$1/sim.log"
}

if [ "$self_test" -eq 0 ]; then
  if ! trace "$db" "$out"; then
    grep -E "^(scan:|\[ERROR)" "$out/trace.log" || tail -n 5 "$out/trace.log"
    echo "log: $out/trace.log"
    echo "SCAN FAIL"
    exit 1
  fi
  grep "^scan:" "$out/trace.log"
  if simulate "$out" "$out/chains.txt"; then
    grep -E "^(chain|balance|SCAN)" "$out/sim.log"
    exit 0
  fi
  grep -E "^(chain|balance)" "$out/sim.log" || tail -n 10 "$out/sim.log"
  echo "log: $out/sim.log"
  echo "SCAN FAIL"
  exit 1
fi

# self-test
# the middle flop of chain 5 gets its scan input tied low. the trace of that database must find the chain broken,
# and the netlist, simulated against the good database's chains, must fail on chain 5 alone
good="$out/self_test/good"
tied="$out/self_test/tied"
if ! trace "$db" "$good"; then
  grep -E "^(scan:|\[ERROR)" "$good/trace.log"
  echo "SCAN SELF-TEST FAIL: the good database does not trace (log $good/trace.log)"
  exit 1
fi
flop=$(awk '/^chain/ { chain = $2 } chain == 5 && $1 == "flop" { name[++count] = $2 } END { print name[int(count / 2)] }' "$good/chains.txt")
mkdir -p "$tied"
if ! NCE_SCAN_DB=$db NCE_SCAN_FLOP=$flop NCE_SCAN_OUT=$tied/tied.odb openroad -no_init -no_splash -threads 1 -exit \
    "$root/tests/scan/tie_off.tcl" >"$tied/tie_off.log" 2>&1; then
  tail -n 5 "$tied/tie_off.log"
  echo "SCAN SELF-TEST FAIL: the tie-off could not be made"
  exit 1
fi
grep "^tie_off:" "$tied/tie_off.log"

if trace "$tied/tied.odb" "$tied"; then
  echo "SCAN SELF-TEST FAIL: the trace passed the tied-off chain"
  exit 1
fi
grep "^scan:" "$tied/trace.log"
if ! grep -q "^scan: chain 5 is broken" "$tied/trace.log" || [ ! -s "$tied/netlist.v" ]; then
  echo "SCAN SELF-TEST FAIL: the trace failed, but not on chain 5"
  exit 1
fi

if simulate "$tied" "$good/chains.txt"; then
  echo "SCAN SELF-TEST FAIL: the simulation passed the tied-off chain"
  exit 1
fi
grep -E "^(chain|balance|SCAN)" "$tied/sim.log"
failing=$(grep -E "^chain .* FAIL" "$tied/sim.log" | awk '{ print $2 }' | tr '\n' ' ')
if [ "$failing" != "5 " ]; then
  echo "SCAN SELF-TEST FAIL: the simulation should fail chain 5 alone, and failed ${failing:-nothing}"
  exit 1
fi
echo "SCAN SELF-TEST PASS: chain 5 with a scan input tied low was caught by the trace and by the simulation"
