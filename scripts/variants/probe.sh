#!/bin/sh
# The flop-table probe, by hand: every testbench run at MODELS = 7 on a copy with each fault of tests/variants/probe,
# three copies at a time. Prints how many runs each fault fails. A fault that no run fails is listed, not failed: the
# Fibrolite-NCE Verification document says why no output can show it. A copy that is not built or run fails the probe.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/variants/probe"
rm -rf "$out"
mkdir -p "$out"
cd "$root" || exit 1

ls tests/variants/probe/p*.patch | xargs -P 3 -I PATCH sh -c '
  name=$(basename PATCH .patch)
  scripts/variants/run.sh --self-test --patch PATCH --out "$1/$name" >"$1/$name.log" 2>&1
  echo "$name $(grep -c "^caught by " "$1/$name.log") $(grep -c "^not caught by " "$1/$name.log")" >"$1/$name.count"
' sh "$out"

failures=0
for patch in tests/variants/probe/p*.patch; do
  name=$(basename "$patch" .patch)
  read -r _ caught missed <"$out/$name.count"
  if [ "$((caught + missed))" -eq 0 ]; then
    echo "$name: not built or not run (log $out/$name.log)"
    failures=$((failures + 1))
  elif [ "$caught" -eq 0 ]; then
    echo "$name: survives, no run of $missed fails"
  else
    echo "$name: caught by $caught of $((caught + missed)) runs"
  fi
done
if [ "$failures" -ne 0 ]; then
  echo "PROBE FAIL: $failures faults were not built or run"
  exit 1
fi
echo "PROBE DONE"
