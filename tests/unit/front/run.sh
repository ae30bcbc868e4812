#!/bin/sh
# ===========================================================================
# run.sh : build and run the front-end unit benches
# ===========================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${FRONT_BUILD:-$repo/build/front}
seed=${SEED:-1}
taps_list=${TAPS_LIST:-"2 3 4 5 6 7 8"}

rtl="$repo/rtl/bft_sync.sv $repo/rtl/bft_clock_gate.sv $repo/rtl/bft_regfile_64x64.sv
     $repo/rtl/bft_fifo.sv $repo/rtl/bft_corr_lane.sv $repo/rtl/bft_corr_chain.sv
     $repo/rtl/bft_corr.sv $repo/rtl/bft_tapsel.sv
     $repo/tb/macros/fakeregfile_64x64.sv $here/ICGx2_ASAP7_75t_L.sv"

mkdir -p "$out"

# builds, four at a time
build() {
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$1" -GTAPS="$2" --Mdir "$out/obj_$1_$2" -o "$1" \
    $rtl "$here/$1.sv" > "$out/build_$1_$2.log" 2>&1 || { echo "build of $1 at TAPS $2 failed"; exit 1; }
}

pids=""
running=0
for job in "tb_front 4" $(for taps in $taps_list; do echo "tb_skew:$taps"; done); do
  set -- $(echo "$job" | tr ':' ' ')
  build "$1" "$2" &
  pids="$pids $!"
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    for pid in $pids; do wait "$pid" || exit 1; done
    pids=""
    running=0
  fi
done
for pid in $pids; do wait "$pid" || exit 1; done

# FIFO bench at the planned tap count
python3 "$here/gen_vectors.py" "$out/vectors_4" --taps 4 --seed "$seed"
"$out/obj_tb_front_4/tb_front" +vectors="$out/vectors_4/fields.txt" +seed="$seed"

# direct bench at every tap count
for taps in $taps_list; do
  python3 "$here/gen_vectors.py" "$out/vectors_$taps" --taps "$taps" --seed "$seed" > /dev/null
  "$out/obj_tb_skew_$taps/tb_skew" +vectors="$out/vectors_$taps/skew.txt"
done
