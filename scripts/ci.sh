#!/usr/bin/env bash
# Runs the landing checks in five groups side by side and prints one closing count.
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"

# Each step appends its verdict to the group's result file.
step() {
    local name="$1"
    shift
    echo "=== ci: $name"
    local start=$SECONDS
    if "$@"; then
        echo "=== ci: $name passed in $((SECONDS - start)) s"
        echo "passed $name" >> "$RESULTS"
    else
        echo "=== ci: $name FAILED in $((SECONDS - start)) s"
        echo "failed $name" >> "$RESULTS"
    fi
}

# A signoff run passes here only with a verdict line that is not FAIL or ERROR. Each run has its own folder,
# since the groups run at the same time and a run empties its folder first.
signoff_step() {
    local log="$1"
    shift
    signoff run -j "$SIGNOFF_CORES" "$@" 2>&1 | tee "$log"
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

# FUNCTION
group_function() {
    step function signoff_step $CI_DIR/function.log signoff/pte.toml --out $CI_DIR/signoff_pte \
        --only lock,design,bench,coverage,mutants
    step bench-extra make bench-extra
}

# REVISION A1 FUNCTION
# The patched copy of the RTL and bench under build/a1, with both changes.
group_a1() {
    step a1-sources make a1-sources
    step function-a1 signoff_step $CI_DIR/function_a1.log signoff/pte_a1.toml --out $CI_DIR/signoff_pte_a1 \
        --only lock,design,bench,coverage,mutants
    step bench-extra-a1 make a1-bench-extra
    step a1-synth make a1-synth
    step early-a1 signoff_step $CI_DIR/early_a1.log signoff/pte_a1.toml --out $CI_DIR/signoff_early_a1 \
        --early build/a1/synth/pte.v
}

# Every make b0-TARGET remakes the patched copy in build/b0/staging first. The two B0 groups take
# turns on a lock for each make, because two such copies made at once would clash.
b0_make() {
    flock $CI_DIR/b0.lock make "$@"
}

# REVISION B0 FUNCTION
# The patched copy under build/b0: both changes of A1 and B0's own patches, judged by A1's bench.
group_b0() {
    step b0-sources b0_make b0-sources
    step function-b0 signoff_step $CI_DIR/function_b0.log signoff/pte_b0.toml --out $CI_DIR/signoff_pte_b0 \
        --only lock,design,bench,coverage,mutants
    step bench-extra-b0 b0_make b0-bench-extra
}

# FLOW TO GLOBAL PLACEMENT, SCAN AND RESET
group_flow() {
    step flow make ci-flow
    step equivalence make ci-equivalence
    step early signoff_step $CI_DIR/early.log signoff/pte.toml --out $CI_DIR/signoff_early --early build/place/pte_global.def
    step floorplan make check-floorplan
    step floorplan-case make check-floorplan-case
    step scan make check-scan
    step scan-case make check-scan-case
    step four-state make check-xprop
    step four-state-case make check-xprop-case
}

# REVISION B0 FLOW TO GLOBAL PLACEMENT, SCAN AND RESET
group_flow_b0() {
    step flow-b0 b0_make b0-ci-flow
    step equivalence-b0 b0_make b0-ci-equivalence
    step early-b0 signoff_step $CI_DIR/early_b0.log signoff/pte_b0.toml --out $CI_DIR/signoff_early_b0 \
        --early build/b0/place/pte_global.def
    step floorplan-b0 b0_make b0-check-floorplan
    step floorplan-case-b0 b0_make b0-check-floorplan-case
    step scan-b0 b0_make b0-check-scan
    step scan-case-b0 b0_make b0-check-scan-case
    step four-state-b0 b0_make b0-check-xprop
    step four-state-case-b0 b0_make b0-check-xprop-case
}

# The signoff runs share the machine's 15 cores. The function checks with their mutants run longest,
# B0's most of all, and the early runs of the flow groups take a minute or two.
declare -A signoff_cores=([function]=4 [a1]=5 [b0]=6 [flow]=1 [flow_b0]=1)
groups="function a1 b0 flow flow_b0"
for group in $groups; do
    (
        SIGNOFF_CORES=${signoff_cores[$group]}
        RESULTS=$CI_DIR/$group.results
        : > "$RESULTS"
        "group_$group" > $CI_DIR/$group.log 2>&1
    ) &
done
wait

passed=0
failed=0
failures=""
for group in $groups; do
    echo "=== ci: group $group"
    cat $CI_DIR/$group.log
    steps=$(declare -f "group_$group" | grep -c "^ *step ")
    ran=$(grep -c . $CI_DIR/$group.results)
    if [ "$ran" -ne "$steps" ]; then
        echo "ci: group $group ended after $ran of its $steps steps"
        failed=$((failed + 1))
        failures="$failures $group"
    fi
    while read -r verdict name; do
        if [ "$verdict" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $name"
        fi
    done < $CI_DIR/$group.results
done

echo "=== ci: steps"
grep -h "^=== ci: .* in [0-9]* s" $CI_DIR/*.log
echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
