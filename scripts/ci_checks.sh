#!/usr/bin/env bash
# runs every landing check in turn and ends with one line of counts
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-12}
config=signoff/demapper.toml
placed=build/pnr/results/asap7/demapper/base
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# rtl, testbench, coverage and mutants, from the copy with the bench patches
step function bash -c "make src && signoff run $config --only lock,design,bench,coverage,mutants -j $jobs --out build/signoff/ci-function"

# the speed grade's patched copy: its design, lock and bench at 748 ps
step fast_function bash -c "make fast-src && signoff run signoff/demapper_fast.toml --only lock,design,bench -j $jobs --out build/signoff/ci-fast"

# four-state simulation: no control output and no handshake state unknown after reset
step four_state make xsim-handshake

# the unknown-output and handshake checkers refuse a bad input
step four_state_case make xsim-cases xsim-handshake-cases

# synthesis, floorplan, grid, scan and global placement with the flow's checks
step placement make pnr-ci

# the views check refuses a LEF that lacks a port
step views_case make check-views-cases

# placed netlist with scan against the rtl
step equivalence make equivalence EQ_NETLIST=$placed/3_place.v EQ_SCAN=1

# constraints and taps on the placed layout
step early signoff run $config --early $placed/3_place.def -j "$jobs" --out build/signoff/ci-early

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
