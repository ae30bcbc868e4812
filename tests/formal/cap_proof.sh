#!/bin/sh
# ===========================================================================
# cap_proof.sh : winner reset mutant, under the core reset's minimum length
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}/cap
rm -rf "$work"
mkdir -p "$work/src"

# ---------------------------------------------------------------------------
# Level sources
# ---------------------------------------------------------------------------

# The proof reads the block's units. Metal revision 1, the compact and the
# wide-store derivative must hold the same three files.
status=0
for series in "rev1" "rev1 cw"; do
  level=$work/src/$(echo "$series" | tr ' ' '_')
  mkdir -p "$level"
  (cd "$root" && cp -r rtl tb model design.json "$level/") || exit 1
  for folder in $series; do
    for patch in "$root"/eco/$folder/*.patch; do
      patch -p1 -s -F0 --no-backup-if-mismatch -d "$level" < "$patch" || exit 1
    done
  done
  for name in bft_cap.sv bft_result.sv bft_ctrl.sv; do
    if ! cmp -s "$root/rtl/$name" "$level/rtl/$name"; then
      echo "sources: $name differs after eco/$series, so the proof does not cover it"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "sources: the three units are equal in every level"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/cap.sby" "$here/cap_miter.sv" "$here/cap_equiv.ys" "$work/"
python3 "$here/cap_prepare.py" --rtl "$root/rtl" --out "$work/rtl" || exit 1
: > "$work/empty.skip"

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# A proof passes only on its own verdict line. A wrong input passes only
# when its proof does not: a failed check, a counterexample or no verdict.
verdict() {
  name=$1; expected=$2; proved=$3
  if [ "$expected" = proved ] && [ "$proved" = yes ]; then
    echo "$name: proved"
  elif [ "$expected" = refused ] && [ "$proved" = no ]; then
    echo "$name: not proved, as a wrong input must be"
  elif [ "$expected" = proved ]; then
    echo "$name: NOT PROVED, see $work/$name.log"
    status=1
  else
    echo "$name: PROVED A WRONG INPUT, see $work/$name.log"
    status=1
  fi
}

# The equivalence lemma pairs every register but win_valid. Its wrong input
# pairs win_valid too.
for pair in equiv:rtl/cap_equiv.skip:proved equiv_bad:empty.skip:refused; do
  name=${pair%%:*}; rest=${pair#*:}; skip=${rest%:*}; expected=${rest#*:}
  sed "s#SKIP#$skip#" "$work/cap_equiv.ys" > "$work/$name.ys"
  rm -f "$work/cap_equiv.status"
  (cd "$work" && timeout 600 yosys -q -l "$name.log" -s "$name.ys") > /dev/null 2>&1
  code=$?
  grep -h "Of those cells" "$work/$name.log" | sed "s/^ */$name: /"
  if [ $code -eq 0 ] && grep -q "Equivalence successfully proven" "$work/$name.log"; then
    verdict "$name" "$expected" yes
  else
    verdict "$name" "$expected" no
  fi
done

for pair in reset:proved short_reset_bad:refused; do
  name=${pair%:*}
  (cd "$work" && timeout 1200 sby -j 1 -f cap.sby "$name") > "$work/$name.log" 2>&1
  code=$?
  grep -hE "summary: (Elapsed clock|engine_0 .*returned|successful)|DONE \(" "$work/$name.log" \
    | sed "s/.*summary: /$name: /; s/.*DONE/$name: DONE/"
  if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
    verdict "$name" "${pair#*:}" yes
  else
    verdict "$name" "${pair#*:}" no
  fi
done

if [ $status -ne 0 ]; then
  echo "cap_proof: FAIL"
  exit 1
fi
echo "cap_proof: PASS"
