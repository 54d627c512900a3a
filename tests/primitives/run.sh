#!/usr/bin/env bash
# ============================================================================
# run.sh : lint, interface check and testbenches of the primitive models
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
models=${PRIMITIVES_DIR:-$repo/sim/primitives}
build=${BUILD_DIR:-$repo/build}/prims
limit=${TIMEOUT:-300}

for tool in iverilog vvp verilator timeout python3 yosys-config cmp diff; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

# The models are run on 5.046, and older releases reject --sched-zero-delay
version=$(verilator --version | sed -n 's/^Verilator \([0-9]*\)\.\([0-9]*\).*/\1 \2/p')
read -r major minor <<< "$version"
if [ -z "$version" ] || [ "$major" -lt 5 ] || { [ "$major" -eq 5 ] && [ "$minor" -lt 46 ]; }; then
    echo "FAIL: Verilator 5.046 or later needed, found: $(verilator --version)"
    exit 1
fi

mkdir -p "$build/icarus" "$build/verilator" "$build/logs" || exit 1

failures=0
runs=0

note() {
    printf '%-40s %s\n' "$1" "$2"
    if [ "$2" != PASS ]; then failures=$((failures + 1)); fi
    runs=$((runs + 1))
}

# ----------------------------------------------------------------------------
# Interfaces and lint
# ----------------------------------------------------------------------------

if python3 "$here/check_ports.py" "$models" > "$build/logs/ports.log" 2>&1; then
    note "interfaces against cells_bb.v" PASS
else
    note "interfaces against cells_bb.v" FAIL
    cat "$build/logs/ports.log"
fi

for path in "$models"/*.v; do
    name=$(basename "$path" .v)
    # A model may build on another, which is then found by file name
    if verilator --lint-only --timing --sched-zero-delay -Wall -y "$models" --top-module "$name" "$path" \
            > "$build/logs/lint_$name.log" 2>&1; then
        note "lint $name" PASS
    else
        note "lint $name" FAIL
        cat "$build/logs/lint_$name.log"
    fi
done

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

# testbench | models | plusarg sets, separated by ";" (empty set first)
benches=(
    "tb_ehxplll|EHXPLLL|;+ehxplll_late=2"
    "tb_clkdivf|CLKDIVF|;+clkdivf_start_edge=1"
    "tb_eclksyncb|ECLKSYNCB|"
    "tb_eclkbridgecs|ECLKBRIDGECS|"
    "tb_delayf|DELAYF|"
    "tb_delayg|DELAYG DELAYF|"
    "tb_iddrx2f|IDDRX2F|"
    "tb_oddrx2f|ODDRX2F|"
    "tb_iddrx1f|IDDRX1F|"
    "tb_oddrx1f|ODDRX1F|"
    "tb_buffers|IB OB OBZ BB ILVDS OLVDS|"
    "tb_dcca|DCCA|"
)

# The carry cell is compared with the Yosys library below
compared="CCU2C"

# Every model needs a testbench
covered=" $compared "
for entry in "${benches[@]}"; do
    IFS='|' read -r bench names plusargs <<< "$entry"
    covered="$covered$names "
done
for path in "$models"/*.v; do
    name=$(basename "$path" .v)
    case "$covered" in
        *" $name "*) ;;
        *) note "testbench for $name" FAIL ;;
    esac
done

# A run passes only with exit status 0, a PASS line and no ERROR line
judge() {
    local label=$1 log=$2 status=$3
    if [ "$status" -eq 124 ]; then
        note "$label" TIMEOUT
    elif [ "$status" -ne 0 ] || ! grep -q '^PASS' "$log" || grep -q '^ERROR' "$log"; then
        note "$label" FAIL
        grep -E '^(ERROR|FAIL)|%Error|%Fatal' "$log" | head -5
    else
        note "$label" PASS
    fi
}

for entry in "${benches[@]}"; do
    IFS='|' read -r bench names plusargs <<< "$entry"
    sources=("$here/$bench.sv" "$here/clock_probe.sv")
    for name in $names; do
        sources+=("$models/$name.v")
    done
    missing=0
    for path in "${sources[@]}"; do
        [ -f "$path" ] || { note "$bench: missing $(basename "$path")" FAIL; missing=1; }
    done
    [ "$missing" -eq 0 ] || continue

    # Icarus
    log=$build/logs/${bench}_icarus_build.log
    if iverilog -g2012 -I"$here" -s "$bench" -o "$build/icarus/$bench.vvp" "${sources[@]}" > "$log" 2>&1; then
        IFS=';' read -r -a sets <<< "$plusargs"
        [ ${#sets[@]} -gt 0 ] || sets=("")
        for set in "${sets[@]}"; do
            log=$build/logs/${bench}_icarus${set//[^a-z0-9]/_}.log
            timeout "$limit" vvp -n "$build/icarus/$bench.vvp" $set > "$log" 2>&1
            judge "$bench icarus $set" "$log" $?
        done
    else
        note "$bench icarus build" FAIL
        head -5 "$log"
    fi

    # Verilator
    log=$build/logs/${bench}_verilator_build.log
    if timeout "$limit" verilator --binary --timing --sched-zero-delay -Wno-INITIALDLY -j 2 \
            -I"$here" --top-module "$bench" -Mdir "$build/verilator/$bench" \
            "${sources[@]}" > "$log" 2>&1; then
        IFS=';' read -r -a sets <<< "$plusargs"
        [ ${#sets[@]} -gt 0 ] || sets=("")
        for set in "${sets[@]}"; do
            log=$build/logs/${bench}_verilator${set//[^a-z0-9]/_}.log
            timeout "$limit" "$build/verilator/$bench/V$bench" $set > "$log" 2>&1
            judge "$bench verilator $set" "$log" $?
        done
    else
        note "$bench verilator build" FAIL
        grep -E '%Error' "$log" | head -5
    fi
done

# ----------------------------------------------------------------------------
# Carry cell against the Yosys library
# ----------------------------------------------------------------------------
# tb_ccu2c prints the outputs of every cell setting for every input vector,
# with x as a third input value under Icarus. It runs once on the model and
# once on the simulation library of the installed Yosys, and the two tables
# must be equal. NO_INCLUDES leaves out the flip-flop and I/O cells, which
# that library would otherwise declare twice.
library=$(yosys-config --datdir)/ecp5
bench=tb_ccu2c

# The adder table of the constituent pass is read from the RTL, so that the
# value that is built is the one tested.
pass_rtl=$repo/rtl/engine/engine_pass.sv
engine_init=$(sed -n "s/^ *localparam logic \[15:0\] ADD_INIT *= *16'h\([0-9A-Fa-f]\{4\}\);.*/\1/p" "$pass_rtl" 2> /dev/null)
if [ "$(printf '%s\n' "$engine_init" | grep -c .)" -ne 1 ]; then
    note "$bench: one ADD_INIT in $(basename "$pass_rtl")" FAIL
    engine_init=
fi

for path in "$here/$bench.sv" "$models/CCU2C.v" "$library/cells_sim.v"; do
    [ -f "$path" ] || { note "$bench: missing $path" FAIL; engine_init=; }
done

# table <simulator> <name> <cell source>: build and run, leave the rows
table() {
    local simulator=$1 name=$2 cells=$3 log status
    local label="$bench $simulator $name"
    local rows=$build/logs/${bench}_${simulator}_$name.rows
    rm -f "$rows"
    if [ "$simulator" = icarus ]; then
        log=$build/logs/${bench}_icarus_${name}_build.log
        if ! iverilog -g2012 -DNO_INCLUDES -I"$here" -I"$library" -s "$bench" \
                -P"$bench.ENGINE_INIT=16'h$engine_init" -o "$build/icarus/${bench}_$name.vvp" \
                "$here/$bench.sv" "$cells" > "$log" 2>&1; then
            note "$label build" FAIL
            head -5 "$log"
            return
        fi
        log=$build/logs/${bench}_icarus_$name.log
        timeout "$limit" vvp -n "$build/icarus/${bench}_$name.vvp" +four_state > "$log" 2>&1
        status=$?
    else
        log=$build/logs/${bench}_verilator_${name}_build.log
        if ! timeout "$limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DNO_INCLUDES -j 2 \
                -I"$here" -I"$library" --top-module "$bench" -GENGINE_INIT="16'h$engine_init" \
                -Mdir "$build/verilator/${bench}_$name" "$here/$bench.sv" "$cells" > "$log" 2>&1; then
            note "$label build" FAIL
            grep -E '%Error' "$log" | head -5
            return
        fi
        log=$build/logs/${bench}_verilator_$name.log
        timeout "$limit" "$build/verilator/${bench}_$name/V$bench" > "$log" 2>&1
        status=$?
    fi
    judge "$label" "$log" $status
    grep '^row ' "$log" > "$rows"
}

if [ -n "$engine_init" ]; then
    for simulator in icarus verilator; do
        table "$simulator" model "$models/CCU2C.v"
        table "$simulator" yosys "$library/cells_sim.v"
        model_rows=$build/logs/${bench}_${simulator}_model.rows
        yosys_rows=$build/logs/${bench}_${simulator}_yosys.rows
        label="$bench $simulator tables equal"
        if [ ! -s "$model_rows" ] || [ ! -s "$yosys_rows" ]; then
            note "$label" FAIL
        elif cmp -s "$model_rows" "$yosys_rows"; then
            note "$label ($(wc -l < "$model_rows") rows)" PASS
        else
            note "$label" FAIL
            diff "$model_rows" "$yosys_rows" | head -5
        fi
    done
fi

echo "$runs runs, $failures failed"
[ "$failures" -eq 0 ]
