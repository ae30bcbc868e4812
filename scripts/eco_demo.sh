#!/usr/bin/env bash
# ===========================================================================
# eco_demo.sh : forced hold buffer or resize through the ECO stage
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# Routed block, copy, threads, sign-off checks and the forced edit. The
# edit is a hold buffer on a register input (first argument), or with
# RESIZE set, pairs of buffer or inverter and master.
SOURCE=${SOURCE:-build}
DEMO=${DEMO:-build/eco}
THREADS=${THREADS:-3}
CHECKS=${CHECKS:-lvs,routing,drc}
RESIZE=${RESIZE:-}
PIN=${1:-'report_delay\[3\]$_DFF_P_/D'}
LOG=$DEMO/eco_demo.log

# ---------------------------------------------------------------------------
# Copy of the routed block
# ---------------------------------------------------------------------------

for file in $SOURCE/bft/droute/bft.odb $SOURCE/bft/droute/bft.def $SOURCE/bft/droute/bft.v \
            $SOURCE/bft/synth/bft.v $SOURCE/bft/platform/inputs.sha; do
  test -s "$file" || { echo "eco_demo: $file is missing" >&2; exit 1; }
done
rm -rf $DEMO/bft $DEMO/signoff
mkdir -p $DEMO/bft
cp -a $SOURCE/bft/platform $DEMO/bft/platform
cp -a $SOURCE/bft/synth $SOURCE/bft/droute $DEMO/bft/
: > $LOG

# The stamps hash file names as well as contents, so in a new build folder
# every stage would be redone from synthesis. -o keeps the copied routed
# database as it is.
KEEP="-o $DEMO/bft/droute/bft.odb"
MAKE_ARGS="BUILD_DIR=$DEMO THREADS=$THREADS"

# ---------------------------------------------------------------------------
# Stage on the block as it is
# ---------------------------------------------------------------------------

make eco $MAKE_ARGS $KEEP | tee -a $LOG
cat $DEMO/bft/eco/eco.rpt >> $LOG
grep -q "nothing misses" $DEMO/bft/eco/eco.rpt \
  || { echo "eco_demo: the routed block was repaired, so the forced run proves nothing" | tee -a $LOG >&2; exit 1; }
for extension in odb def v; do
  if cmp -s $DEMO/bft/droute/bft.$extension $DEMO/bft/eco/bft.$extension; then
    echo "eco_demo: unchanged bft.$extension" | tee -a $LOG
  else
    echo "eco_demo: the stage changed bft.$extension with nothing to repair" | tee -a $LOG >&2
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Forced edit, finish and sign-off checks
# ---------------------------------------------------------------------------

if [ -n "$RESIZE" ]; then
  FORCE="ECO_FORCE_RESIZE=$RESIZE"
  CELLS=$(printf '%s %s\n' $RESIZE | cut -d' ' -f1 | tr '\n' ' ')
  PIN="${CELLS%% *}/Y"
  EXPECT="cells added 0, resized $(echo $CELLS | wc -w),"
else
  FORCE="ECO_FORCE_HOLD_PIN=${PIN//\$/\$\$}"
  CELLS=
  EXPECT="cells added 1, resized 0,"
fi
make finish $MAKE_ARGS $KEEP "$FORCE" | tee -a $LOG
cat $DEMO/bft/eco/eco.rpt >> $LOG
grep -q "$EXPECT" $DEMO/bft/eco/eco.rpt \
  || { echo "eco_demo: the stage did not report $EXPECT" | tee -a $LOG >&2; exit 1; }
grep -q "^eco      0 routing violations" $DEMO/bft/eco/eco.rpt \
  || { echo "eco_demo: routing violations left" | tee -a $LOG >&2; exit 1; }

# Pin and the nets of the new or resized cells on the finished layout,
# timed with each corner's extraction
cat > $DEMO/endpoint.tcl <<'TCL'
source flow/stages/load.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $::env(MODE_SDCS) {
  define_scene ss_$mode -mode $mode -liberty $::env(SS_LIB_FILES)
  define_scene ff_$mode -mode $mode -liberty $::env(FF_LIB_FILES)
}
set_mode [lindex $::env(MODE_SDCS) 0]
foreach scene [sta::scenes] {
  set corner [string toupper [lindex [split [$scene name] _] 0]]
  read_spef -corner [$scene name] [file join $::env(FINAL_DIR) bft_$corner.spef]
}
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
}
set_mode [lindex $::env(MODE_SDCS) 0]

set pin [get_pins $::env(DEMO_PIN)]
puts [format "endpoint %s setup slack %.1f ps, hold slack %.1f ps on the finished layout" $::env(DEMO_PIN) \
        [get_property $pin slack_max] [get_property $pin slack_min]]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match eco_hold* [$inst getName]] && [$inst getName] ni $::env(DEMO_CELLS)} continue
  puts [format "cell %s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach other [$net getITerms] {
      lappend pins [[$other getInst] getName]/[[$other getMTerm] getName]
    }
    puts [format "pin %s/%s net %s wired %s pins %s" [$inst getName] [[$iterm getMTerm] getName] \
            [$net getName] [expr {[$net getWire] ne "NULL"}] [join $pins " "]]
  }
}
TCL
make -s $MAKE_ARGS --eval 'demo-env:
	@env' demo-env | grep -E '^(TECH_LEF|SC_LEF|ADDITIONAL_LEFS|SS_LIB_FILES|FF_LIB_FILES|MODE_SDCS|THREADS|OPENROAD_EXE)=' \
  | sed 's/^/export /; s/=\(.*\)$/="\1"/' > $DEMO/endpoint.env
( source $DEMO/endpoint.env
  env STAGE_INPUT=$DEMO/bft/final/bft.odb FINAL_DIR=$DEMO/bft/final DEMO_PIN="$PIN" DEMO_CELLS="$CELLS" \
      LIB_FILES="$SS_LIB_FILES $FF_LIB_FILES" \
      $OPENROAD_EXE -exit $DEMO/endpoint.tcl > $DEMO/endpoint.log 2>&1 ) \
  || { tail -20 $DEMO/endpoint.log >&2; exit 1; }
grep -E "^(endpoint|cell|pin) " $DEMO/endpoint.log | tee -a $LOG

sed -e "s|build/bft/synth/bft.v|$DEMO/bft/synth/bft.v|" \
    -e "s|build/bft/final/|$DEMO/bft/final/|" \
    -e "s|^# bft.toml : .*|# bft_eco.toml : sign-off of the ECO demonstration copy|" \
    signoff/bft.toml > $DEMO/bft_eco.toml
grep -q "$DEMO/bft/final/bft.def" $DEMO/bft_eco.toml || { echo "eco_demo: configuration not rewritten" >&2; exit 1; }
signoff run $DEMO/bft_eco.toml --only $CHECKS -j $THREADS --out $DEMO/signoff 2>&1 | tee -a $LOG
if grep -E "^(FAIL|ERROR) " $LOG; then
  echo "eco_demo: a sign-off check failed" >&2
  exit 1
fi
