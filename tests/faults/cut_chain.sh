#!/bin/sh
# Scan fault: one chain cut in the placed netlist

# Usage: tests/faults/cut_chain.sh
set -eu
cd "$(dirname "$0")/../.."

netlist=build/flow/4_place.v
work=build/faults
mkdir -p "$work"
[ -f "$netlist" ] || { echo "fault cut_chain: no netlist $netlist"; exit 1; }

# tie the scan input of the 5000th scan flop low, as tests/scan/broken_chain.sh does
awk '
  /^ *SDFHx[0-9]*_ASAP7/ { count++; name = $2 }
  count == 5000 && !done && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    print "fault cut_chain: scan input of " name " tied low" > "/dev/stderr"
  }
  { print }
' "$netlist" > "$work/4_place.v"
if cmp -s "$netlist" "$work/4_place.v"; then
  echo "fault cut_chain: the cut did not apply to $netlist"
  exit 1
fi

# The cut netlist replaces the placed one, so run this only in sign-off's copy of the project and its build
mv "$work/4_place.v" "$netlist"
