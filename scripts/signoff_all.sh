#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : whole sign-off of one configuration and the own checks
# ============================================================================
# The layout is rebuilt by make first. The argument names the configuration
# (signoff/NAME.toml, bft by default), and CHECK_PREFIX the make prefix of
# its own checks (revision-check- for a metal revision). A level may add
# checks of its own in LEVEL_OWN_CHECKS, which make lists. SIGNOFF_FLAGS
# passes --record or --release to the sign-off command. A failing own check
# counts as open when tb/pending lists its key, as the sign-off command
# treats its own items; anything else fails the run.
set -u
cd "$(dirname "$0")/.."

config=${1:-${BLOCK:-bft}}
prefix=${CHECK_PREFIX:-}
logs=build/signoff-all/$config
mkdir -p "$logs"
status=0

signoff run signoff/$config.toml ${SIGNOFF_FLAGS:-} 2>&1 | tee "$logs/signoff.log"
verdict=$(tail -1 "$logs/signoff.log")
case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) status=1 ;;
esac

# Checks that the level adds to the common ones, by the level's settings
if ! level_checks=$(make --no-print-directory -s print-level-own-checks 2> "$logs/level-checks.log"); then
    echo "FAIL $config level checks: make cannot list them, see $logs/level-checks.log"
    status=1
    level_checks=""
fi

for key in xprop scan_shift slvt_share utilization rc_correlation slack_correlation scan_enable \
           spare_cells check-pin-edges check-flow-generic $level_checks; do
    if make --no-print-directory "$prefix$key" > "$logs/$key.log" 2>&1; then
        echo "PASS $config $key"
    elif grep -q "^$key[[:space:]]" tb/pending 2>/dev/null; then
        echo "OPEN $config $key (listed in tb/pending): $(grep -E "^$key: " "$logs/$key.log" | tail -1)"
    else
        echo "FAIL $config $key: $(grep -E "^$key: " "$logs/$key.log" | tail -1)"
        status=1
    fi
done

exit $status
