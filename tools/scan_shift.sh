#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a netlist in poppy
# ============================================================================
# Usage: tools/scan_shift.sh TOP CHAINS LENGTHS OUT_DIR NETLIST... [--fabric]
# Runs tests/scan_shift/scan_shift_tb.sv on the netlists with the kit's cell
# and SRAM models, writes OUT_DIR/scan_shift.rpt, and fails unless every
# chain passes.
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/scan_shift.sh TOP CHAINS LENGTHS OUT_DIR NETLIST... [--fabric]" >&2
  exit 2
fi
top=$1
chains=$2
lengths=$3
out_dir=$4
shift 4

defines=(+define+DUT="$top" +define+CHAINS="$chains")
netlists=()
for argument in "$@"; do
  if [ "$argument" = --fabric ]; then
    defines+=(+define+FABRIC_CLOCK)
  else
    netlists+=("$argument")
  fi
done

# Kit models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for file in "${models[@]}" "${netlists[@]}" "$lengths"; do
  [ -f "$file" ] || { echo "scan_shift: missing $file" >&2; exit 1; }
done

# Run
# Specify blocks are off, so the netlist runs in zero delay from X.
mkdir -p "$out_dir"
log=$out_dir/scan_shift.log
report=$out_dir/scan_shift.rpt
rm -f "$report"
status=0
timeout 900 poppy sim --top scan_shift_tb -nospecify --threads 4 --build-threads 4 --seed 1 \
  "${defines[@]}" -f "$lengths" \
  "${models[@]}" "${netlists[@]}" tests/scan_shift/scan_shift_tb.sv \
  > "$log" 2>&1 || status=$?

# Verdict
sed -n '/^chain  expected/,$p' "$log" | grep -v '^ *Time:' > "$report" || true
cat "$report"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log" || grep -q 'SCAN SHIFT FAIL' "$log"; then
  echo "scan_shift: $top failed (exit $status), see $log" >&2
  exit 1
fi
