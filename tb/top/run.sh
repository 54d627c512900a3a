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

case $mode in
  short)
    runs=(
      "basic|${common[*]} --file-limit 4 --random 8 --crc-error 2:12 --lost-lane 23:15:4 --time-limit-us 5000"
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
    ) ;;
esac

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%%|*}
  set -f
  arguments=(${run#*|})
  set +f
  log=$build/top_tb_${mode}_$name.log
  start=$SECONDS
  status=0
  timeout 3000 "$build/obj/top_tb" "${arguments[@]}" +verilator+seed+7 >"$log" 2>&1 || status=$?
  echo "== $name ($((SECONDS - start)) s, log $log)"
  grep -E '^(FAIL|training|recovery|phase|clock phase|latency:|frames|events|board reset|simulated)' "$log" |
    head -40 | cut -c1-240 || true

  summary=$(tail -1 "$log")
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    [[ $status -eq 0 || ${BASH_REMATCH[2]} -gt 0 ]] || failed=$((failed + 1))
  else
    echo "run.sh: $name ended without a summary (exit $status)" >&2
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
