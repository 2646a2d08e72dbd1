#!/bin/sh
# OCC fault: the segment controller's clock gate always enabled in the routed netlist

# Usage: tests/faults/occ_gate_enable.sh NETLIST.v
set -eu
cd "$(dirname "$0")/../.."

netlist=$1
work=build/faults
mkdir -p "$work"
[ -f "$netlist" ] || { echo "fault occ_gate_enable: no netlist $netlist"; exit 1; }

# tie the gate's enable high, as tests/occ_gate/gate_test_enable.sh does
python3 - "$netlist" "$work/occ_gate_enable.v" <<'PATCH'
import re
import sys

text = open(sys.argv[1]).read()
gate = re.compile(r"(ICG\w+\s+\\u_occ_seg\.u_gate\.\S+\s*\([^;]*?\.ENA\()([^)]*)(\))", re.S)
patched, count = gate.subn(r"\g<1>1'b1\g<3>", text)
if count != 1:
    sys.exit(f"found {count} segment controller clock gates, expected 1")
open(sys.argv[2], "w").write(patched)
PATCH
echo "fault occ_gate_enable: segment clock gate enable tied high"

# The patched netlist replaces the routed one, so run this only in sign-off's copy of the project and its build
mv "$work/occ_gate_enable.v" "$netlist"
