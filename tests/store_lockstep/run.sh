#!/usr/bin/env bash
# ===========================================================================
# run.sh : two-macro matrix store against the eight-bank one
# ===========================================================================

set -u -o pipefail

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

root=$(git rev-parse --show-toplevel) || exit 1
cd "$root" || exit 1

build=build
out=
seeds="1 2 3"
cycles=20000
threads=4
fault=none

usage() {
  echo "usage: $0 [--build DIR] [--out DIR] [--seeds 'N ...'] [--cycles N] [--threads N]" \
       "[--fault none|wrong_half|wrong_enable|free_clock]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --build)   build=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --seeds)   seeds=$2; shift 2 ;;
    --cycles)  cycles=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    *)         usage ;;
  esac
done
out=${out:-$build/store_lockstep/$fault}

fail() {
  echo "store_lockstep: FAIL $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the clock gate model cannot be made"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "no cell models at $kit_cells"

make --no-print-directory -s BLOCK=bft_cw design-source BUILD_DIR="$build" THREADS="$threads" \
  || fail "no patched sources of bft_cw"
tree=$build/bft_cw/src/tree

rm -rf "$out"
mkdir -p "$out/eight" "$out/two" "$out/logs" || exit 1

# The eight-bank store is the block's own. Metal revision 1 must leave its
# files alone, or the block's copy would not be the one the derivative
# replaces.
eight_files=(rtl/bft_hstore.sv rtl/bft_ram_256x64.sv tb/macros/fakeram_256x64.sv)
for file in "${eight_files[@]}"; do
  ! grep -q "^+++ b/$file\b" eco/rev1/*.patch || fail "eco/rev1 changes $file"
done
python3 tests/lockstep/rename.py --suffix _eight --out "$out/eight" "${eight_files[@]}" \
  || fail "renaming the eight-bank store"

two_files=(rtl/bft_hstore.sv rtl/bft_ram_256x256.sv rtl/bft_clock_gate.sv
           tb/macros/fakeram7_256x256.sv tb/store_lockstep_tb.sv)
for file in "${two_files[@]}"; do
  cp "$tree/$file" "$out/two/" || fail "no $file in $tree"
done

# ---------------------------------------------------------------------------
# Faulty copies
# ---------------------------------------------------------------------------

# wrong_half swaps the write data of banks 3 and 7 between the macros,
# wrong_enable lets a register read enable the macro of host_entry[2], and
# free_clock leaves the macro clock ungated.
case $fault in
  none)
    faulty=
    ;;
  wrong_half)
    faulty=bft_hstore.sv
    sed -i 's/\.wdata   (wr_data\[256\*half +: 256\])/.wdata   ({wr_data[256*(1-half) + 192 +: 64], wr_data[256*half +: 192]})/' "$out/two/$faulty"
    ;;
  wrong_enable)
    faulty=bft_hstore.sv
    sed -i "s/host_entry\[3\] == 1'(half)/host_entry[2] == 1'(half)/" "$out/two/$faulty"
    ;;
  free_clock)
    faulty=bft_ram_256x256.sv
    sed -i "s/\.enable(ce)/.enable(1'b1)/" "$out/two/$faulty"
    ;;
  *)
    usage
    ;;
esac
if [ -n "$faulty" ] && cmp -s "$out/two/$faulty" "$tree/rtl/$faulty"; then
  fail "fault $fault changed nothing in $out/two/$faulty"
fi

# The kit's clock gate model under the cell name that the RTL uses
sed 's/ICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/' "$kit_cells" > "$out/icg_cells_L.v"
grep -q "module ICGx2_ASAP7_75t_L\b" "$out/icg_cells_L.v" || fail "no clock gate cell in $kit_cells"

{
  ls "$out"/eight/*.sv "$out"/two/*.sv
  echo "$out/icg_cells_L.v"
} > "$out/files.f"

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

# The simulator line is the own checks' one, with {files}, {top} and {seed}
simulate=$(printf 'print:\n\t@:\n$(info $(CHECK_SIM_RUN))\n' | \
  make --no-print-directory -s -f tools/tools.mk -f tools/checks.mk -f - CHECK_THREADS="$threads" print) \
  || fail "no simulator line in tools/checks.mk"
[ -n "$simulate" ] || fail "empty simulator line in tools/checks.mk"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

echo "store_lockstep: $tree against the block's store, fault $fault, $cycles cycles a seed, logs in $out/logs"
expected=0
passed=0
start_all=$(date +%s.%N)
for seed in $seeds; do
  expected=$((expected + 1))
  log=$out/logs/seed$seed.log
  command=${simulate//\{files\}/$out/files.f}
  command=${command//\{top\}/store_lockstep_tb}
  command=${command//\{seed\}/$seed}
  command="$command +seed=$seed +cycles=$cycles"
  echo "$command" > "$log.cmd"
  timeout 300 $command > "$log" 2>&1
  status=$?

  # A run passes only with exit 0, its PASS line and no mismatch or error
  verdict=PASS
  reason=
  if grep -q "LOCKSTEP MISMATCH" "$log"; then
    verdict=FAIL; reason=$(grep -m1 "LOCKSTEP MISMATCH" "$log")
  elif [ $status -ne 0 ]; then
    verdict=FAIL; reason="exit $status: $(grep -m1 -E 'store_lockstep: FAIL|^(ERROR|Error|%Error)|error' "$log" | cut -c1-160)"
  elif grep -q -E "store_lockstep: FAIL|^(ERROR|Error|%Error)" "$log"; then
    verdict=FAIL; reason=$(grep -m1 -E "store_lockstep: FAIL|^(ERROR|Error|%Error)" "$log" | cut -c1-160)
  elif ! grep -q "^store_lockstep: PASS" "$log"; then
    verdict=FAIL; reason="no PASS line"
  fi
  [ $verdict = PASS ] && passed=$((passed + 1))
  grep -E "^store_lockstep: (checks|macro clock)" "$log" | sed "s/^store_lockstep:/store_lockstep: seed $seed/"
  echo "store_lockstep: seed $seed $verdict${reason:+  $reason}"
done
seconds_all=$(echo "$(date +%s.%N) - $start_all" | bc)

[ $expected -gt 0 ] || fail "no seed given"
if [ $passed -eq $expected ]; then
  printf "store_lockstep: PASS %d of %d seeds, fault %s, in %.0f s\n" "$passed" "$expected" "$fault" "$seconds_all"
else
  printf "store_lockstep: FAIL %d of %d seeds passed, fault %s, in %.0f s\n" "$passed" "$expected" "$fault" "$seconds_all"
  exit 1
fi
