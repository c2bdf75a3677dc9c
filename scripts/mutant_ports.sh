#!/usr/bin/env bash
# ============================================================================
# mutant_ports.sh  Bench run list on a copy of the RTL with one mutant
# ============================================================================
# usage: scripts/mutant_ports.sh PATCH OUT RUN...
# Exits 0 when every run passes (the mutant is hidden at the ports), 1 when
# a run fails (caught), 2 when the copy cannot be made or built.
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/mutant_ports.sh PATCH OUT RUN..." >&2
  exit 2
fi
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
out=$2
shift 2

# Copy of the sources the bench reads
rm -rf "$out" && mkdir -p "$out" || exit 2
cp -r "$root/rtl" "$root/tb" "$root/designs" "$out/" || exit 2
mkdir -p "$out/tests" && cp -r "$root/tests/cases" "$out/tests/" || exit 2
if ! (cd "$out" && patch -p1 --forward --quiet < "$patch_file"); then
  echo "mutant_ports: $patch_file does not apply to the RTL"
  exit 2
fi
if (cd "$out" && diff -rq "$root/rtl" rtl > /dev/null); then
  echo "mutant_ports: $patch_file changes nothing"
  exit 2
fi

# The bench builds into build/tb of the copy
(cd "$out" && tb/run_bench.sh "$@") > "$out/bench.log" 2>&1
status=$?
runs=$(grep -c -e '^PASS ' -e '^FAIL ' "$out/bench.log")
failed=$(grep -c '^FAIL ' "$out/bench.log")
if grep -q 'build failed' "$out/bench.log" || [ "$runs" -eq 0 ]; then
  tail -5 "$out/bench.log"
  echo "mutant_ports: the bench did not build or ran nothing, see $out/bench.log"
  exit 2
fi
if [ "$status" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "MUTANT HIDDEN: $(basename "$patch_file"), $runs of $runs runs pass"
  exit 0
fi
grep -m 3 '^FAIL ' "$out/bench.log"
echo "MUTANT CAUGHT: $(basename "$patch_file"), $failed of $runs runs fail"
exit 1
