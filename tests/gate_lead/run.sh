#!/bin/sh
# ===========================================================================
# run.sh : gate lead comparison on one good and eleven bad inputs
# ===========================================================================

cd "$(dirname "$0")/../.." || exit 1
cases=tests/cases/gate_lead
work=${WORK_DIR:-$(mktemp -d)}
mkdir -p "$work"
failures=0

# Bad session results, one fault each
sed -e '/^u_c\.clockgate\$_1 /d' -e 's/^# end 5 gates/# end 4 gates/' $cases/built.txt > "$work/one_side.txt"
sed 's/ 31\.0 300\.0$/ 31.0x 300.0/' $cases/built.txt > "$work/unparsed.txt"
sed '/^u_a\.clockgate\$_1 /s/ 45\.0 310\.0$/ 45.0/' $cases/model.txt > "$work/short_row.txt"
sed '/^u_b\.clockgate\$_2 /s/ 190\.0 / nan /' $cases/built.txt > "$work/not_finite.txt"
sed '/^# end /d' $cases/built.txt > "$work/no_end.txt"
sed -e '/^u[a-z_.$0-9]* /d' -e 's/^# end 5 gates/# end 0 gates/' $cases/model.txt > "$work/no_gate.txt"
sed 's/^u_a\.clockgate\$_2 .*/u_a.clockgate$_2 0 0 0 unclocked/' $cases/built.txt > "$work/unclocked.txt"
sed 's/^# settings 45 32 32 3/# settings 45 30 32 3/' $cases/routed.txt > "$work/settings.txt"
sed 's/^u_b\.clockgate\$_1 .*/&\n&/; s/^# end 5 gates/# end 6 gates/' $cases/model.txt > "$work/twice.txt"

# $1 case, $2 model, $3 routed, $4 built, $5 expected exit status, $6.. strings
# that the output must hold
run_case() {
    name=$1
    model_file=$2
    routed_file=$3
    built_file=$4
    expected=$5
    shift 5
    ${PYTHON:-python3} scripts/gate_lead.py --model "$model_file" --routed "$routed_file" --built "$built_file" \
        > "$work/$name.log" 2>&1
    status=$?
    result=pass
    if [ $status -ne "$expected" ]; then
        result="FAIL (exit $status, expected $expected)"
    fi
    for text in "$@"; do
        if ! grep -qF -- "$text" "$work/$name.log"; then
            result="FAIL (missing \"$text\")"
        fi
    done
    echo "$name: $result"
    if [ "$result" != pass ]; then
        failures=$((failures + 1))
        cat "$work/$name.log"
    fi
}

model=$cases/model.txt
routed=$cases/routed.txt
built=$cases/built.txt

run_case good $model $routed $built 0 \
    "error (ps)       mean -2.0 sd 32.9 most early +30.0 most late -47.0 (u_b.clockgate\$_1)" \
    "  no tree buffer behind the gate               2    +14.0 to  +30.0     0" \
    "  macro gates (macro clock pins only)          1    -26.0 to  -26.0     1" \
    "  up to 32 clock pins, buffered                1    -47.0 to  -47.0     1" \
    "  more than 32 clock pins, buffered            1    +19.0 to  +19.0     0" \
    "4 gates timed on both, 1 untimed" \
    "least routed enable slack of a late gate 240.0 ps (u_a.clockgate\$_2)" \
    "gate_lead: 5 gates, error mean -2.0 ps sd 32.9 ps, most early +30.0 ps, 2 late by up to 47.0 ps (u_b.clockgate\$_1)"
run_case missing $model $routed "$work/absent.txt" 1 "gate_lead: FAIL cannot read $work/absent.txt"
run_case one_side $model $routed "$work/one_side.txt" 1 \
    "gate_lead: FAIL gates on one side only (1): u_c.clockgate\$_1 not in $work/one_side.txt"
run_case unparsed $model $routed "$work/unparsed.txt" 1 "gate_lead: FAIL $work/unparsed.txt:5: unparsed line"
run_case short_row "$work/short_row.txt" $routed $built 1 "gate_lead: FAIL $work/short_row.txt:5: unparsed line"
run_case not_finite $model $routed "$work/not_finite.txt" 1 "gate_lead: FAIL $work/not_finite.txt:8: unparsed line"
run_case no_end $model $routed "$work/no_end.txt" 1 "gate_lead: FAIL $work/no_end.txt: no end line"
run_case no_gate "$work/no_gate.txt" $routed $built 1 "gate_lead: FAIL $work/no_gate.txt: no gate"
run_case unclocked $model $routed "$work/unclocked.txt" 1 \
    "gate_lead: FAIL gates without a clock pin or clock pins behind them (1): u_a.clockgate\$_2"
run_case settings $model "$work/settings.txt" $built 1 "gate_lead: FAIL model settings differ"
run_case twice "$work/twice.txt" $routed $built 1 "written twice"
run_case swapped $built $routed $model 1 "gate_lead: FAIL $built:1: built side where model was expected"

echo "gate lead: $failures failed, logs in $work"
[ $failures -eq 0 ]
