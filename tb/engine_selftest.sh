#!/usr/bin/env bash
# ============================================================================
# engine_selftest.sh  Engine bench on corrupted copies of a case
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

# Builds the engine bench and checks that it passes the case as generated
tb/run_bench.sh "+case=engine_flat +seed=2" > /dev/null || {
  echo "engine_selftest: the engine bench fails on the committed case" >&2
  exit 1
}

folder=build/tb/selftest
binary=build/tb/engine_obj/Vstripe_engine_tb
mkdir -p "$folder"

# corrupt NAME SED_EXPRESSION EXPECTED_MESSAGE
corrupt() {
  local name=$1 expression=$2 message=$3
  mkdir -p "$folder/$name"
  sed -e "$expression" tests/cases/engine_flat.case > "$folder/$name/engine_flat.case"
  if cmp -s tests/cases/engine_flat.case "$folder/$name/engine_flat.case"; then
    echo "FAIL  $name: the copy is not changed"
    return 1
  fi
  "$binary" +case=engine_flat +seed=2 "+cases=$folder/$name" +period_ns=8.695 > "$folder/$name.log" 2>&1 || true
  if grep -q '^BENCH FAIL' "$folder/$name.log" && grep -q -e "$message" "$folder/$name.log"; then
    echo "PASS  $name: $(grep -m 1 -e "$message" "$folder/$name.log")"
  else
    echo "FAIL  $name: the bench did not report '$message', see $folder/$name.log"
    return 1
  fi
}

failed=0
corrupt line_crc   '0,/^expect 1 5 /s/^\(expect 1 5 48 \)\(.\)/\1f/' 'frame 1 line 5: 48 beats, CRC' || failed=1
corrupt flush_sum  '0,/^flush 2 /s/^\(flush 2 [0-9]* [0-9]* \)\([0-9]\)/\19/' 'frame 2: flush of cell' || failed=1
corrupt line_count '0,/^expect 3 15 /{/^expect 3 15 /d}' 'lists 15 lines of frame 3' || failed=1
exit "$failed"
