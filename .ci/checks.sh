#!/usr/bin/env bash
# The checks of every landing: model tests, the bench's own runs, sign-off
# groups on the RTL, the flow through placement, the early constraint check,
# the floorplan check and the four-state reset simulation.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    local report=$1
    tail -1 "$report"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' <(tail -1 "$report")
}

signoff_groups() {
    signoff run signoff/avs_fmc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci >build/ci/signoff.log 2>&1
    grep -vE '^\s*$' build/ci/signoff.log | tail -40
    verdict build/ci/signoff.log
}

signoff_early() {
    signoff run signoff/avs_fmc.toml --early build/avs_fmc/4_place.odb >build/ci/early.log 2>&1
    grep -vE '^\s*$' build/ci/early.log | tail -30
    verdict build/ci/early.log
}

mkdir -p build/ci

step model python3 -m pytest -q model
step bench make sim-all
step bench-monitor-fault make sim-monitor-fault
step signoff signoff_groups
step flow make place
step xcheck make xcheck
step xcheck-fault make xcheck-fault
step floorplan make floorcheck
step early signoff_early

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
