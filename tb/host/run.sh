#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the Ethernet register host testbench
# ============================================================================
set -euo pipefail

mode=${1:-short}
root=$(cd "$(dirname "$0")/../.." && pwd)

stop() {
  echo "run.sh: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

# SEED picks the random traffic and the power-up state of the simulation
seed=${SEED:-1}
case $mode in
  short) run_args=(--random 150 --seed "$seed") limit=900 ;;
  long)  run_args=(--random 3000 --seed "$((seed + 1000))") limit=7200 ;;
  *)     echo "usage: run.sh short|long [build dir]" >&2; exit 2 ;;
esac

build_arg=${2:-$root/build/hosttb}
mkdir -p "$build_arg"
build=$(cd "$build_arg" && pwd)

for tool in verilator make g++; do
  command -v $tool >/dev/null || stop "$tool not found"
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
sources=(
  "$root/rtl/host/host_pkg.sv"
  "$root/rtl/io/domain_reset.sv"
  "$root/rtl/host/board_registers.sv"
  "$root/rtl/host/mac_receive.sv"
  "$root/rtl/host/mac_transmit.sv"
  "$root/rtl/host/request_engine.sv"
  "$root/rtl/host/request_fifo.sv"
  "$root/rtl/host/response_buffer.sv"
  "$root/rtl/host/eth_host.sv"
)
bench=("$root/tb/host/host_tb.cpp" "$root/tb/host/ethernet.hpp" "$root/tb/host/bus_target.hpp"
  "$root/tb/host/host_tb.vlt")
for file in "${sources[@]}" "${bench[@]}"; do
  [[ -f $file ]] || stop "missing $file"
done

# The four cases of the protocol models must all be there
cases=(copy_during_execution copy_then_next identifier_window stale_copy)
for name in "${cases[@]}"; do
  file=$root/tests/cases/host/$name.txt
  [[ -f $file ]] || stop "missing tests/cases/host/$name.txt"
  run_args+=(--case "$file")
done

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
obj=$build/obj
verilator_args=()
if [[ ${COVERAGE:-0} == 1 ]]; then
  obj=$build/obj_coverage
  verilator_args+=(--coverage-line)
fi

verilator --cc --exe --build -j 2 -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module eth_host -Mdir "$obj" -o host_tb \
  "${verilator_args[@]}" \
  -CFLAGS "-O2 -std=c++17 -I$root/tb/host" \
  "$root/tb/host/host_tb.vlt" "${sources[@]}" "$root/tb/host/host_tb.cpp" \
  >"$build/verilator.log" 2>&1 ||
  { tail -30 "$build/verilator.log" >&2; stop "verilator build failed"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$build/host_tb_$mode.log
status=0
(cd "$build" && timeout "$limit" "$obj/host_tb" "${run_args[@]}" +verilator+rand+reset+2 \
  +verilator+seed+"$seed") >"$log" 2>&1 || status=$?
grep -E '^(FAIL|  )' "$log" | head -60 || true

summary=$(tail -n 5 "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1 || true)
if [[ -z $summary ]]; then
  [[ $status -eq 124 ]] && echo "run.sh: host testbench ran past $limit s" >&2
  stop "host testbench gave no result line (log $log)"
fi
echo "$summary"
if [[ $status -ne 0 ]] || [[ ${summary#*passed, } != "0 failed" ]]; then
  echo "run.sh: host testbench failed (log $log)" >&2
  exit 1
fi

if [[ ${COVERAGE:-0} == 1 ]]; then
  [[ -f $build/coverage.dat ]] || stop "no coverage.dat written"
  verilator_coverage --annotate "$build/coverage_annotated" "$build/coverage.dat" |
    tee "$build/coverage.txt"
fi
