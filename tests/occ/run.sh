#!/bin/sh
# Capture pulses of both clock controllers at the top level
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/tb/occ}
mkdir -p "$out"

# list the package first, then the RTL, the kit models and the testbench
list=$out/files.f
{
  echo "$rtl/puffbird_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/puffbird_pkg.sv$'
  ls tb/models/*.sv tb/models/*.v
  echo tests/occ/occ_tb.sv
} > "$list"

# run in four states, showing the checks and the table as they come
echo "OCC simulation in four states, RTL from $rtl"
{ tools/four_state_sim.sh "$list" "$out" occ_top_tb; echo $? > "$out/rc"; } 2>&1 | tee "$out/sim.log" |
  grep --line-buffered -v -E '^(OCC PASS|OCC FAIL)$|warning:|Time:'

# count the testbench's verdicts, and a run that did not finish as one more failure
passed=$(grep -c '^check .*: pass$' "$out/sim.log")
failed=$(grep -c '^check .*: FAIL$' "$out/sim.log")
if [ "$(cat "$out/rc")" -ne 0 ] && [ "$failed" -eq 0 ] || ! grep -q 'OCC PASS\|OCC FAIL' "$out/sim.log"; then
  echo "the simulation did not finish (exit $(cat "$out/rc")), see $out/sim.log"
  grep -m 5 -i 'error' "$out/sim.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
