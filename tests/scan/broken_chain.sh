#!/bin/sh
# Scan shift on a netlist copy with one chain cut
set -u
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/flow/4_place.v}
out=build/tb/scan_broken
rm -rf "$out"
mkdir -p "$out"

# tie the scan input of the netlist's 5000th scan flop low
awk '
  /^ *SDFHx[0-9]*_ASAP7/ { count++; name = $2 }
  count == 5000 && !done && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    print "cut at the scan input of " name > "/dev/stderr"
  }
  { print }
' "$netlist" > "$out/netlist.v"
if cmp -s "$netlist" "$out/netlist.v"; then
  echo "the cut did not apply to $netlist"
  exit 1
fi
diff "$netlist" "$out/netlist.v"

# expect the check to fail on this copy
if SCAN_NETLIST="$out/netlist.v" OUT_DIR="$out/run" tests/scan/run.sh; then
  echo "the scan check passed on a netlist with a cut chain"
  exit 1
fi
echo "the scan check failed on the cut chain, as it must"
