#!/usr/bin/env bash
# ============================================================================
# reset_x.sh  Four-state reset simulation in poppy
# ============================================================================
# Usage: tools/reset_x.sh HARNESS REPORT rtl
#        tools/reset_x.sh HARNESS REPORT netlist NETLIST...
# HARNESS is a testbench of tests/reset_x/, run on the RTL or on gate
# netlists with the kit's cell models.  REPORT gets the verdict line, and
# the script fails unless the harness passes.
set -euo pipefail

if [ $# -lt 3 ] || { [ "$3" != rtl ] && [ "$3" != netlist ]; } || { [ "$3" = netlist ] && [ $# -lt 4 ]; }; then
  echo "usage: tools/reset_x.sh HARNESS REPORT rtl|netlist [NETLIST...]" >&2
  exit 2
fi
harness=$1
report=$2
kind=$3
shift 3
bench=$(basename "$harness" .sv)

# Sources
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
options=(--top "$bench" --threads 4 --build-threads 4 --seed 1)
if [ "$kind" = rtl ]; then
  mapfile -t packages < <(grep -l '^ *package ' rtl/*.sv | sort)
  mapfile -t modules < <(grep -L '^ *package ' rtl/*.sv | sort)
  sources+=("${packages[@]}" "${modules[@]}" tb/models/sg13g2_slgcp_1.v)
else
  # Specify blocks are off, so the netlist runs in zero delay from X
  options+=(-nospecify)
  sources+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$@")
fi
sources+=("$harness")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "reset_x: missing $file" >&2; exit 1; }
done

# Run
mkdir -p "$(dirname "$report")"
log=${report%.rpt}.log
rm -f "$report"
status=0
timeout 600 poppy sim "${options[@]}" "${sources[@]}" > "$log" 2>&1 || status=$?

# Verdict
grep -oE 'RESET X (PASS|FAIL).*' "$log" > "$report" || true
grep -E ' is [01xz]+' "$log" | head -10 >> "$report" || true
cat "$report"
if [ "$status" -ne 0 ] || ! grep -q '^RESET X PASS' "$log" || grep -q 'RESET X FAIL' "$log"; then
  echo "reset_x: $bench on $kind failed (exit $status), see $log" >&2
  exit 1
fi
