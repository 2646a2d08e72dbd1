#!/bin/sh
# OCC simulation on a copy whose clock gate takes scan_en on its test enable
set -u
cd "$(dirname "$0")/../.."

out=build/tb/occ_test_enable
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# tie the gate's test enable to scan_en instead of low
sed -i 's/\.test_enable (1.b0)/.test_enable (scan_en)/' "$out/rtl/occ.sv"
if cmp -s rtl/occ.sv "$out/rtl/occ.sv"; then
  echo "the patch did not apply to rtl/occ.sv"
  exit 1
fi
diff rtl/occ.sv "$out/rtl/occ.sv"

# expect the check to fail on this copy
if RTL_DIR="$out/rtl" OUT_DIR="$out" tests/occ/run.sh; then
  echo "the OCC check passed with scan_en on the gate's test enable"
  exit 1
fi
echo "the OCC check failed with scan_en on the gate's test enable, as it must"
