#!/bin/sh
# ===========================================================================
# run.sh : drop-in check on two good and twelve bad abstracts
# ===========================================================================
# An abstract given as the argument (a released view) is also checked
# against itself and against a copy with its first M4 pin one track higher.

cd "$(dirname "$0")/../.." || exit 1
cases=tests/cases/dropin
work=${WORK_DIR:-$(mktemp -d)}
mkdir -p "$work"
failures=0

# Bad abstracts, one fault each
level=$cases/level.lef
sed 's/RECT  0 8.64 0.3 8.664 ;/RECT  0 8.688 0.3 8.712 ;/' $level > "$work/moved_pin.lef"
sed '/PIN data_out/,/END data_out/s/LAYER M6 ;/LAYER M4 ;/' $level > "$work/other_layer.lef"
sed '/PIN rst_n/,/END rst_n/d' $level > "$work/missing_pin.lef"
sed 's/^  PIN VSS$/  PIN spare_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 9.216 0.3 9.24 ;\n    END\n  END spare_in\n&/' \
    $level > "$work/extra_pin.lef"
sed 's/SIZE 20.016 BY 16.200 ;/SIZE 20.016 BY 16.416 ;/' $level > "$work/size.lef"
sed '/LAYER M7 ;/,/;/s/12.006 16.2 12.006 9.0 20.016 9.0/12.006 16.2 12.006 9.288 20.016 9.288/' $level > "$work/notch.lef"
sed '/PIN data_in\[0\]/,/END data_in\[0\]/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' $level > "$work/direction.lef"
sed '/PIN rst_n/,/END rst_n/s/USE SIGNAL ;/USE SIGNAL ;\n    ANTENNAGATEAREA 0.5 ;/' $level > "$work/unparsed.lef"
sed '/^  PIN /,/^  END /d' $level > "$work/no_pins.lef"
sed '/RECT  2.28 1.071/q' $level > "$work/truncated.lef"
sed 's/RECT  12.096 9.0 12.12 9.3 ;/RECT  12.096 9.0 12.12 9,3 ;/' $level > "$work/bad_number.lef"

# $1 case, $2 abstract, $3 slot, $4 expected exit status, $5.. strings that
# the output must hold
run_case() {
    name=$1
    abstract=$2
    slot=$3
    expected=$4
    shift 4
    ${PYTHON:-python3} scripts/check_dropin.py --lef "$abstract" --slot "$slot" > "$work/$name.log" 2>&1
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

slot=$cases/slot.lef

run_case same $slot $slot 0 \
    "check-dropin: PASS small_slot stands in small_slot's slot: SIZE 20.016 BY 16.2, 6 pins with 9 shapes and 3 obstructions equal"
run_case renamed $level $slot 0 \
    "check-dropin: PASS small_level stands in small_slot's slot"
run_case moved_pin "$work/moved_pin.lef" $slot 1 \
    "FAIL geometry  pin clk M4 RECT 0 8.64 0.3 8.664 -> M4 RECT 0 8.688 0.3 8.712" \
    "check-dropin: FAIL 1 difference from small_slot's slot: 1 geometry"
run_case other_layer "$work/other_layer.lef" $slot 1 \
    "FAIL geometry  pin data_out M6 RECT 12.096 9 12.12 9.3 -> M4 RECT 12.096 9 12.12 9.3"
run_case missing_pin "$work/missing_pin.lef" $slot 1 \
    "FAIL missing   pin rst_n (INPUT SIGNAL, M4 RECT 0 8.928 0.3 8.952)" \
    "check-dropin: FAIL 1 difference from small_slot's slot: 1 missing"
run_case extra_pin "$work/extra_pin.lef" $slot 1 \
    "FAIL extra     pin spare_in (INPUT SIGNAL, M4 RECT 0 9.216 0.3 9.24)" \
    "check-dropin: FAIL 1 difference from small_slot's slot: 1 extra"
run_case size "$work/size.lef" $slot 1 \
    "FAIL size      20.016 BY 16.2 -> 20.016 BY 16.416"
run_case notch "$work/notch.lef" $slot 1 \
    "FAIL outline   OBS M7 POLYGON 0 0 0 16.2 12.006 16.2 12.006 9 20.016 9 20.016 0 -> M7 POLYGON 0 0 0 16.2 12.006 16.2 12.006 9.288 20.016 9.288 20.016 0"
run_case direction "$work/direction.lef" $slot 1 \
    "FAIL direction pin data_in[0] INPUT -> OUTPUT"
run_case unparsed "$work/unparsed.lef" $slot 1 \
    "check-dropin: FAIL level abstract unreadable: $work/unparsed.lef:15: unparsed 'ANTENNAGATEAREA 0.5'"
run_case no_pins "$work/no_pins.lef" $slot 1 \
    "check-dropin: FAIL level abstract unreadable: $work/no_pins.lef: MACRO small_level has no PIN"
run_case truncated "$work/truncated.lef" $slot 1 \
    "check-dropin: FAIL level abstract unreadable: $work/truncated.lef: ends inside a section"
run_case bad_number "$work/bad_number.lef" $slot 1 \
    "'9,3' is not a number"
run_case missing "$work/no_such.lef" $slot 1 \
    "check-dropin: FAIL level abstract $work/no_such.lef is missing"

# A released abstract, when one is given
if [ -n "${1:-}" ]; then
    released=$1
    macro=$(sed -n 's/^MACRO //p' "$released")
    awk '!done && /^      LAYER M4 ;$/ { armed = 1 }
         armed && !done && /^        RECT  0 / {
             printf "        RECT  0 %.3f %s %.3f ;\n", $3 + 0.048, $4, $5 + 0.048; done = 1; next }
         { print }' "$released" > "$work/released_moved.lef"
    run_case released_same "$released" "$released" 0 "check-dropin: PASS $macro stands in $macro's slot"
    run_case released_moved "$work/released_moved.lef" "$released" 1 \
        "FAIL geometry  pin " "check-dropin: FAIL 1 difference from $macro's slot: 1 geometry"
else
    echo "released: no abstract given, its two cases not run"
fi

echo "drop-in: $failures failed, abstracts and logs in $work"
[ $failures -eq 0 ]
