#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps with a pass count
# ============================================================================
set -uo pipefail

CONF=signoff/vsq_1ghz.toml
CONF_850=signoff/vsq.toml
THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failed_steps=""

# step NAME COMMAND...: run one step, keep its log, count the verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -25 "$LOG_DIR/$name.log"
    fi
}

# Function at the 1 GHz grade: lock, design, bench, coverage and mutants,
# and the lock check of the 850 MHz configuration
step function bash -c "make --no-print-directory grade-design && \
    signoff run $CONF --only lock,design,bench,coverage,mutants -j $THREADS --out build/signoff/ci-function"
step lock-850mhz signoff run $CONF_850 --only lock --out build/signoff/ci-lock-850mhz

# Bench from random start values, power-up starts among them, and the entry
# clock gate check on its bad case
step bench-random-start make --no-print-directory -f tb/bench.mk bench-random-start BENCH_THREADS="$THREADS"
step bench-bad make --no-print-directory -f tb/bench.mk bench-bad BENCH_THREADS="$THREADS"

# Read slot and unmapped address cases in full, on the bench binary just built
step bench-cases make --no-print-directory -f tb/bench.mk bench-verilator BENCH_RUNS="test=read_slot test=unmapped" \
    BENCH_THREADS="$THREADS"

# Core resets in scan capture with a half accepted at the edge before, in both simulators
step bench-capture make --no-print-directory -f tb/bench.mk bench BENCH_RUNS="test=reset_capture,seed=9" BENCH_THREADS="$THREADS"

# STATUS order of the BIST bits under split arrivals, and the testbench on a lost order
step unit-status make --no-print-directory -f tb/unit.mk unit-status unit-status-bad BENCH_THREADS="$THREADS"

# Event counter across its low-half wraps, and the testbench on a late carry
step unit-counter make --no-print-directory -f tb/unit.mk unit-counter unit-counter-bad BENCH_THREADS="$THREADS"

# Counter and ERROR reads across a core reset, and the bench on an inverted error flag
step counter-read make --no-print-directory -f tb/unit.mk unit-counter-read unit-counter-read-bad BENCH_THREADS="$THREADS"

# Flow through scan stitching, its checks and the layout check's bad case
step flow make --no-print-directory ci-flow THREADS="$THREADS"
step layout-bad make --no-print-directory check-layout-bad CHECK_STAGE=scan_stitch

# Spare cells placed after scan stitching, their check and its bad case
step spares bash -c "make --no-print-directory spare_cells THREADS=$THREADS && \
    make --no-print-directory check-spares check-spares-bad SPARE_DEF=build/flow/vsq/spare_cells.def"

# Equivalence of the stitched netlist with the RTL
step equivalence make --no-print-directory equivalence EQ_STAGE=scan_stitch

# Constraints and taps on the stitched layout
step early signoff run $CONF --early build/flow/vsq/scan_stitch.def -j "$THREADS"

# Own checks on their bad inputs
step own-checks-bad make --no-print-directory check-vt-bad check-m7-bad check-ir-windows-bad check-bank-power-bad power-split-bad \
    slack-compare-bad

echo
[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
