#!/bin/sh
# ===========================================================================
# run.sh : netlist trace on one good and four bad netlists
# ===========================================================================

cd "$(dirname "$0")/../.." || exit 1
cases=tests/cases/netlist_trace
work=${WORK_DIR:-$(mktemp -d)}
mkdir -p "$work"
failures=0

# $1 case, $2 expected exit status, $3.. strings that the report or the
# messages must hold
run_case() {
    name=$1
    expected=$2
    shift 2
    ${PYTHON:-python3} scripts/netlist_trace.py --netlist $cases/$name.v \
        --liberty $cases/cells.lib --macro-liberty $cases/macro.lib \
        --clock-ports clk --scan-enable scan_en --out "$work/$name.txt" > "$work/$name.log" 2>&1
    status=$?
    result=pass
    if [ $status -ne "$expected" ]; then
        result="FAIL (exit $status, expected $expected)"
    fi
    for text in "$@"; do
        if ! cat "$work/$name.log" "$work/$name.txt" 2>/dev/null | grep -qF -- "$text"; then
            result="FAIL (missing \"$text\")"
        fi
    done
    echo "$name: $result"
    if [ "$result" != pass ]; then
        failures=$((failures + 1))
        cat "$work/$name.log"
    fi
}

run_case good 0 \
    "Data inputs traced: 6" \
    "  spare" \
    "flop scan enable  6" \
    "gate test enable  1" \
    "macros: 1 of 1" \
    "Input scan_en is in the combinational fanin of 1 outputs: scan_out" \
    "no data input reaches a macro pin"
run_case bad_input 1 'data input din reaches macro pin \u_mem.u_ram/we_in'
run_case bad_output 1 'output dout[1] has macro pin \u_mem.u_ram/rd_out[1] in its combinational fanin'
run_case bad_syntax 2 "bad_syntax.v:99: cannot parse"
run_case no_cells 2 "no cells in tests/cases/netlist_trace/no_cells.v"

echo "netlist trace: $failures failed, report and logs in $work"
[ $failures -eq 0 ]
