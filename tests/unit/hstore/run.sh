#!/bin/sh
# ===========================================================================
# run.sh : build and run the matrix store unit bench
# ===========================================================================
# Usage: tests/unit/hstore/run.sh [SEED]   (RTL_DIR sets the RTL folder,
# HSTORE_UNIT_OUT the build folder, CYCLES the length of the run)

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${HSTORE_UNIT_OUT:-$root/build/hstore/unit}
seed=${1:-1}
cycles=${CYCLES:-20000}
threads=${THREADS:-2}
mkdir -p "$out"

cat > "$out/files.f" <<FILES
$root/tests/unit/svd/clock_gate_cell.sv
$root/tb/macros/fakeram_256x64.sv
$rtl/bft_clock_gate.sv
$rtl/bft_ram_256x64.sv
$rtl/bft_hstore.sv
$root/tests/unit/hstore/tb_hstore.sv
FILES

# The simulator line is the own checks' one, with {files}, {top} and {seed}
simulate=$(printf 'print:\n\t@:\n$(info $(CHECK_SIM_RUN))\n' | \
  make --no-print-directory -s -C "$root" -f tools/tools.mk -f tools/checks.mk -f - \
  CHECK_THREADS="$threads" print)
if [ -z "$simulate" ]; then
  echo "FAIL tb_hstore: no simulator line in tools/checks.mk"
  exit 1
fi
command=$(echo "$simulate" | sed -e "s|{files}|$out/files.f|" -e "s|{top}|tb_hstore|" -e "s|{seed}|$seed|")
echo "$command +seed=$seed +cycles=$cycles" > "$out/sim.log.cmd"

status=0
timeout 300 $command +seed="$seed" +cycles="$cycles" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(tb_hstore|ERROR|PASS|FAIL)" "$out/sim.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^PASS tb_hstore" "$out/sim.log"; then
  echo "FAIL tb_hstore: simulator exit $status, log in $out/sim.log"
  grep -v -E "^(tb_hstore|ERROR|PASS|FAIL)" "$out/sim.log" | tail -5
  exit 1
fi
