#!/usr/bin/env bash
# ===========================================================================
# run.sh : testbench runs of the current and frozen RTL in lockstep
# ===========================================================================

set -u -o pipefail

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

root=$(git rev-parse --show-toplevel) || exit 1
cd "$root" || exit 1

frozen=c4f90cc
rtl_dir=
out=build/lockstep/run
threads=4
only=

usage() {
  echo "usage: $0 [--frozen COMMIT] [--rtl DIR] [--out DIR] [--threads N] [--only RUN]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --frozen)  frozen=$2; shift 2 ;;
    --rtl)     rtl_dir=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --only)    only=$2; shift 2 ;;
    *)         usage ;;
  esac
done

# Runs of the test plan with their seeds. The first seed of each run is the
# one the sign-off uses. reset_all from a random start is left out, because
# the two copies draw different start states and their unreset outputs then
# differ until written.
runs=(
  "workload       1 21 41 61"
  "registers      3 23 43 63"
  "reset_core     4 24 44 64"
  "reset_sample   5 25 45 65"
  "reset_reg      6 26 46 66"
  "reset_all      7 27 47 67"
  "sweep_register 9 29 49 69"
  "sweep_fifo     10 30 50 70"
  "skew           11 31 51 71"
  "fields         12 32 52 72"
  "corner         13 33 53 73"
)

fail() {
  echo "lockstep: FAIL $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the clock gate model cannot be made"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "no cell models at $kit_cells"

rm -rf "$out"
mkdir -p "$out/frozen" "$out/src_new" "$out/src_frozen" "$out/logs" || exit 1

# The current RTL, or a copy of it in --rtl, under the design's file list
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
new_files=()
for file in $design_files; do
  source_file=${rtl_dir:+$rtl_dir/$(basename "$file")}
  source_file=${source_file:-$file}
  [ -f "$source_file" ] || fail "missing RTL file $source_file"
  new_files+=("$source_file")
done

# The frozen RTL, under the file list of its own commit
frozen_list=$(git show "$frozen:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
  || fail "no design.json at $frozen"
frozen_files=()
for file in $frozen_list; do
  git show "$frozen:$file" > "$out/frozen/$(basename "$file")" || fail "no $file at $frozen"
  frozen_files+=("$out/frozen/$(basename "$file")")
done

python3 tests/lockstep/rename.py --suffix _new --out "$out/src_new" "${new_files[@]}" || fail "renaming the current RTL"
python3 tests/lockstep/rename.py --suffix _r10 --out "$out/src_frozen" "${frozen_files[@]}" || fail "renaming the frozen RTL"

# The kit's clock gate model under the cell name that the RTL uses
sed 's/ICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/' "$kit_cells" > "$out/icg_cells_L.v"
grep -q "module ICGx2_ASAP7_75t_L\b" "$out/icg_cells_L.v" || fail "no clock gate cell in $kit_cells"

{
  echo tb/bft_tb.sv
  echo tests/lockstep/bft_lockstep.sv
  ls "$out"/src_new/*.sv "$out"/src_frozen/*.sv
  ls tb/macros/*.sv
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

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

echo "lockstep: current RTL ${rtl_dir:-rtl/} against $frozen, $threads threads, logs in $out/logs"
expected=0
passed=0
start_all=$(date +%s.%N)
for entry in "${runs[@]}"; do
  read -r name seeds <<< "$entry"
  [ -z "$only" ] || [ "$only" = "$name" ] || continue
  for seed in $seeds; do
    expected=$((expected + 1))
    log=$out/logs/${name}_seed$seed.log
    command=${simulate//\{files\}/$out/files.f}
    command=${command//\{top\}/bft_tb}
    command=${command//\{seed\}/$seed}
    command="$command +test=$name +seed=$seed +period_ns=$period"
    echo "$command" > "$log.cmd"
    start=$(date +%s.%N)
    timeout 600 $command > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # A run passes only with exit 0, BENCH PASS, no error line and a count
    # of compared edges in every clock domain.
    verdict=PASS
    reason=
    mismatch=$(grep -m1 "LOCKSTEP MISMATCH" "$log" | sed 's/.*LOCKSTEP MISMATCH //')
    compared=$(grep -m1 "^LOCKSTEP COMPARED" "$log")
    checks=$(grep -m1 -o "[0-9]* checks, [0-9]* failed" "$log")
    if [ -n "$mismatch" ]; then
      verdict=FAIL; reason="mismatch $mismatch"
    elif [ $status -ne 0 ]; then
      verdict=FAIL; reason="exit $status, $(grep -m1 -E '^(ERROR|Error|%Error|.*: error:)' "$log" | cut -c1-150)"
    elif grep -q -E '^(ERROR|Error|%Error)|BENCH FAIL' "$log"; then
      verdict=FAIL; reason="error line: $(grep -m1 -E '^(ERROR|Error|%Error)|BENCH FAIL' "$log" | cut -c1-150)"
    elif ! grep -q "^BENCH PASS" "$log"; then
      verdict=FAIL; reason="no BENCH PASS"
    elif ! [[ $compared =~ core\ [1-9][0-9]*\ reg\ [1-9][0-9]*\ sample\ [1-9][0-9]* ]]; then
      verdict=FAIL; reason="no edges compared in some domain: ${compared:-no count}"
    fi
    [ $verdict = PASS ] && passed=$((passed + 1))
    edges=$(echo "$compared" | sed -E 's/LOCKSTEP COMPARED (.*) falling edges/\1/')
    printf "lockstep %-14s seed %-3s %s  %-22s edges %-34s %6.1f s%s\n" "$name" "$seed" "$verdict" \
      "${checks:-stopped}" "${edges:-none}" "$seconds" "${reason:+  $reason}"
  done
done
seconds_all=$(echo "$(date +%s.%N) - $start_all" | bc)

[ $expected -gt 0 ] || fail "no run named $only"
if [ $passed -eq $expected ]; then
  printf "lockstep: PASS %d of %d runs in %.0f s\n" "$passed" "$expected" "$seconds_all"
else
  printf "lockstep: FAIL %d of %d runs passed in %.0f s\n" "$passed" "$expected" "$seconds_all"
  exit 1
fi
