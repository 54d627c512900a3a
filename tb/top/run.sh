#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the board testbench
# ============================================================================
set -euo pipefail

# Every early stop still ends with the summary line
stop() {
  echo "run.sh: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

mode=${1:-short}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${2:-$root/build/toptb}" && cd "${2:-$root/build/toptb}" && pwd)

case $mode in
  short|long) ;;
  *) stop "usage: run.sh [short|long] [build dir]" ;;
esac

for tool in verilator make g++ python3 timeout; do
  command -v "$tool" >/dev/null || stop "$tool not found"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# TOP_RTL names a file list to build instead of the RTL under rtl/
cd "$root"
if [[ -n ${TOP_RTL:-} ]]; then
  [[ -f $TOP_RTL ]] || stop "missing $TOP_RTL"
  cp "$TOP_RTL" "$build/rtl.f"
else
  python3 flow/files.py rtl >"$build/rtl.f" || stop "flow/files.py could not list the RTL"
fi
python3 flow/files.py prims >"$build/prims.f" || stop "flow/files.py could not list the primitive models"

missing=()
while read -r option path; do
  [[ -n $path ]] || path=$option
  [[ $path == +incdir+* || $option == -y ]] && continue
  [[ -f $path ]] || missing+=("$path")
done < <(cat "$build/rtl.f" "$build/prims.f")
for file in tb/top/top_tb.sv tb/top/top_tb.cpp flow/verilator_waivers.vlt; do
  [[ -f $file ]] || missing+=("$file")
done
[[ ${#missing[@]} -eq 0 ]] || stop "missing ${missing[*]}"

for module in orangery_top l1t_core; do
  grep -lqE "^\s*module\s+$module\b" $(grep -v '^[-+]' "$build/rtl.f") ||
    stop "no file of the RTL list declares $module"
done

# ----------------------------------------------------------------------------
# Model library
# ----------------------------------------------------------------------------
make -C model all BUILD="$build/model" >"$build/model.log" 2>&1 ||
  { tail -20 "$build/model.log" >&2; stop "model build failed"; }
model_lib=$build/model/libl1tmodel.a

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
# The primitive models schedule their clock edges with delays, so the
# board is built with --timing. Board pins are driven from C++, which
# advances time to the next pin change or the next pending delay.
verilator --cc --exe --build -j 2 --timing --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module top_tb -Mdir "$build/obj" -o top_tb \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/tb/top" \
  -LDFLAGS "$model_lib" \
  flow/verilator_waivers.vlt -f "$build/prims.f" -f "$build/rtl.f" \
  tb/top/top_tb.sv tb/top/top_tb.cpp \
  >"$build/verilator.log" 2>&1 ||
  { grep -E '%Error' "$build/verilator.log" | head -20 >&2 || true
    stop "verilator build failed (log $build/verilator.log)"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Injection points count event periods from the end of training
common=(--events tests/cases/directed --events tests/cases/generated)

# Phase, window and status cases share one event mix
mix="--random 40"

# Lanes that start during a training scan. Lane 0 sends 672 ps after its UI
# edge, where a scan begun high in the delay range centres on the next bit.
scan="--offsets 0,0,0,0,0,0 --input-phase-ps 672 --tolerance-ui 0.65 --exact-latency-ui 0.02 --restart-in-scan"

# Lanes that stop for longer than a search window inside the first scan of
# lane 0. Every lane sends at the phase of lane 0, whose first whole eye puts
# the output 0.72 to 0.77 UI after 840 UI for the phases used.
stop="--offsets 0,0,0,0,0,0 --max-skew-ps 0 --drifting-lanes 0 --same-phase --tolerance-ui 0.8
  --exact-latency-ui 0.02 --restart-in-scan"

case $mode in
  short)
    runs=(
      "basic|${common[*]} --file-limit 4 --random 8 --crc-error 2:12 --lost-lane 23:15:4 --time-limit-us 5000"
      "startup_phase|$mix --seed 22 --offsets 0,0,0,0,0,0 --arrival-ui 0.6,0,0.2,0.9,0.4,0.7
        --phase-changes 1 --time-limit-us 3000 +clkdivf_start_edge=1"
      "lane_move|$mix --seed 12 --offsets 0,0,0,0,0,0 --lane-move 0:6 --link-error 1,2,3,4,5:6:2
        --phase-changes 1 --time-limit-us 5000"
      "retake_20|$mix --seed 13 --offsets 0,0,0,0,0,0 --mistimed 2:5 --first-region 2:1400
        --phase-changes 1 --time-limit-us 7000"
      "retake_32|$mix --seed 14 --offsets 0,0,1,1,0,0 --mistimed 4:8 --first-region 4:1400
        --phase-changes 1 --time-limit-us 7000"
      "mistimed_keeps_1|$mix --seed 32 --offsets 0,0,0,0,0,0 --mistimed 1:5 --first-region 1:1400
        --phase-changes 1 --time-limit-us 7000"
      "mistimed_keeps_2|$mix --seed 31 --offsets 0,0,0,0,0,0 --mistimed 2:5 --first-region 2:1400
        --phase-changes 1 --time-limit-us 7000"
      "window_late_3|$mix --seed 15 --offsets 0,0,0,0,0,3 --time-limit-us 3000"
      "window_early_3|$mix --seed 16 --offsets 3,3,3,3,3,0 --time-limit-us 3000"
      "window_late_2|$mix --seed 17 --offsets 0,0,0,0,0,2 --time-limit-us 3000"
      "window_early_2|$mix --seed 18 --offsets 2,2,2,2,2,0 --time-limit-us 3000"
      "side_reset|$mix --offsets 0,0,0,0,0,0 --phase-changes 1 --time-limit-us 5000 +ehxplll_unlock=left_pll:1231.6:1"
      "side_reset_retake|$mix --seed 31 --offsets 0,0,0,0,0,0 --mistimed 2:5 --first-region 2:1400
        --phase-changes 1 --time-limit-us 7000 +ehxplll_unlock=left_pll:2584.0:1"
      "first_frames|$mix --seed 19 --offsets 0,0,0,0,0,0 --arrival-ui 0,0.3,0.6,0.2,0.5,0.8 --board-reset 10
        --time-limit-us 5000"
      "stuck_lane|--random 60 --seed 17 --stuck-lane 7 --time-limit-us 3000"
      "restart_outage|--random 80 --seed 51 $scan --max-skew-ps 0 --drifting-lanes 0 --outage 40:400
        --time-limit-us 5000"
      "stop_in_scan|$mix --seed 61 $stop --input-phase-ps 446 --stop 200:0.777 --time-limit-us 3000"
    ) ;;
  long)
    runs=(
      "files|${common[*]} --random 200 --crc-error 0:40 --lost-lane 27:44:6 --board-reset 120
        --print-latency --time-limit-us 9000"
      "divider_edge_1|--random 120 --seed 2 --offsets 3,2,4,3,4,2 --osc-phase-ps 23000
        --crc-error 3:10 --lost-lane 9:12:3 --time-limit-us 5000 +clkdivf_start_edge=1"
      "engine_clock_late|--random 120 --seed 3 --offsets 0,0,1,1,0,1 --osc-ppm -50
        --crc-error 5:20 --time-limit-us 5000 +ehxplll_late=2"
      "half_ui_phase|--random 60 --seed 4 --input-phase-ps 893 --tolerance-ui 0.55
        --time-limit-us 4000"
      "tx_edge_1|--random 60 --seed 5 --offsets 1,1,0,2,1,2 --time-limit-us 4000 +tx_start_edge=1"
      "left_edge_1_late|--random 60 --seed 6 --osc-phase-ps 31000 --time-limit-us 4000
        +left_start_edge=1 +ehxplll_late=2"
      "right_phase_region|--random 60 --seed 7 --silent 0,1,2 --offsets 0,0,0,2,1,2
        --time-limit-us 4000 +right_start_edge=1 +tx_start_edge=1"
      "mistimed_first|--random 60 --seed 8 --offsets 0,1,1,0,1,0 --mistimed 0:6 --first-region 0:40
        --phase-changes 3 --print-latency --time-limit-us 6000"
      "startup_phase_a|$mix --seed 11 --offsets 0,0,0,0,0,0 --arrival-ui 0.4,0,0.8,0.2,0.6,0.9
        --phase-changes 1 --time-limit-us 3000"
      "startup_phase_b|$mix --seed 21 --offsets 0,0,0,0,0,0 --arrival-ui 0.9,0.1,0.5,0.3,0.7,0.2
        --phase-changes 1 --time-limit-us 3000 +ehxplll_late=2"
      "startup_phase_c|$mix --seed 23 --offsets 0,0,0,0,0,0 --arrival-ui 0.5,0,0.5,0,0.5,0
        --phase-changes 1 --tolerance-ui 0.55 --time-limit-us 3000 +left_start_edge=1"
      "lane_move_right|$mix --seed 24 --offsets 0,0,0,0,1,1 --silent 0,1,2 --lane-move 15:8
        --link-error 4,5:8:2 --phase-changes 1 --time-limit-us 5000 +right_start_edge=1"
      "retake_32_left|$mix --seed 25 --offsets 0,0,0,0,0,0 --mistimed 1:8 --first-region 1:1400
        --phase-changes 1 --time-limit-us 6500 +left_start_edge=1"
      "mistimed_keeps_0|$mix --seed 33 --offsets 0,0,0,1,1,1 --mistimed 0:5 --first-region 0:1400
        --phase-changes 1 --time-limit-us 7000 +tx_start_edge=1"
      "mistimed_keeps_4|$mix --seed 34 --offsets 0,0,0,0,0,0 --mistimed 4:5 --first-region 4:1400
        --phase-changes 1 --time-limit-us 7000 +clkdivf_start_edge=1"
      "mistimed_keeps_5|$mix --seed 35 --offsets 1,1,0,1,0,0 --mistimed 5:5 --first-region 5:1400
        --phase-changes 1 --time-limit-us 7000"
      "mistimed_keeps_3|$mix --seed 36 --offsets 0,1,0,0,1,0 --mistimed 3:5 --first-region 3:1400
        --phase-changes 1 --time-limit-us 7000 +ehxplll_late=2"
      "retake_32_quiet_600|$mix --seed 37 --offsets 0,0,0,0,0,0 --mistimed 2:8 --first-region 2:600
        --phase-changes 1 --time-limit-us 6000"
      "window_late_3_left|$mix --seed 40 --offsets 0,3,0,0,0,0 --time-limit-us 3000 +left_start_edge=1"
      "window_early_3_edges|$mix --seed 41 --offsets 3,3,3,3,3,0 --time-limit-us 3000 +clkdivf_start_edge=1"
      "window_late_3_engine|$mix --seed 42 --offsets 0,0,0,0,0,3 --time-limit-us 3000 +ehxplll_late=2"
      "window_late_2_edges|$mix --seed 43 --offsets 0,0,0,0,0,2 --time-limit-us 3000 +clkdivf_start_edge=1"
      "window_early_2_left|$mix --seed 44 --offsets 2,0,2,2,2,2 --time-limit-us 3000 +left_start_edge=1
        +ehxplll_late=2"
      "window_late_2_tx|$mix --seed 45 --offsets 0,0,2,0,0,0 --time-limit-us 3000 +tx_start_edge=1"
      "side_reset_later|$mix --offsets 0,0,0,0,0,0 --phase-changes 1 --time-limit-us 5000 +ehxplll_unlock=left_pll:1231.7:2"
      "stuck_lane_right|--random 60 --seed 47 --stuck-lane 26 --silent 0 --time-limit-us 3000"
      "restart_first_scan|$mix --seed 52 $scan --max-skew-ps 0 --drifting-lanes 0 --quiet-until 107
        --time-limit-us 3000"
      "restart_retake|$mix --seed 53 $scan --mistimed 2:5 --first-region 2:1254 --phase-changes 1
        --time-limit-us 7000"
      "stop_near_window|$mix --seed 62 $stop --input-phase-ps 415 --stop 185.6:0.5 --time-limit-us 3000"
      "stop_late_in_scan|$mix --seed 63 $stop --input-phase-ps 490 --stop 225.6:0.75 --time-limit-us 3000"
    ) ;;
esac

# TOP_CASES limits a mode to the named runs, TOP_JOBS sets how many run at once
if [[ -n ${TOP_CASES:-} ]]; then
  chosen=()
  for run in "${runs[@]}"; do
    [[ " $TOP_CASES " == *" ${run%%|*} "* ]] && chosen+=("$run")
  done
  [[ ${#chosen[@]} -gt 0 ]] || stop "TOP_CASES names no run of mode $mode"
  runs=("${chosen[@]}")
fi
jobs=${TOP_JOBS:-6}
[[ $jobs =~ ^[1-6]$ ]] || stop "TOP_JOBS must be 1 to 6"

run_case() {
  local name=$1 log=$2 start=$SECONDS status=0
  shift 2
  timeout 3000 "$build/obj/top_tb" "$@" +verilator+seed+7 >"$log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" >"$log.status"
}

for run in "${runs[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  name=${run%%|*}
  set -f
  arguments=(${run#*|})
  set +f
  log=$build/top_tb_${mode}_$name.log
  rm -f "$log.status"
  run_case "$name" "$log" "${arguments[@]}" &
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%%|*}
  log=$build/top_tb_${mode}_$name.log
  read -r status took <"$log.status" 2>/dev/null || { status=1; took=0; }
  echo "== $name ($took s, log $log)"
  grep -E '^(FAIL|training|recovery|restart|outage|stop|phase|side reset|clock phase|latency:|frames|events|board reset|simulated)' "$log" |
    head -60 | cut -c1-240 || true

  summary=$(tail -1 "$log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    [[ $status -eq 0 || ${BASH_REMATCH[2]} -gt 0 ]] || failed=$((failed + 1))
    echo "$name: $summary"
  else
    echo "run.sh: $name ended without a summary (exit $status)" >&2
    echo "$name: no summary"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
