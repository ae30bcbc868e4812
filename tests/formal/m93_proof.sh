#!/bin/sh
# ===========================================================================
# m93_proof.sh : mutant 93 proved in three steps
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work/rtl"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/m93_proof.sby" "$here/ctrl_start.sv" "$here/lane_env.sv" "$here/lane_step.sv" "$work/"
cp "$rtl/bft_ctrl.sv" "$work/rtl/"
python3 "$here/prepare.py" --rtl "$rtl" --mutant 93 --out "$work/m93" || exit 1

# Registers of one lane, from the elaborated correlator's list. The lane
# proof couples all of them at power-up and holds every one outside the
# change equal.
lane="g_chain[3].u_chain.g_lane[0].u_lane."
changed="bank spread_write entry_full"
: > "$work/couple_step.svh"
: > "$work/equal_step.svh"
for name in $(grep -F "$lane" "$work/m93/storage.txt" | sed "s/.*u_lane\.//"); do
  case $name in
    bank|accumulator_i|accumulator_q) words="0 1 2 3" ;;
    *)                                words="" ;;
  esac
  for path in $( [ -n "$words" ] && for w in $words; do echo "$name[$w]"; done || echo "$name" ); do
    echo "assume (u_frozen.$path == u_mutant.$path);" >> "$work/couple_step.svh"
    case " $changed " in
      *" $name "*) ;;
      *) echo "assert (u_frozen.$path == u_mutant.$path);" >> "$work/equal_step.svh" ;;
    esac
  done
done
registers=$(wc -l < "$work/couple_step.svh")
if [ "$registers" -lt 30 ]; then
  echo "m93_proof: only $registers lane registers listed"
  exit 1
fi

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

failed=0
for task in ctrl_start lane_env lane_step; do
  (cd "$work" && sby -j 1 -f m93_proof.sby "$task") > "$work/m93_$task.log" 2>&1
  code=$?
  grep -hE "summary: (Elapsed clock|engine_0 .*returned|successful)|DONE \(" "$work/m93_$task.log" | sed "s/^/$task: /"
  if [ $code -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$work/m93_$task.log"; then
    echo "$task: NOT PROVED (exit $code), see $work/m93_$task.log"
    failed=1
  else
    echo "$task: proved"
  fi
done

if [ $failed -ne 0 ]; then
  echo "m93_proof: FAIL"
  exit 1
fi
echo "m93_proof: PASS"
