#!/bin/sh
# ===========================================================================
# run.sh : model-checking proofs of the correlator mutants
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}
proofs=${*:-ctrl_pairs m94 m93}
mkdir -p "$work/rtl"

# inputs of every job
cp "$here/corr_miter.sv" "$here/lane_miter.sv" "$here/mutants.sby" "$here/ctrl_pairs.sv" "$here/ctrl_pairs.sby" \
  "$here/corr_equiv.ys" "$here/corr_equiv.skip" "$here/lane_equiv.ys" "$here/lane_equiv.skip" "$work/"
cp "$root/rtl/bft_ctrl.sv" "$work/rtl/"
for proof in $proofs; do
  case $proof in
    m*) python3 "$here/prepare.py" --rtl "$root/rtl" --mutant "${proof#m}" --out "$work/$proof" || exit 1 ;;
  esac
done

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# Each proof runs on one thread, and at most two run at a time.
run_one() {
  case $1 in
    ctrl_pairs) (cd "$work" && sby -j 1 -f ctrl_pairs.sby) ;;
    m93)        (cd "$work/$1" && yosys -q -l lane_equiv.log -s ../lane_equiv.ys && grep -H . lane_equiv.status \
                   && cd "$work" && sby -j 1 -f mutants.sby "$1") ;;
    m94*)       (cd "$work/$1" && yosys -q -l corr_equiv.log -s ../corr_equiv.ys && grep -H . corr_equiv.status \
                   && cd "$work" && sby -j 1 -f mutants.sby "$1") ;;
    *)          echo "run.sh: unknown proof $1"; return 1 ;;
  esac > "$work/$1.log" 2>&1
  code=$?
  grep -hE "Of those cells|summary: (Elapsed clock|engine_0 .*returned)|DONE \(" "$work/$1.log" | sed "s/^/$1: /"
  if [ $code -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$work/$1.log"; then
    echo "$1: NOT PROVED (exit $code), see $work/$1.log"
    return 1
  fi
  echo "$1: proved"
}

failed=0
set -- $proofs
while [ $# -gt 0 ]; do
  first=$1; shift
  if [ $# -gt 0 ]; then
    second=$1; shift
    run_one "$first" > "$work/$first.verdict" &
    pid=$!
    run_one "$second" > "$work/$second.verdict" || failed=1
    wait $pid || failed=1
    cat "$work/$first.verdict" "$work/$second.verdict"
  else
    run_one "$first" || failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
