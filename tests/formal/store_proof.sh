#!/bin/sh
# ===========================================================================
# store_proof.sh : store mutant '~host_ack' stuck at 1 in host_go
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}/store
levels=${*:-bft bft_rev1 bft_cw}
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Level sources
# ---------------------------------------------------------------------------

# Metal revision 1 and the wide-store derivative are the block's sources
# with their patch series applied in order, as the flow does.
tree() {
  level=$1; shift
  mkdir -p "$work/src/$level"
  (cd "$root" && cp -r rtl tb model design.json "$work/src/$level/") || return 1
  for series in "$@"; do
    for patch in "$root"/eco/$series/*.patch; do
      patch -p1 -s -F0 --no-backup-if-mismatch -d "$work/src/$level" < "$patch" || return 1
    done
  done
}

rtl_of() {
  case $1 in
    bft)      echo "$root/rtl" ;;
    bft_rev1) tree bft_rev1 rev1 && echo "$work/src/bft_rev1/rtl" ;;
    bft_cw)   tree bft_cw rev1 cw && echo "$work/src/bft_cw/rtl" ;;
    *)        return 1 ;;
  esac
}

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

run() {
  folder=$1; task=$2; expected=$3; name=$(basename "$folder")_$task
  (cd "$folder" && timeout 1200 sby -j 1 -f store.sby "$task") > "$work/$name.log" 2>&1
  code=$?
  grep -hE "summary: (Elapsed clock|engine_0 .*returned|successful)|DONE \(" "$work/$name.log" \
    | sed "s/.*summary: /$name: /; s/.*DONE/$name: DONE/"
  if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
    verdict "$name" "$expected" yes
  else
    verdict "$name" "$expected" no
  fi
}

for level in $levels; do
  rtl=$(rtl_of "$level") || { echo "store_proof: no sources for $level"; exit 1; }
  folder=$work/$level
  mkdir -p "$folder"
  cp "$here/store.sby" "$here/store_miter.sv" "$here/store_ram.sv" "$here/store_capture.sv" "$folder/"
  python3 "$here/store_prepare.py" --rtl "$rtl" --out "$folder/rtl" || exit 1
  run "$folder" ack proved
  run "$folder" read_bad refused
  run "$folder" capture_all_bad refused
  run "$folder" svd_capture proved
  run "$folder" svd_capture_bad refused
done

if [ $failed -ne 0 ]; then
  echo "store_proof: FAIL"
  exit 1
fi
echo "store_proof: PASS"
