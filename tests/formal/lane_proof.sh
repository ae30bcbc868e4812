#!/bin/sh
# ===========================================================================
# lane_proof.sh : mutants 96 and 102 proved equivalent
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal_lane}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/lane_proof.sby" "$here/lane_track.sv" "$here/lane_chain_env.sv" "$here/lane_check_step.sv" \
  "$here/lane_end_step.sv" "$work/"
for mutant in 96 102 96_bad 102_bad; do
  python3 "$here/lane_prepare.py" --rtl "$rtl" --mutant "$mutant" --out "$work/m$mutant" || exit 1
done

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# A proof passes only on its own verdict line. A wrong input passes only
# when the solver ran to a failed assertion, in the base case or in the
# induction step.
failed=0

verdict() {
  task=$1; expected=$2; code=$3
  log=$work/lane_$task.log
  grep -hE "summary: (Elapsed clock|engine_0 .*returned|successful|  failed assertion)|DONE \(" "$log" \
    | sed "s/^.*summary: */$task: /; s/^SBY.*DONE/$task: DONE/"
  if [ "$expected" = proved ]; then
    if [ "$code" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
      echo "$task: proved"
    else
      echo "$task: NOT PROVED (exit $code), see $log"
      failed=1
    fi
  else
    if grep -qE "DONE \((FAIL|UNKNOWN), rc=[24]\)" "$log" && grep -q "summary:   failed assertion" "$log"; then
      echo "$task: not proved, as a wrong input must be"
    else
      echo "$task: WRONG INPUT NOT REFUSED (exit $code), see $log"
      failed=1
    fi
  fi
}

# The environment proofs assume that every field start carries 1 to 256
# pairs, which task ctrl_start of m93_proof.sby proves on the control unit.
mkdir -p "$work/rtl"
cp "$here/m93_proof.sby" "$here/ctrl_start.sv" "$work/"
cp "$rtl/bft_ctrl.sv" "$work/rtl/"
(cd "$work" && sby -f -j 1 m93_proof.sby ctrl_start) > "$work/lane_ctrl_start.log" 2>&1
code=$?
grep -hE "summary: (Elapsed clock|engine_0 .*returned)|DONE \(" "$work/lane_ctrl_start.log" \
  | sed "s/^.*summary: */ctrl_start: /; s/^SBY.*DONE/ctrl_start: DONE/"
if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/lane_ctrl_start.log"; then
  echo "ctrl_start: proved"
else
  echo "ctrl_start: NOT PROVED (exit $code), see $work/lane_ctrl_start.log"
  failed=1
fi

# One proof at a time: each runs its base case and its induction step on
# one solver thread each.
for pair in env_chain0:proved env_chain2:proved check:proved end:proved \
            env_limit3:refused env_swapped:refused env_free_pairs:refused \
            check_bad:refused check_free_hit:refused check_free_rotate:refused \
            end_bad:refused end_free_end:refused end_free_begin:refused; do
  task=${pair%:*}
  (cd "$work" && sby -f -j 1 lane_proof.sby "$task") > "$work/lane_$task.log" 2>&1
  verdict "$task" "${pair#*:}" $?
done

if [ $failed -ne 0 ]; then
  echo "lane_proof: FAIL"
  exit 1
fi
echo "lane_proof: PASS"
