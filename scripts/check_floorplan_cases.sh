#!/usr/bin/env bash
# ============================================================================
# check_floorplan_cases.sh  Floorplan check run on its test cases
# ============================================================================
# Usage: scripts/check_floorplan_cases.sh TECH_TCL OUT_DIR
# A bad case must fail on its own check and on no other, so that each one
# shows the check it was written for.  The cases must be what their
# generator writes, and the top's cases read its small engine block.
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
python3 $cases_dir/make_cases.py --check || exit 1

count=0
failed=0
while read -r name level def netlist settings expected message; do
  case $name in ''|'#'*) continue ;; esac
  if [ -z "$message" ]; then
    echo "floorplan cases: unparsed row '$name $level $def $netlist $settings $expected'" >&2
    exit 1
  fi
  case $level in
    stripe_engine) blocks=() ;;
    portolan_tmo)  blocks=(--lef "$cases_dir/stripe_engine.lef") ;;
    *) echo "floorplan cases: unknown level '$level' of $name" >&2; exit 1 ;;
  esac
  count=$((count + 1))
  log=$out_dir/$name.log

  status=0
  python3 scripts/check_floorplan.py "$level" --tech "$tech" --def "$cases_dir/$def" \
    --netlist "$cases_dir/$netlist" --settings "$cases_dir/$settings" "${blocks[@]}" > "$log" 2>&1 || status=$?

  # Checks that failed or could not run
  failing=$(awk '$1 == "FAIL" || $1 == "ERROR" { print $2 }' "$log" | sort -u | tr '\n' ' ')
  failing=${failing% }
  if [ "$expected" = - ]; then
    if [ "$status" -eq 0 ] && [ -z "$failing" ] && tail -1 "$log" | grep -q '^FLOORPLAN PASS'; then
      verdict=ok
    else
      verdict="MISS (exit $status, failed: ${failing:-none}; expected a pass)"
    fi
  elif [ "$status" -ne 1 ] || [ "$failing" != "$expected" ] || ! tail -1 "$log" | grep -q '^FLOORPLAN FAIL'; then
    verdict="MISS (exit $status, failed: ${failing:-none}; expected $expected alone)"
  elif awk -v check="$expected" '($1 == "FAIL" || $1 == "ERROR") && $2 == check' "$log" \
       | sed -E 's/^[A-Z]+ +[^ ]+ +//' | grep -Eq -- "$message"; then
    verdict=ok
  else
    verdict="MISS (failed $expected, but not with '$message')"
  fi
  [ "$verdict" = ok ] || failed=$((failed + 1))
  printf '%-23s %-12s %s\n' "$name" "$expected" "$verdict"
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
