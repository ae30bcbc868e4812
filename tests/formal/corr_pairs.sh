#!/bin/sh
# ===========================================================================
# corr_pairs.sh : chain 2 pairs load proved equivalent
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}
rtl=${RTL_DIR:-$root/rtl}
tasks=${*:-pairs_load}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/corr_pairs.ys" "$here/corr_pairs_miter.sv" "$work/"
for task in $tasks; do
  python3 "$here/corr_prepare.py" --rtl "$rtl" --mutant "$task" --out "$work/$task" || exit 1
done

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# The miter assumes that field_pairs changes only with field_start, which
# ctrl_pairs proves on the control unit.
failed=0
WORK_DIR=$work RTL_DIR=$rtl "$here/run.sh" ctrl_pairs || failed=1

for task in $tasks; do
  (cd "$work/$task" && yosys -q -l "$work/corr_$task.log" -s ../corr_pairs.ys) > /dev/null 2>&1
  code=$?
  grep -hE "^(Base case|Induction step|Reached)|ERROR" "$work/corr_$task.log" | sed "s/^/$task: /"
  if [ $code -ne 0 ] || ! grep -q "Induction step proven: SUCCESS" "$work/corr_$task.log"; then
    echo "$task: NOT PROVED (exit $code), see $work/corr_$task.log"
    failed=1
  else
    echo "$task: proved"
  fi
done

if [ $failed -ne 0 ]; then
  echo "corr_pairs: FAIL"
  exit 1
fi
echo "corr_pairs: PASS"
