#!/usr/bin/env bash
# Runs the landing checks and closes with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED (last lines of build/ci/$name.log follow)"
        tail -n 40 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
    grep -E "^(SIGNOFF|PASS|FAIL|OPEN|CHECK|FIGURE)|^(pass|fail|open) " "build/ci/$name.log" | tail -n 60 || true
}

# FUNCTION AND FLOW SIDE BY SIDE
# The bench, mutants and coverage take one to four cores and the flow eight, so the two run at once.
( step function signoff run signoff/afe.toml --only lock,design,bench,mutants,coverage ) >build/ci/function.out 2>&1 &
function_job=$!

# CI places in a build folder of its own and without the timing and routability drives
# (CI_PLACEMENT, in flow/global_place.tcl): its checks of the placed database judge no slack.
export BUILD_DIR=build/ci-place CI_PLACEMENT=1
step flow make flow-ci
step early make early
unset BUILD_DIR CI_PLACEMENT
step reset-x make check-reset-x
wait $function_job
cat build/ci/function.out
if grep -q "^ci: function passed" build/ci/function.out; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
