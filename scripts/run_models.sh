#!/usr/bin/env bash
# ==============================================================================
# run_models.sh: check the protocol models with Rumur
# ==============================================================================

# Usage: run_models.sh [OUTPUT_DIR]
# Every checked configuration must end with no error within the time limit.
# Every rule-switch variant must fail, and with the property named for it,
# so that a model which has stopped seeing the fault is noticed.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/model}")
threads=4
limit=300

if ! command -v rumur >/dev/null; then
    echo "run_models: rumur is not installed (apt-get install -y rumur)" >&2
    exit 1
fi
mkdir -p "$out"
failures=0

# check NAME MODEL DEADLOCK EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or the text of the error that the run must report.
check() {
    local name=$1 model=$2 deadlock=$3 expected=$4
    shift 4
    local source=$out/$name.m
    local log=$out/$name.log
    local run_threads=$threads
    cp "$root/model/$model.m" "$source"
    for setting in "$@"; do
        local constant=${setting%%=*} value=${setting#*=}
        if [ "$(grep -cE "^  $constant +: " "$source")" != 1 ]; then
            echo "$name: no constant $constant in $model.m" >&2
            failures=$((failures + 1))
            return
        fi
        sed -i -E "s/^(  $constant +: ).*;/\\1$value;/" "$source"
    done

    # One thread gives the shortest counterexample, the same on every run.
    if [ "$expected" != pass ]; then
        run_threads=1
    fi
    rumur --quiet --threads "$run_threads" --deadlock-detection "$deadlock" \
        --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

    local status=0
    local start=$SECONDS
    timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | cut -d' ' -f1 || true)

    local verdict
    if [ "$status" = 124 ]; then
        verdict="FAIL (over ${limit} s)"
    elif [ "$expected" = pass ]; then
        if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
            verdict=pass
        else
            verdict="FAIL ($(grep -m1 -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//'))"
        fi
    else
        if [ "$status" != 0 ] && grep -qF "$expected" "$log"; then
            verdict="fails as expected"
        else
            verdict="FAIL (expected: $expected)"
        fi
    fi
    case $verdict in
        FAIL*) failures=$((failures + 1)) ;;
    esac
    printf '%-34s %12s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

# ------------------------------------------------------------------------------
# Checked configurations
# ------------------------------------------------------------------------------
check messages                atc_messages stuck pass ERROR_LIMIT=0
check messages_errors         atc_messages stuck pass REMAP_LIMIT=1
check messages_three_lookups  atc_messages stuck pass SLOT_COUNT=3 LOOKUP_LIMIT_0=3 LOOKUP_MAX=3 \
    REMAP_LIMIT=1 ERROR_LIMIT=0 UNASKED_LIMIT=0
check pipeline                atc_pipeline off   pass WRITES=false
check pipeline_writes         atc_pipeline off   pass WALK_LIMIT=0
check pipeline_walk_writes    atc_pipeline off   pass LOOKUP_LIMIT_1=0
check pipeline_three_lookups  atc_pipeline off   pass SLOT_COUNT=3 LOOKUP_LIMIT_0=3 LOOKUP_MAX=3 \
    WALK_LIMIT=0 WRITES=false
check pipeline_errors         atc_pipeline off   pass LOOKUP_LIMIT_1=0 ERROR_LIMIT=1

# ------------------------------------------------------------------------------
# Rule-switch variants
# ------------------------------------------------------------------------------
check messages_stale_by_address    atc_messages stuck \
    "a completion that crossed an invalidation is stored" STALE_EVERY_SENT_OWNER=false
check messages_wake_key_only       atc_messages stuck \
    "a parked lookup has an owner to wake it" WAKE_WHOLE_SET_ON_ERROR=false
check messages_upgrade_new_victim  atc_messages stuck \
    "one live way per key" UPGRADE_TAKES_MATCHING_WAY=false
check messages_no_drain            atc_messages stuck \
    "no queued translated request outlives its invalidation completion" DRAIN_BEFORE_COMPLETION=false
check messages_pending_from_tag    atc_messages stuck \
    "a parked lookup has an owner to wake it" OWNER_FLOPS_DECIDE=false
check pipeline_interlock_late      atc_pipeline off \
    "at most one owner per link and set" INTERLOCK=1
check pipeline_no_interlock        atc_pipeline off \
    "an owned way holds its owner's key" INTERLOCK=0 LOOKUP_LIMIT_0=1
check pipeline_no_stale            atc_pipeline off \
    "a completion that crossed an invalidation is stored" STALE_AT_WALK_START=false LOOKUP_LIMIT_1=0
check pipeline_early_marker        atc_pipeline off \
    "walk-done marker leaves before an invalidated translation is cleared" MARKER_AFTER_LAST_OP=false \
    LOOKUP_LIMIT_1=0
check pipeline_error_replay_free   atc_pipeline off \
    "replay-ready count matches ready slots" ERROR_REPLAY_INTERLOCK=false \
    SLOT_COUNT=3 LOOKUP_LIMIT_0=3 LOOKUP_MAX=3 LOOKUP_LIMIT_1=0 WALK_LIMIT=0 WRITES=false
check pipeline_fill_owner_cleared  atc_pipeline off \
    "a stored fill answers no lookup of its key" FILLED_OWNER=false WALK_LIMIT=0
check pipeline_walk_wait_6         atc_pipeline off \
    "walk waits longer than its guaranteed share allows" WALK_WAIT_LIMIT=6
check pipeline_lowest_slot_order   atc_pipeline off \
    "an owner is the oldest valid slot of its link in its set" ARRIVAL_ORDER=false \
    LOOKUP_LIMIT_1=0 WALK_LIMIT=0
check pipeline_deferral_no_wake    atc_pipeline off \
    "a parked lookup has an owner to wake it" DEFERRED_HOLDER_WAKES=false LOOKUP_LIMIT_1=0
check pipeline_walk_marks_read_fill atc_pipeline off \
    "a completion that left the fill queue ahead of a walk is discarded" FILL_READ_BEFORE_WALK=false \
    LOOKUP_LIMIT_1=0

if [ "$failures" != 0 ]; then
    echo "run_models: $failures run(s) failed, logs in $out" >&2
    exit 1
fi
echo "run_models: every run ended as expected, logs in $out"
