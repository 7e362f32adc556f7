#!/usr/bin/env bash
# make signoff: for the frozen block and then its ECO, the layout to GDS and
# the hand-off views, the sign-off command in full, then the project's own
# checks. Every step runs even when an earlier one failed, and the script
# fails if any of them did.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/avs_fmc}
eco_out=${SIGNOFF_ECO_OUT:-build/signoff/avs_fmc_eco}
# Extra arguments of both sign-off runs, such as --record
read -r -a signoff_args <<<"${SIGNOFF_ARGS:-}"
# SIGNOFF_RELEASE=1: after each level's sign-off run, a second run with
# --release on the same database (the command takes --record and --release
# only in separate runs; the release run compares with the record that the
# first run wrote when SIGNOFF_ARGS has --record)
release=${SIGNOFF_RELEASE:-0}
release_out=${SIGNOFF_RELEASE_OUT:-build/signoff/avs_fmc_release}
eco_release_out=${SIGNOFF_ECO_RELEASE_OUT:-build/signoff/avs_fmc_eco_release}
# SIGNOFF_LEVELS=eco: the ECO block's steps alone, on the frozen block that
# the build folder holds (its stages are not run again)
levels=${SIGNOFF_LEVELS:-frozen eco}
case " $levels " in *" frozen "*) frozen=1 ;; *) frozen=0 ;; esac
case " $levels " in *" eco "*) eco=1 ;; *) eco=0 ;; esac
[ "$frozen" = 1 ] || [ "$eco" = 1 ] || { echo "SIGNOFF_LEVELS names neither frozen nor eco: $levels"; exit 1; }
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
    local config=$1 folder=$2 log=$3
    shift 3
    local args=("$@")
    [ ${#args[@]} -gt 0 ] || args=("${signoff_args[@]}")
    signoff run "$config" --out "$folder" "${args[@]}" >"$log" 2>&1
    local status=$?
    grep -vE '^\s*$' "$log" | tail -60
    return $status
}

# Frozen block on the installed kit. The ECO block's stages are built from
# its final database meanwhile, in the background. The layout stages follow
# one another, so -j runs only the views' OpenROAD sessions side by side (the
# timing models' boundary sessions take about ten minutes each).
if [ "$frozen" = 1 ]; then
step layout make -j3 gds views
fi
# -o keeps the background make off the frozen stages and their stamps.
# The ECO block's views come from a second make after the first has ended:
# views-eco runs make again on the ECO results, and that make, started side
# by side with one that builds them, built the ECO stages a second time at
# the same time (two repair sessions on the same files, run rel-7).
if [ "$eco" = 1 ]; then
    make -j3 -o build/avs_fmc/6_final.odb eco >build/eco_build.log 2>&1 &
    eco_build=$!
fi
if [ "$frozen" = 1 ]; then
step signoff signoff_full signoff/avs_fmc.toml "$out" build/signoff_run.log
# The frozen block's release run goes on meanwhile, in the background, beside
# the project's own checks and the end of the ECO build (eight threads)
if [ "$release" = 1 ]; then
    signoff_full signoff/avs_fmc.toml "$release_out" build/signoff_release.log --release >/dev/null 2>&1 &
    frozen_release=$!
fi
step scanflush make scanflush
step xcheck make xcheck
step targets make targets

release_done() {
    wait "$frozen_release"
    local status=$?
    grep -vE '^\s*$' build/signoff_release.log | tail -60
    return $status
}
# Before the ECO block's views, so that their three four-thread sessions do
# not run beside the sign-off command's own tools (load average up to 26 on
# 15 cores in run rel-9), and before the ECO's record run, which writes the
# same record file
[ "$release" = 1 ] && step release release_done
fi

# ECO block on the updated kit: wait for its stages, then build its views
eco_built() {
    wait "$eco_build"
    local status=$?
    if [ $status -eq 0 ]; then
        make -j3 -o build/avs_fmc/6_final.odb views-eco >>build/eco_build.log 2>&1
        status=$?
    fi
    tail -20 build/eco_build.log
    return $status
}
if [ "$eco" = 1 ]; then
step eco eco_built
step signoff-eco signoff_full signoff/avs_fmc_eco.toml "$eco_out" build/signoff_eco_run.log
step scanflush-eco make scanflush SCAN_NETLIST=build/avs_fmc_eco/6_final.v SCAN_DIR=build/scan_eco
step targets-eco make targets-eco
[ "$release" = 1 ] && step release-eco signoff_full signoff/avs_fmc_eco.toml "$eco_release_out" build/signoff_eco_release.log --release
fi

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
