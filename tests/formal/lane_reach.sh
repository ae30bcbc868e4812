#!/bin/sh
# ===========================================================================
# lane_reach.sh : simulated fields that reach the lane lemmas
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal_lane}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

# the frozen units with clock gates as enables, as the proofs read them
python3 "$here/lane_prepare.py" --rtl "$rtl" --mutant 96 --out "$work/m96" || exit 1

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes only when all five result lines are printed, lane 1 collides
# outside a clear, its run ends in both kinds of field, and no collision,
# hit or begin breaks the lemmas of lane_chain_env.sv.
failed=0

check() {
  log=$1
  awk '
    /^lane_reach: .* alone: .* collisions of lane 1 outside a clear/ {
      seen++; if ($5 + 0 < 1 || $13 + 0 != 0) bad = bad " collisions " $5 ", missed " $13 }
    /^lane_reach: .* alone: .* collisions of lane 0 outside a clear without lane 1/ { seen++ }
    /^lane_reach: .* run ends of lane 1/ {
      seen++; if ($5 + 0 < 1 || $13 + 0 > 4) bad = bad " ends " $5 ", longest " $13 }
    /^lane_reach: .* hits without an abort pulse/ {
      seen++; if ($4 + 0 != 0 || $10 + 0 != 0) bad = bad " hits " $4 ", begins " $10 }
    END {
      if (seen != 5) { print "lane_reach: " seen " of 5 result lines"; exit 1 }
      if (bad != "") { print "lane_reach: lemma not met:" bad; exit 1 }
    }' "$log"
}

for case in 0:met 2:met 0_swapped:refused; do
  name=${case%:*}
  chain=${name%%_*}
  defines="-DCHAIN=$chain"
  [ "$name" = "${name%_swapped}" ] || defines="$defines -DSWAP_LANES"
  (cd "$work" && verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style $defines \
     --Mdir "reach_$name" --top-module lane_reach_tb -o reach "$here/lane_reach_tb.sv" \
     m96/bft_corr.sv m96/bft_corr_chain.sv m96/bft_corr_lane.sv m96/bft_tapsel.sv) \
    > "$work/reach_$name.build.log" 2>&1 \
    && "$work/reach_$name/reach" > "$work/reach_$name.log" 2>&1
  code=$?
  grep -h "^lane_reach:" "$work/reach_$name.log" 2>/dev/null | sed "s/^lane_reach: /$name: /"
  if [ $code -eq 0 ] && check "$work/reach_$name.log" > "$work/reach_$name.check" 2>&1; then
    result=met
  else
    result=refused
    sed "s/^/$name: /" "$work/reach_$name.check"
  fi
  if [ "$result" = "${case#*:}" ]; then
    echo "$name: $result, as expected"
  else
    echo "$name: $result, NOT AS EXPECTED (exit $code), see $work/reach_$name.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "lane_reach: FAIL"
  exit 1
fi
echo "lane_reach: PASS"
