#!/usr/bin/env bash
# ============================================================================
# check_floorplan_cases.sh  Floorplan check run on its test cases
# ============================================================================
# Usage: scripts/check_floorplan_cases.sh TECH_TCL OUT_DIR
# A bad case must fail on its own check and on no other, so that each one
# shows the check it was written for.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/check_floorplan_cases.sh TECH_TCL OUT_DIR" >&2
  exit 2
fi
tech=$1
out_dir=$2
cases_dir=tests/cases/floorplan
table=$cases_dir/cases.txt

[ -f "$tech" ] || { echo "floorplan cases: missing $tech" >&2; exit 1; }
[ -f "$table" ] || { echo "floorplan cases: missing $table" >&2; exit 1; }
mkdir -p "$out_dir"

count=0
failed=0
while read -r name def netlist settings expected extra; do
  case $name in ''|'#'*) continue ;; esac
  if [ -z "$expected" ] || [ -n "$extra" ]; then
    echo "floorplan cases: unparsed row '$name $def $netlist $settings $expected $extra'" >&2
    exit 1
  fi
  count=$((count + 1))
  log=$out_dir/$name.log

  status=0
  python3 scripts/check_floorplan.py stripe_engine --tech "$tech" --def "$cases_dir/$def" \
    --netlist "$cases_dir/$netlist" --settings "$cases_dir/$settings" > "$log" 2>&1 || status=$?

  # Checks that failed or could not run
  failing=$(awk '$1 == "FAIL" || $1 == "ERROR" { print $2 }' "$log" | sort -u | tr '\n' ' ')
  failing=${failing% }
  if [ "$expected" = - ]; then
    if [ "$status" -eq 0 ] && [ -z "$failing" ] && tail -1 "$log" | grep -q '^FLOORPLAN PASS'; then
      verdict=ok
    else
      verdict="MISS (exit $status, failed: ${failing:-none}; expected a pass)"
    fi
  elif [ "$status" -eq 1 ] && [ "$failing" = "$expected" ] && tail -1 "$log" | grep -q '^FLOORPLAN FAIL'; then
    verdict=ok
  else
    verdict="MISS (exit $status, failed: ${failing:-none}; expected $expected alone)"
  fi
  [ "$verdict" = ok ] || failed=$((failed + 1))
  printf '%-20s %-12s %s\n' "$name" "$expected" "$verdict"
done < "$table"

if [ "$count" -eq 0 ]; then
  echo "floorplan cases: no case in $table" >&2
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FLOORPLAN CASES FAIL: $failed of $count cases gave the wrong verdict, logs in $out_dir"
  exit 1
fi
echo "FLOORPLAN CASES PASS: $count cases"
