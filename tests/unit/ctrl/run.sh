#!/bin/sh
# ============================================================================
# run.sh : build and run the control bench in Verilator
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/ctrl/bench}
seed=${1:-1}
mkdir -p "$work"

# The kit models its clock gate with the _R suffix only, so a renamed copy
# stands in for the _L cell that the wrapper instantiates.
sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_cells.v"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --timescale 1ps/1ps \
  --top-module tb_ctrl -Mdir "$work/obj" -o tb_ctrl \
  "$root/tests/unit/ctrl/bench_pkg.sv" \
  "$root/tests/unit/ctrl/standins.sv" \
  "$root/tb/macros/fakeram_256x64.sv" \
  "$root/tests/unit/ctrl/tb_ctrl.sv" \
  "$rtl/bft.sv" \
  "$rtl/bft_ctrl.sv" \
  "$rtl/bft_regs.sv" \
  "$rtl/bft_result.sv" \
  "$rtl/bft_sort.sv" \
  "$rtl/bft_hstore.sv" \
  "$rtl/bft_vstore.sv" \
  "$rtl/bft_ram_256x64.sv" \
  "$rtl/bft_ram_128x64.sv" \
  "$rtl/bft_clock_gate.sv" \
  "$rtl/bft_reset_sync.sv" \
  "$rtl/bft_sync.sv" \
  "$root/tb/macros/fakeram7_128x64.sv" \
  "$work/seq_cells.v" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/tb_ctrl" +verilator+rand+reset+2 +verilator+seed+"$seed"

# The register handshake again, with the core clock at a quarter of the
# register clock.
"$work/obj/tb_ctrl" +verilator+rand+reset+2 +verilator+seed+"$seed" +core_half=10000
