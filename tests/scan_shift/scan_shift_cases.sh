#!/usr/bin/env bash
# ============================================================================
# scan_shift_cases.sh  Scan shift check run on broken inputs
# ============================================================================
# Usage: tests/scan_shift/scan_shift_cases.sh LEVEL CHAINS STITCH_RPT NETLIST OUT_DIR
# The good case must pass, and every bad case must fail where the case
# table says, with its own message.
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: tests/scan_shift/scan_shift_cases.sh LEVEL CHAINS STITCH_RPT NETLIST OUT_DIR" >&2
  exit 2
fi
level=$1
chains=$2
report=$3
netlist=$4
out_dir=$5
cases_dir=tests/cases/scan_shift
table=$cases_dir/cases.txt

for file in "$report" "$netlist" "$table"; do
  [ -f "$file" ] || { echo "scan shift cases: missing $file" >&2; exit 1; }
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Bad inputs
python3 $cases_dir/make_cases.py --netlist "$netlist" --report "$report" --out "$out_dir" \
  || { echo "scan shift cases: no bad inputs" >&2; exit 1; }

input() {
  if [ "$2" = good ]; then echo "$1"; else echo "$out_dir/$2.$3"; fi
}

# Each case
count=0
failed=0
while read -r name case_netlist case_report stage expected; do
  case $name in ''|'#'*) continue ;; esac
  if [ -z "$expected" ]; then
    echo "scan shift cases: unparsed row '$name'" >&2
    exit 1
  fi
  count=$((count + 1))
  run_dir=$out_dir/$name
  mkdir -p "$run_dir"

  lengths_status=0
  python3 scripts/scan_chains.py --chains "$chains" --report "$(input "$report" "$case_report" rpt)" \
    --netlist "$(input "$netlist" "$case_netlist" v)" -o "$run_dir/scan_lengths.f" \
    > "$run_dir/lengths.log" 2>&1 || lengths_status=$?
  shift_status=skipped
  if [ "$lengths_status" -eq 0 ]; then
    shift_status=0
    tools/scan_shift.sh "$level" "$chains" "$run_dir/scan_lengths.f" "$run_dir" \
      "$(input "$netlist" "$case_netlist" v)" > "$run_dir/shift.log" 2>&1 || shift_status=$?
  fi

  # Verdict
  verdict=ok
  case $stage in
    -)
      if [ "$shift_status" != 0 ] || ! grep -q '^SCAN SHIFT PASS' "$run_dir/scan_shift.log"; then
        verdict="MISS (lengths exit $lengths_status, shift exit $shift_status; expected a pass)"
      fi
      ;;
    lengths)
      if [ "$lengths_status" -eq 0 ]; then
        verdict="MISS (lengths passed; expected '$expected')"
      elif ! grep -Eq "^scan_chains.py: .*$expected" "$run_dir/lengths.log"; then
        verdict="MISS (lengths exit $lengths_status without '$expected')"
      fi
      ;;
    shift)
      rows=$(awk '$1 ~ /^[0-9]+$/ && NF == 5 { print $1, $5 }' "$run_dir/scan_shift.rpt" 2>/dev/null || true)
      wanted=$(for chain in $(seq 0 $((chains - 1))); do
                 case ",$expected," in *,$chain,*) echo "$chain FAIL" ;; *) echo "$chain pass" ;; esac
               done)
      failing=$(echo "$expected" | tr ',' '\n' | grep -c .)
      if [ "$shift_status" = skipped ]; then
        verdict="MISS (lengths exit $lengths_status; expected the shift to fail)"
      elif [ "$shift_status" -eq 0 ]; then
        verdict="MISS (shift passed; expected chains $expected to fail)"
      elif ! grep -q "SCAN SHIFT FAIL: $failing of $chains chains" "$run_dir/scan_shift.log"; then
        verdict="MISS (shift exit $shift_status without 'SCAN SHIFT FAIL: $failing of $chains chains')"
      elif [ "$rows" != "$wanted" ]; then
        verdict="MISS (chain results $(echo $rows); expected chains $expected alone to fail)"
      fi
      ;;
    *)
      echo "scan shift cases: unknown stage '$stage' of $name" >&2
      exit 1
      ;;
  esac
  [ "$verdict" = ok ] || failed=$((failed + 1))
  case $stage in shift) shown="chains $expected" ;; lengths) shown=message ;; *) shown=pass ;; esac
  printf '%-14s %-8s %-14s %s\n' "$name" "$stage" "$shown" "$verdict"
done < "$table"

if [ "$count" -eq 0 ]; then
  echo "scan shift cases: no case in $table" >&2
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "SCAN SHIFT CASES FAIL: $failed of $count cases gave the wrong verdict, logs in $out_dir"
  exit 1
fi
echo "SCAN SHIFT CASES PASS: $count cases"
