#!/usr/bin/env bash
# make signoff: the layout to GDS and the hand-off views, the sign-off
# command in full, then the project's own checks. Every step runs even when
# an earlier one failed, and the script fails if any of them did.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/avs_fmc}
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

# SIGNOFF OPEN exits 0 as well, with every miss on the pending list
signoff_full() {
    signoff run signoff/avs_fmc.toml --out "$out" >build/signoff_run.log 2>&1
    local status=$?
    grep -vE '^\s*$' build/signoff_run.log | tail -60
    return $status
}

step layout make gds views
step signoff signoff_full
step scanflush make scanflush
step xcheck make xcheck
step targets make targets

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
