#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# A signoff run passes here only with a verdict line that is not FAIL or ERROR.
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    echo "verdict: ${verdict:-none}"
    [ "$status" -eq 0 ] || return 1
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

mkdir -p build/ci

# FUNCTION
step function signoff_step build/ci/function.log signoff/pte.toml --only lock,design,bench,coverage,mutants
step bench-extra make bench-extra

# REVISION A1 FUNCTION
# The patched copy of the RTL and bench under build/a1, with both changes.
step a1-sources make a1-sources
step function-a1 signoff_step build/ci/function_a1.log signoff/pte_a1.toml --only lock,design,bench,coverage,mutants
step bench-extra-a1 make a1-bench-extra

# REVISION B0 FUNCTION
# The patched copy under build/b0: both changes of A1 and B0's own patches, judged by A1's bench.
step b0-sources make b0-sources
step function-b0 signoff_step build/ci/function_b0.log signoff/pte_b0.toml --only lock,design,bench
step bench-extra-b0 make b0-bench-extra

# FLOW TO GLOBAL PLACEMENT
step flow make ci-flow
step equivalence make ci-equivalence
step early signoff_step build/ci/early.log signoff/pte.toml --early build/place/pte_global.def
step floorplan make check-floorplan
step floorplan-case make check-floorplan-case

# SCAN AND RESET
step scan make check-scan
step scan-case make check-scan-case
step four-state make check-xprop
step four-state-case make check-xprop-case

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
