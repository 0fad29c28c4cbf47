#!/usr/bin/env bash
# Runs every CI step, prints each verdict and a closing count, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# MODEL AND UNITS
step model python3 tests/test_model.py
step unit tests/unit/run.sh all
step power-activity python3 tests/power/test_activity.py

# BENCH, MUTANTS AND COVERAGE
step signoff-function signoff run signoff/cdu.toml --only lock,design,bench,mutants,coverage
step xcheck tests/xcheck/run.sh
step gate-tests make gate-tests
step grid-em-bad-inputs make grid-em-bad-inputs
step unloaded-bad-inputs make unloaded-bad-inputs
step mutant-counts-bad-inputs make mutant-counts-bad-inputs

# RELEASE 2.4 SOURCES
# The patches of eco/ on a copy of the sources, its unit tests, its bench, mutants and coverage under the ECO's
# configuration, and its four-state check, faulty-macro runs, lane counts and gate tests.
step eco-source make eco-source
step eco-unit build/eco/source/tests/unit/run.sh all
step eco-function signoff run signoff/cdu_eco.toml --only lock,design,bench,mutants,coverage --out build/ci/eco_function
step eco-tests make eco-tests

# LAYOUT
step flow make ci-flow

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
