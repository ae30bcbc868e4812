#!/usr/bin/env bash
# ===========================================================================
# check_flow_generic.sh : the generic flow names nothing of one block
# ===========================================================================

set -u -o pipefail

usage() {
  echo "usage: $0 --flow DIR --design NAME --interface DOC --top RTL [--rtl 'FILES'] [--names 'NAMES']" >&2
  exit 2
}

flow=""
design=""
interface=""
top=""
rtl=""
extra=""
while [ $# -gt 0 ]; do
  case $1 in
    --flow)      flow=$2; shift 2 ;;
    --design)    design=$2; shift 2 ;;
    --interface) interface=$2; shift 2 ;;
    --top)       top=$2; shift 2 ;;
    --rtl)       rtl=$2; shift 2 ;;
    --names)     extra=$2; shift 2 ;;
    *)           usage ;;
  esac
done

fail() {
  echo "flow_generic: FAIL $*"
  exit 1
}

[ -n "$flow" ] && [ -n "$design" ] && [ -n "$interface" ] && [ -n "$top" ] || usage
[ -d "$flow" ] || fail "no folder $flow"
for file in "$interface" "$top" $rtl; do
  [ -f "$file" ] || fail "no file $file"
done
[ -n "$rtl" ] || rtl=$(dirname "$top")/*.sv

# ---------------------------------------------------------------------------
# Names of the block
# ---------------------------------------------------------------------------

# Ports from the interface table, with rx1_* standing for every rx1_ name
ports=$(grep -oE '^``[A-Za-z0-9_*]+``[[:space:]]+(in|out|inout)[[:space:]]' "$interface" \
          | sed -E 's/^``([^`]+)``.*/\1/' | sort -u)
[ -n "$ports" ] || fail "no port table in $interface"

# Modules of the RTL, and the instance names that follow a module or its
# parameter list
modules=$(grep -ohE '^[[:space:]]*module[[:space:]]+[A-Za-z_][A-Za-z0-9_]*' $rtl | awk '{print $2}' | sort -u)
[ -n "$modules" ] || fail "no module in $rtl"
kinds=$(printf '%s\n' $modules $extra | sort -u | paste -sd '|')
instances=$(cat $rtl | grep -ozP "(?<![A-Za-z0-9_])(?:$kinds)(?![A-Za-z0-9_])\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\K[A-Za-z_][A-Za-z0-9_]*(?=\s*(?:\[[^\]]*\]\s*)?\()" \
              | tr '\0' '\n' | sort -u)
[ -n "$instances" ] || fail "no instance found in $rtl"

names=$(printf '%s\n' $ports $modules $instances $extra | grep -vx "$design" | sort -u)
count=$(printf '%s\n' $names | wc -l)
echo "flow_generic: $count names of $design from $interface, the RTL and the block settings"

# The design name also counts inside a longer name (bft_func.sdc, block/bft/).
word=$(printf '%s\n' $names | sed 's/\*/[A-Za-z0-9_]*/g' | paste -sd '|')
pattern="(?<![A-Za-z0-9_])(?:$word)(?![A-Za-z0-9_])|(?<![A-Za-z0-9])$design(?![A-Za-z0-9])"

# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------

files=$(find "$flow" -type f | sort)
[ -n "$files" ] || fail "no files under $flow"

hits=$(grep -nHP -- "$pattern" $files)
status=$?
[ $status -le 1 ] || fail "grep stopped with status $status"

if [ -z "$hits" ]; then
  echo "flow_generic: PASS $(printf '%s\n' $files | wc -l) files under $flow name nothing of $design"
  exit 0
fi

printf '%s\n' "$hits"
echo "flow_generic: names found, by count"
printf '%s\n' "$hits" | cut -d: -f3- | grep -oP -- "$pattern" | sort | uniq -c | sort -rn
fail "$(printf '%s\n' "$hits" | wc -l) lines under $flow name $design or its units, ports or macros"
