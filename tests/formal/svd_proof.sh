#!/bin/sh
# ===========================================================================
# svd_proof.sh : equivalence proofs of four SVD mutants
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal_svd}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/svd_proof.sby" "$here/svd_angle_zero.sv" "$here/svd_seq_miter.sv" \
  "$here/svd_apply_equiv.ys" "$here/svd_apply_equiv.skip" "$work/"
python3 "$here/svd_prepare.py" --rtl "$root/rtl" --out "$work/rtl" || exit 1

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# A proof passes only on its own verdict line. A wrong input passes only
# when its proof does not: a failed check, a counterexample or no verdict.
failed=0

verdict() {
  name=$1; expected=$2; proved=$3
  if [ "$expected" = proved ] && [ "$proved" = yes ]; then
    echo "$name: proved"
  elif [ "$expected" = refused ] && [ "$proved" = no ]; then
    echo "$name: not proved, as a wrong input must be"
  elif [ "$expected" = proved ]; then
    echo "$name: NOT PROVED, see $work/$name.log"
    failed=1
  else
    echo "$name: PROVED A WRONG INPUT, see $work/$name.log"
    failed=1
  fi
}

for pair in apply14:proved apply15_bad:refused; do
  name=${pair%:*}
  sed "s/MUTANT/bft_svd_apply_$name/g" "$work/svd_apply_equiv.ys" > "$work/$name.ys"
  rm -f "$work/svd_apply_equiv.status"
  (cd "$work" && yosys -q -l "$name.log" -s "$name.ys") > /dev/null 2>&1
  code=$?
  grep -h "Of those cells" "$work/$name.log" | sed "s/^ */$name: /"
  if [ $code -eq 0 ] && grep -q "are proven and 0 are unproven" "$work/$name.log"; then
    verdict "$name" "${pair#*:}" yes
  else
    verdict "$name" "${pair#*:}" no
  fi
done

# one sby job at a time, since the jobs share the folder's status file
for pair in angle_zero:proved angle_small_bad:refused pass:proved pass_bad:refused \
            given:proved given_free_bad:refused; do
  name=${pair%:*}
  rm -rf "$work/svd_proof_$name"
  (cd "$work" && timeout 1200 sby -j 1 -f svd_proof.sby "$name") > "$work/$name.log" 2>&1
  code=$?
  grep -hE "summary: (engine_0 .*returned|successful)|DONE \(" "$work/$name.log" | sed "s/.*summary: /$name: /; s/.*DONE/$name: DONE/"
  if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
    verdict "$name" "${pair#*:}" yes
  else
    verdict "$name" "${pair#*:}" no
  fi
done

if [ $failed -ne 0 ]; then
  echo "svd_proof: FAIL"
  exit 1
fi
echo "svd_proof: PASS"
