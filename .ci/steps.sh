#!/usr/bin/env bash
# ============================================================================
# steps.sh
# CI steps with a closing count
# ============================================================================

set -u
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL"
    fi
    tail -n 15 "build/ci/$name.log"
}

# Late change patch against the frozen tree
step patch make eco-patch

# Reference model and its cases
step model make model-check

# Lock, design, bench, coverage and mutants
step signoff signoff run signoff/pcs.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff

# Flow through global placement, with its constraint and macro gate
step flow make ci-flow

# Early sign-off on the global placement
step early make ci-early

# Placed design against the floorplan and scan targets
step floorplan make check-floorplan

# Placed netlist against the RTL
step equivalence make equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
