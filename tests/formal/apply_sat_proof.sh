#!/bin/sh
# ===========================================================================
# apply_sat_proof.sh : bound that keeps the apply unit below saturation
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}/apply_sat
rm -rf "$work"
mkdir -p "$work/src"

# ---------------------------------------------------------------------------
# Level sources
# ---------------------------------------------------------------------------

# The bound reads the block's SVD files and tap select's scaling. Metal
# revision 1 and the wide-store derivative must hold the same files.
units="bft_svd.sv bft_svd_apply.sv bft_svd_angle.sv bft_svd_mult.sv bft_svd_seed.sv bft_svd_square.sv
       bft_svd_seq.sv bft_tapsel.sv"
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
  for name in $units; do
    if ! cmp -s "$root/rtl/$name" "$level/rtl/$name"; then
      echo "sources: $name differs after eco/$series, so the bound does not cover it"
      status=1
    fi
  done
done
[ $status -eq 0 ] && echo "sources: the SVD files and tap select are equal in every level"

# ---------------------------------------------------------------------------
# Copies and simulations
# ---------------------------------------------------------------------------

python3 "$here/apply_sat_prepare.py" --rtl "$root/rtl" --out "$work/rtl" || exit 1

build() {
  name=$1; top=$2; shift 2
  (cd "$work" && verilator --binary --timing -j 1 -O3 -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "obj_$name" --top-module "$top" -o sim "$@") > "$work/$name.build.log" 2>&1
}

# roots of every mantissa, then 200,000 rotations of random sums
for copy in frozen root_bad; do
  build "angle_$copy" apply_sat_angle_tb "$here/apply_sat_angle_tb.sv" "rtl/$copy/bft_svd_angle.sv" \
    "rtl/$copy/bft_svd_seed.sv" "rtl/$copy/bft_svd_square.sv" "rtl/$copy/bft_svd_mult.sv" || status=1
  "$work/obj_angle_$copy/sim" +roots > "$work/roots_$copy.txt" 2>&1 || status=1
  "$work/obj_angle_$copy/sim" +sample=200000 > "$work/sample_$copy.txt" 2>&1 || status=1
done

for copy in frozen sign_bad; do
  defines=""
  [ "$copy" = frozen ] || defines="-DWRONG_SIGN"
  build "apply_$copy" apply_sat_apply_tb $defines "$here/apply_sat_apply_tb.sv" \
    rtl/frozen/bft_svd_apply.sv rtl/frozen/bft_svd_mult.sv || status=1
  "$work/obj_apply_$copy/sim" +cycles=2000000 > "$work/apply_$copy.log" 2>&1 || status=1
  build "mult_$copy" apply_sat_mult_tb $defines "$here/apply_sat_mult_tb.sv" rtl/frozen/bft_svd_mult.sv \
    || status=1
  build "angle_mult_$copy" apply_sat_mult_tb -DANGLE $defines "$here/apply_sat_mult_tb.sv" \
    rtl/frozen/bft_svd_mult.sv || status=1
  build "square_$copy" apply_sat_mult_tb -DSQUARE $defines "$here/apply_sat_mult_tb.sv" \
    rtl/frozen/bft_svd_square.sv || status=1
done

# Every product of the apply and angle multipliers and the angle unit's
# square, in two halves, one a core. The wrong sign reads an operand with
# the other signedness and runs on the last 512th of the words, where that
# operand has its top bit set.
for unit in mult angle_mult square; do
  "$work/obj_${unit}_frozen/sim" +part=0 +parts=2 > "$work/${unit}_frozen_0.log" 2>&1 &
  first=$!
  "$work/obj_${unit}_frozen/sim" +part=1 +parts=2 > "$work/${unit}_frozen_1.log" 2>&1 || status=1
  wait $first || status=1
  "$work/obj_${unit}_sign_bad/sim" +part=511 +parts=512 > "$work/${unit}_sign_bad.log" 2>&1 || status=1
done

if [ $status -ne 0 ]; then
  echo "apply_sat_proof: FAIL, a source differs or a simulation did not build or run, see $work"
  exit 1
fi

# ---------------------------------------------------------------------------
# Bound and wrong inputs
# ---------------------------------------------------------------------------

# A proof passes only on its own verdict line. A wrong input passes only
# when its run ends on a verdict that is not a proof, never on a crash or a
# time-out.
failed=0

verdict() {
  name=$1; expected=$2; outcome=$3; log=$4
  if [ "$outcome" = "$expected" ] && [ "$expected" = proved ]; then
    echo "$name: proved"
  elif [ "$outcome" = "$expected" ]; then
    echo "$name: not proved, as a wrong input must be"
  elif [ "$expected" = proved ]; then
    echo "$name: NOT PROVED, see $log"
    failed=1
  else
    echo "$name: PROVED A WRONG INPUT OR STOPPED, see $log"
    failed=1
  fi
}

bound() {
  name=$1; expected=$2; shift 2
  mkdir -p "$work/$name"
  timeout 1800 python3 "$here/apply_sat_bound.py" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
  code=$?
  sed "s/^/$name: /" "$work/$name.log"
  outcome=stopped
  if [ $code -eq 0 ] && grep -q "^apply_sat_bound: PROVED:" "$work/$name.log"; then
    outcome=proved
  elif [ $code -eq 1 ] && grep -q "^apply_sat_bound: NOT PROVED:" "$work/$name.log"; then
    outcome=refused
  fi
  verdict "$name" "$expected" $outcome "$work/$name.log"
}

bound bound proved --roots "$work/roots_frozen.txt" --sample "$work/sample_frozen.txt"
bound entry16383_bad refused --roots "$work/roots_frozen.txt" --entry 16383
bound limit22000_bad refused --roots "$work/roots_frozen.txt" --limit 22000
bound root_bad refused --roots "$work/roots_root_bad.txt"
bound sample_bad refused --roots "$work/roots_frozen.txt" --sample "$work/sample_root_bad.txt"
bound width33_bad refused --roots "$work/roots_frozen.txt" --sum-bits 33

# ---------------------------------------------------------------------------
# Simulated checks of the apply unit and its multiplier
# ---------------------------------------------------------------------------

# Each passes on its result lines with no mismatch, and its wrong input
# (a sign changed in the expected value) only with mismatches.
count() {
  name=$1; expected=$2; lines=$3; shift 3
  found=$(cat "$@" | grep -c " mismatches")
  bad=$(cat "$@" | sed -n "s/.* \([0-9]*\) mismatches.*/\1/p" | awk '{ total += $1 } END { printf "%.0f\n", total }')
  cat "$@" | grep " mismatches" | sed "s/^apply_sat_[a-z]*_tb: /$name: /"
  if [ "$found" -ne "$lines" ]; then
    echo "$name: $found of $lines result lines, see $work"
    failed=1
  elif [ "$expected" = proved ] && [ "$bad" -eq 0 ]; then
    echo "$name: every result equal"
  elif [ "$expected" = refused ] && [ "$bad" -gt 0 ]; then
    echo "$name: mismatched, as a wrong input must"
  else
    echo "$name: UNEXPECTED, see $work"
    failed=1
  fi
}

count apply_frozen proved 1 "$work/apply_frozen.log"
count apply_sign_bad refused 1 "$work/apply_sign_bad.log"
# the square's words carry one bit of b, so every square is checked twice
for unit in mult:8589934592 angle_mult:34359738368 square:131072; do
  group=${unit%:*}
  count "${group}_frozen" proved 2 "$work/${group}_frozen_0.log" "$work/${group}_frozen_1.log"
  count "${group}_sign_bad" refused 1 "$work/${group}_sign_bad.log"
  total=$(cat "$work/${group}"_frozen_[01].log | awk '/ products,/ { total += $2 } END { printf "%.0f\n", total }')
  if [ "$total" != "${unit#*:}" ]; then
    echo "${group}_frozen: $total of the ${unit#*:} products checked"
    failed=1
  fi
done

# ---------------------------------------------------------------------------
# Apply sums and rotation count
# ---------------------------------------------------------------------------

# one sby job at a time, since the jobs share the folder's status file
cp "$here/apply_sat.sby" "$here/apply_sat_seq.sv" "$here/apply_sat_exact.sv" "$work/"
for pair in exact:proved exact_sign_bad:refused rotations:proved rotations23_bad:refused sweeps_bad:refused \
            reach:proved; do
  name=${pair%:*}
  (cd "$work" && timeout 1200 sby -j 1 -f apply_sat.sby "$name") > "$work/$name.log" 2>&1
  code=$?
  grep -hE "summary: (engine_0 .*returned|successful)|Reached cover|DONE \(" "$work/$name.log" \
    | sed "s/.*summary: /$name: /; s/.*engine_0: ## *[0-9:]* */$name: /; s/.*DONE/$name: DONE/"
  outcome=stopped
  if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
    outcome=proved
  elif grep -qE "DONE \((FAIL|UNKNOWN), rc=[24]\)" "$work/$name.log"; then
    outcome=refused
  fi
  verdict "$name" "${pair#*:}" $outcome "$work/$name.log"
done

if [ $failed -ne 0 ]; then
  echo "apply_sat_proof: FAIL"
  exit 1
fi
echo "apply_sat_proof: PASS"
