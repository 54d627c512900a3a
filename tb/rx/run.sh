#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the receive and router testbenches
# ============================================================================
set -euo pipefail

mode=${1:-short}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${2:-$root/build/rxtb}" && cd "${2:-$root/build/rxtb}" && pwd)

case $mode in
  short) receive_args=(); router_args=(--random 300 --reset-every 150) ;;
  long)  receive_args=(+long); router_args=(--random 6000 --reset-every 1000) ;;
  *)     echo "usage: run.sh [short|long] [build dir]" >&2; exit 2 ;;
esac

for tool in verilator make g++; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
rtl=(
  $root/rtl/pkg/l1t_pkg.sv
  $root/rtl/rx/rx_pkg.sv
  $root/rtl/rx/rx_lane.sv
  $root/rtl/rx/lane_trainer.sv
  $root/rtl/rx/region_receiver.sv
  $root/rtl/rx/elastic_buffer.sv
  $root/rtl/route/event_timer.sv
  $root/rtl/route/halo_router.sv
)
front_end=(
  $root/sim/primitives/DELAYF.v
  $root/sim/primitives/IDDRX2F.v
  $root/rtl/io/rx_lane_io.sv
)
for file in "${rtl[@]}" "${front_end[@]}" $root/tb/rx/receive_tb.sv \
            $root/tb/rx/router_tb_top.sv $root/tb/rx/router_tb.cpp; do
  [[ -f $file ]] || { echo "run.sh: missing $file" >&2; exit 1; }
done

[[ -d $root/tests/cases/directed ]] || { echo "run.sh: missing tests/cases/directed" >&2; exit 1; }
router_args+=(--events "$root/tests/cases/directed")
[[ -d $root/tests/cases/generated ]] && router_args+=(--events "$root/tests/cases/generated")

# ----------------------------------------------------------------------------
# Model library
# ----------------------------------------------------------------------------
model_lib=${MODEL_LIB:-}
if [[ -z $model_lib ]]; then
  make -C "$root/model" all BUILD="$build/model" >"$build/model.log" 2>&1 ||
    { tail -20 "$build/model.log" >&2; echo "run.sh: model build failed" >&2; exit 1; }
  model_lib=$build/model/libl1tmodel.a
fi
[[ -f $model_lib ]] || { echo "run.sh: missing $model_lib" >&2; exit 1; }
model_lib=$(cd "$(dirname "$model_lib")" && pwd)/$(basename "$model_lib")

# ----------------------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------------------
# Loop unrolling is capped because the checks in receive_tb would otherwise
# expand into hundreds of megabytes of C++.
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --unroll-count 8 \
  -CFLAGS -O1 --top-module receive_tb -Mdir "$build/receive" -o receive_tb \
  "${front_end[@]}" "${rtl[@]}" "$root/tb/rx/receive_tb.sv" \
  >"$build/receive_build.log" 2>&1 ||
  { tail -30 "$build/receive_build.log" >&2; echo "run.sh: receive_tb build failed" >&2; exit 1; }

verilator --cc --exe --build -j 2 -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module router_tb_top -Mdir "$build/router" -o router_tb \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include" \
  -LDFLAGS "$model_lib" \
  "${rtl[@]}" "$root/tb/rx/router_tb_top.sv" "$root/tb/rx/router_tb.cpp" \
  >"$build/router_build.log" 2>&1 ||
  { tail -30 "$build/router_build.log" >&2; echo "run.sh: router_tb build failed" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
total_passed=0
total_failed=0
status=0

report_bench() {
  local name=$1 log=$2 code=$3
  grep -E '^(FAIL|margins|  region|events:|reset)' "$log" | head -40 || true
  local summary
  summary=$(tail -n 20 "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1 || true)
  if [[ -z $summary ]]; then
    echo "run.sh: $name gave no result line (log $log)" >&2
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  echo "$name: $summary"
  total_passed=$((total_passed + ${summary%% passed*}))
  local failed=${summary#*passed, }
  total_failed=$((total_failed + ${failed%% failed}))
  if [[ $code -ne 0 || ${failed%% failed} -ne 0 ]]; then
    echo "run.sh: $name failed (log $log)" >&2
    status=1
  fi
}

run_bench() {
  local name=$1; shift
  local log=$build/${name}_$mode.log
  local code=0
  "$@" >"$log" 2>&1 || code=$?
  report_bench "$name" "$log" $code
}

# The training cases take a second receive_tb process beside the others
train_log=$build/receive_train_$mode.log
timeout 3600 "$build/receive/receive_tb" +train "${receive_args[@]}" +seed=3 >"$train_log" 2>&1 &
train_pid=$!
trap 'kill $train_pid 2>/dev/null || true' EXIT

run_bench receive_tb timeout 3600 "$build/receive/receive_tb" "${receive_args[@]}" +seed=3
run_bench router_tb timeout 1800 "$build/router/router_tb" "${router_args[@]}" --seed 5 \
  +verilator+rand+reset+2 +verilator+seed+7

train_code=0
wait $train_pid || train_code=$?
report_bench receive_train "$train_log" $train_code

echo "$total_passed passed, $total_failed failed"
exit $status
