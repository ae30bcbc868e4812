#!/bin/sh
# ===========================================================================
# front_fifo_proof.sh : FIFO mutant '~rd_rst' stuck at 1 in read
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK_DIR:-$root/build/formal}/front_fifo
rtl=${RTL_DIR:-$root/rtl}
rm -rf "$work"
mkdir -p "$work/mutant" "$work/broken"

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

cp "$here/front_fifo.sby" "$here/front_fifo_miter.sv" "$here/front_regfile.sv" "$work/"
cp "$rtl/bft_sync.sv" "$rtl/bft_fifo.sv" "$work/"
cp "$root/tb/macros/fakeregfile_64x64.sv" "$work/"

# Each copy replaces the exact frozen line, so a changed RTL stops the run.
frozen="  assign read        = ~empty & ~rd_rst;"
if [ "$(grep -cxF "$frozen" "$work/bft_fifo.sv")" != 1 ]; then
  echo "front_fifo_proof: the read enable line is not in $rtl/bft_fifo.sv"
  exit 1
fi
copy() {
  sed -e "s/^module bft_fifo (/module bft_fifo_mutant (/" \
      -e "s/^  assign read        = ~empty & ~rd_rst;\$/$1/" "$work/bft_fifo.sv" > "$2"
}
copy "  assign read        = ~empty \& 1'b1;" "$work/mutant/bft_fifo_mutant.sv"
# A read enable that ignores empty changes the outputs, so this task must fail
copy "  assign read        = ~rd_rst;" "$work/broken/bft_fifo_mutant.sv"

# ---------------------------------------------------------------------------
# Reader of the data
# ---------------------------------------------------------------------------

status=0
python3 "$here/front_fifo_reader.py" --rtl "$rtl" || status=1
if python3 "$here/front_fifo_reader.py" --rtl "$rtl" --damage > "$work/reader_damage.log" 2>&1; then
  echo "reader: a damaged copy passed, so the check reads nothing"
  status=1
else
  echo "reader: a damaged copy fails as it must"
fi

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

for task in mutant broken; do
  (cd "$work" && sby -f front_fifo.sby "$task") > "$work/$task.log" 2>&1
  code=$?
  grep -hE "summary: (Elapsed clock|engine_0 .*returned)|DONE \(" "$work/$task.log" | sed "s/^/$task: /"
  case $task in
    mutant)
      if [ $code -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
        echo "mutant: proved, outputs equal and data equal with its valid"
      else
        echo "mutant: NOT PROVED (exit $code), see $work/$task.log"
        status=1
      fi ;;
    broken)
      if grep -q "DONE (FAIL" "$work/$task.log"; then
        echo "broken: fails as it must"
      else
        echo "broken: did not fail (exit $code), so the miter checks nothing, see $work/$task.log"
        status=1
      fi ;;
  esac
done

if [ $status -ne 0 ]; then
  echo "front_fifo_proof: FAIL"
  exit 1
fi
echo "front_fifo_proof: PASS"
