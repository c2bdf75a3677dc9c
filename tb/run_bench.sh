#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Builds the testbenches and runs the named runs
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

# Runs, as plusargs; a NAME selects the runs of that case. Engine runs use
# the engine's own bench.
runs=(
  "+case=workload +seed=1"
  "+case=flat +seed=2"
  "+case=hdr +seed=3"
  "+case=same_cell +seed=4"
  "+case=reset_core +seed=5"
  "+case=reset_fabric +seed=6"
  "+case=frame_skew +seed=7"
  "+case=packet_cut +seed=8"
  "+case=scale_change +seed=9 +end_hold=2500"
  "+case=bad_packets +seed=10"
  "+case=packet_cut +seed=11 +gap_pct=60 +stall_pct=60"
  "+case=hdr +seed=12 +gap_pct=70 +stall_pct=70"
  "+case=reject_frames +seed=21"
  "+case=skew_reject +seed=22"
  "+case=grid_run +seed=23"
  "+case=grid_words +seed=24"
  "+case=dropped_packet +seed=25"
  "+case=frame_skew +seed=13 +reset_edge=fabric +reset_offset_ps=250 +reset_width_ps=3000"
  "+case=packet_cut +seed=14 +reset_edge=fabric +reset_offset_ps=480 +reset_width_ps=500"
  "+case=packet_cut +seed=15 +reset_edge=fabric +reset_offset_ps=20 +reset_width_ps=5500"
  "+case=frame_skew +seed=16 +reset_edge=fabric +reset_offset_ps=100 +reset_width_ps=15000 +offer=fall"
  "+case=packet_cut +seed=17 +reset_edge=fabric +reset_offset_ps=300 +reset_width_ps=22000 +offer=fall"
  "+case=frame_skew +seed=26 +write_in_reset=take"
  "+case=reset_fabric +seed=18 +reset_edge=core +reset_offset_ps=20 +reset_width_ps=666 +fabric_lead_min_ps=700 +fabric_lead_max_ps=950"
  "+case=reset_fabric +seed=19 +reset_edge=core +reset_offset_ps=300 +reset_width_ps=30 +fabric_lead_min_ps=350 +fabric_lead_max_ps=500"
  "+case=reset_fabric +seed=20 +reset_edge=core +reset_offset_ps=100 +reset_width_ps=300 +fabric_lead_min_ps=450 +fabric_lead_max_ps=950"
  "+case=reset_send +seed=27 +reset_edge=fabric +reset_offset_ps=3000 +reset_width_ps=1000 +write_in_reset=send"
  "+case=reset_send +seed=28 +reset_edge=fabric +reset_offset_ps=5500 +reset_width_ps=5000 +write_in_reset=send"
  "+case=reset_send +seed=29 +reset_edge=fabric +reset_offset_ps=2000 +reset_width_ps=40000 +write_in_reset=send"
  "+case=reset_send +seed=30 +reset_edge=fabric +reset_offset_ps=4000 +reset_width_ps=15000 +write_in_reset=send +offer=fall"
)
engine_runs=(
  "+case=engine_workload +seed=1 +stall_pct=0"
  "+case=engine_flat +seed=2"
  "+case=engine_hdr +seed=3 +grid_pct=10"
  "+case=engine_sizes +seed=4 +gap_pct=10 +grid_pct=10"
  "+case=engine_reset +seed=5 +gap_pct=10 +grid_pct=10"
  "+case=engine_config +seed=6 +gap_pct=10"
  "+case=engine_hdr +seed=7 +stall_pct=70 +gap_pct=50 +grid_pct=70"
  "+case=engine_reset +seed=8 +stall_pct=50 +gap_pct=30 +grid_pct=50"
  "+case=engine_sizes +seed=9 +stall_pct=0"
  "+case=engine_hdr +seed=10 +stall_pct=0 +grid_pct=98"
)
core_period_ns=8.695

if [ $# -eq 0 ]; then
  echo "usage: tb/run_bench.sh NAME... (a case name, 'all', or quoted plusargs)" >&2
  exit 2
fi

# ============================================================================
# Selection
# ============================================================================

selected=()
for name in "$@"; do
  if [ "$name" = all ]; then
    selected+=("${runs[@]}" "${engine_runs[@]}")
  elif [[ "$name" == +* ]]; then
    selected+=("$name")
  else
    found=0
    for run in "${runs[@]}" "${engine_runs[@]}"; do
      if [[ " $run " == *" +case=$name "* ]]; then
        selected+=("$run")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "run_bench: no run of case '$name'" >&2
      exit 2
    fi
  fi
done

# ============================================================================
# Build
# ============================================================================

build=build/tb
mkdir -p "$build/logs"

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
packages=$(grep -l '^ *package ' rtl/*.sv | sort)
modules=$(grep -L '^ *package ' rtl/*.sv | sort)
engine_modules=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stripe_engine.json"))["files"]))')

# build TOP FOLDER FILE...
build_bench() {
  local top=$1 folder=$2
  shift 2
  verilator --binary --timing -j 4 \
    --top-module "$top" \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL \
    -Mdir "$build/$folder" \
    "$@" \
    tb/models/sg13g2_slgcp_1.v \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    > "$build/$folder.log" 2>&1 || {
      tail -n 40 "$build/$folder.log"
      echo "run_bench: build failed, see $build/$folder.log" >&2
      exit 1
    }
}

engine_selected=0
top_selected=0
for run in "${selected[@]}"; do
  is_engine=0
  for engine_run in "${engine_runs[@]}"; do
    [ "$run" = "$engine_run" ] && is_engine=1
  done
  if [ "$is_engine" -eq 1 ]; then engine_selected=1; else top_selected=1; fi
done

if [ "$top_selected" -eq 1 ]; then
  # shellcheck disable=SC2086
  build_bench portolan_tmo_tb obj $packages $modules -f tb/bench_files.f
fi
if [ "$engine_selected" -eq 1 ]; then
  # shellcheck disable=SC2086
  build_bench stripe_engine_tb engine_obj tb/stripe_engine.vlt $engine_modules tb/portolan_tb_pkg.sv tb/stripe_engine_tb.sv
fi

# ============================================================================
# Runs
# ============================================================================

failed=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  binary="$build/obj/Vportolan_tmo_tb"
  for engine_run in "${engine_runs[@]}"; do
    [ "$run" = "$engine_run" ] && binary="$build/engine_obj/Vstripe_engine_tb"
  done
  "$binary" $run "+period_ns=$core_period_ns" > "$log" 2>&1 || status=$?
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds="$((elapsed / 10)).$((elapsed % 10))"
  # The simulator's own closing lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf 'PASS  %-60s %6s s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-60s %6s s  %s\n' "$name" "$seconds" "$(grep -m 1 -e ERROR -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
    failed=1
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /' || true
done
exit "$failed"
