#!/bin/sh
# ===========================================================================
# run.sh : spare cell check on one good and eleven bad inputs
# ===========================================================================

cd "$(dirname "$0")/../.." || exit 1
cases=tests/cases/spare_cells
work=${WORK_DIR:-$(mktemp -d)}
mkdir -p "$work"
failures=0

# Bad final layouts, one fault each
final=$cases/final.def
sed '/- spare_0_flop /s/SDFHx1_/SDFHx2_/' $final > "$work/flop_resized.def"
sed 's/( 2430 1350 ) FS/( 2484 1350 ) FS/' $final > "$work/gate_moved.def"
sed '/- spare_0_inv_0 /s/ FS ;/ N ;/' $final > "$work/gate_flipped.def"
sed '/- spare_0_tie /s/+ FIXED/+ PLACED/' $final > "$work/tie_unfixed.def"
sed -e '/- spare_0_inv_0 /d' -e 's/^COMPONENTS 9 ;/COMPONENTS 8 ;/' $final > "$work/spare_deleted.def"
sed -e '/- spare_0_tie /a\    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 3456 1350 ) FS ;' \
    -e 's/^COMPONENTS 9 ;/COMPONENTS 10 ;/' $final > "$work/spare_added.def"
sed '/- spare_0_inv_0 /d' $final > "$work/count_off.def"
sed '/^END COMPONENTS/,$d' $final > "$work/truncated.def"
sed 's/( 2430 1350 )/( 2430 1350 /' $final > "$work/bad_place.def"

# $1 case, $2 record, $3 final, $4 expected exit status, $5.. strings that
# the output must hold
run_case() {
    name=$1
    record=$2
    layout=$3
    expected=$4
    shift 4
    ${PYTHON:-python3} scripts/check_spare_cells.py --record "$record" --final "$layout" \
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

run_case good $cases/record.def $final 0 \
    "spare_cells: PASS 4 spares, masters and places as placed"
run_case flop_resized $cases/record.def "$work/flop_resized.def" 1 \
    "FAIL master   spare_0_flop SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L" \
    "spare_cells: FAIL 4 spares: 1 master, 0 place, 0 missing, 0 added"
run_case gate_moved $cases/record.def "$work/gate_moved.def" 1 \
    "FAIL place    spare_0_nand2_0 FIXED (2.430 1.350) FS -> FIXED (2.484 1.350) FS" \
    "spare_cells: FAIL 4 spares: 0 master, 1 place, 0 missing, 0 added"
run_case gate_flipped $cases/record.def "$work/gate_flipped.def" 1 \
    "FAIL place    spare_0_inv_0 FIXED (2.754 1.350) FS -> FIXED (2.754 1.350) N"
run_case tie_unfixed $cases/record.def "$work/tie_unfixed.def" 1 \
    "FAIL place    spare_0_tie FIXED (2.916 1.350) FS -> PLACED (2.916 1.350) FS"
run_case spare_deleted $cases/record.def "$work/spare_deleted.def" 1 \
    "FAIL missing  spare_0_inv_0 (INVx1_ASAP7_75t_L, FIXED (2.754 1.350) FS)" \
    "spare_cells: FAIL 4 spares: 0 master, 0 place, 1 missing, 0 added"
run_case spare_added $cases/record.def "$work/spare_added.def" 1 \
    "FAIL added    spare_1_flop (SDFHx1_ASAP7_75t_L, FIXED (3.456 1.350) FS)" \
    "spare_cells: FAIL 4 spares: 0 master, 0 place, 0 missing, 1 added"
run_case count_off $cases/record.def "$work/count_off.def" 1 \
    "COMPONENTS declares 9, 8 read"
run_case truncated $cases/record.def "$work/truncated.def" 1 \
    "ends inside COMPONENTS"
run_case bad_place $cases/record.def "$work/bad_place.def" 1 \
    "cannot parse the place of spare_0_nand2_0"
run_case no_spares $cases/no_spares.def $final 1 \
    "spare_cells: FAIL no instance named spare_* in the record"
run_case missing $cases/record.def "$work/no_such.def" 1 \
    "spare_cells: FAIL final $work/no_such.def is missing"

echo "spare cells: $failures failed, layouts and logs in $work"
[ $failures -eq 0 ]
