#!/bin/sh
# ============================================================================
# run.sh : build and run the SVD unit bench
# ============================================================================
# Usage: tests/unit/svd/run.sh [--corrupt]   (SVD_UNIT_OUT sets the build folder)

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${SVD_UNIT_OUT:-$root/build/svd/unit}"
mkdir -p "$out"

python3 "$root/model/svd.py" tables "$root/rtl" --check
python3 "$root/tests/unit/svd/make_cases.py" "$out" "$@"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_svd -Mdir "$out/obj" -o tb_svd \
  "$root/tests/unit/svd/tb_svd.sv" \
  "$root/tests/unit/svd/clock_gate_cell.sv" \
  "$root/rtl/bft_clock_gate.sv" \
  "$root/rtl/bft_svd.sv" "$root"/rtl/bft_svd_*.sv "$root/rtl/bft_cap.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_svd" +cases="$out" | tee "$out/sim.log"
grep -q "^PASS tb_svd" "$out/sim.log"
