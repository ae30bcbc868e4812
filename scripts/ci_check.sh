#!/usr/bin/env bash
# ============================================================================
# ci_check.sh : the checks of every landing
# ============================================================================
# Runs every step even after a failure, prints one line a step and a closing
# count, and exits non-zero when any step failed.
set -u
cd "$(dirname "$0")/.."

block=${BLOCK:-bft}
build=build/$block
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Function: design, bench, coverage and mutants, beside the layout flow
function_start=$SECONDS
signoff run signoff/$block.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function > "$logs/function.log" 2>&1 &
function_pid=$!

# Function and coverage of each metal revision, on its patched copy of the
# sources, which runs the further testbenches listed for it
revision_pids=""
for config in signoff/${block}_rev*.toml; do
    [ -e "$config" ] || continue
    case $config in *.limits.toml) continue ;; esac
    name=$(basename "$config" .toml)
    (make revision-src REVISION=${name#${block}_} && \
     signoff run "$config" --only lock,design,bench,coverage --out build/signoff/ci-$name) > "$logs/$name.log" 2>&1 &
    revision_pids="$revision_pids $name:$!"
done

# Layout through placement, with its guards and the floorplan targets
step place make place
step place_guards make place-guards
step floorplan_targets make check-floorplan
step equivalence make equiv-place
step early signoff run signoff/$block.toml --early $build/place/$block.def
step unit_hstore tests/unit/hstore/run.sh 1

# Each further level through placement, with its own guards and targets
for level in $(make --no-print-directory -s print-signoff-levels); do
    step place_$level make BLOCK=$level place
    step place_guards_$level make BLOCK=$level place-guards
    step floorplan_targets_$level make BLOCK=$level check-floorplan
done
step netlist_trace_cases tests/netlist_trace/run.sh
step spare_cells_cases tests/spare_cells/run.sh
step gate_lead_cases tests/gate_lead/run.sh
step dropin_cases tests/dropin/run.sh
step store_lockstep make BLOCK=bft_cw store-lockstep
step store_lockstep_faults make BLOCK=bft_cw store-lockstep-faults

if wait $function_pid; then
    passed=$((passed + 1))
    echo "PASS function ($((SECONDS - function_start)) s)"
else
    failed=$((failed + 1))
    failures="$failures function"
    echo "FAIL function ($((SECONDS - function_start)) s), last lines of $logs/function.log:"
    tail -25 "$logs/function.log" | sed 's/^/    /'
fi
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$logs/function.log" | sed 's/^/    /'

for entry in $revision_pids; do
    name=${entry%%:*}
    if wait "${entry##*:}"; then
        passed=$((passed + 1))
        echo "PASS function_$name"
    else
        failed=$((failed + 1))
        failures="$failures function_$name"
        echo "FAIL function_$name, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/    /'
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "$logs/$name.log" | sed 's/^/    /'
done

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
