#!/bin/sh
# Reset simulation on a copy of the RTL with one reset removed
set -u
cd "$(dirname "$0")/../.."

out=build/tb/reset_missing
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# drop the reset of the egress port's idle flop, which drives out_valid
sed -i '/if (!rst_n) begin/,/end else begin/{/out_port_idle_q *<= 1.b1;/d}' "$out/rtl/egress.sv"
if cmp -s rtl/egress.sv "$out/rtl/egress.sv"; then
  echo "the patch did not apply to rtl/egress.sv"
  exit 1
fi
diff rtl/egress.sv "$out/rtl/egress.sv"

# expect the check to fail on this copy
if RTL_DIR="$out/rtl" OUT_DIR="$out" tests/reset/run.sh; then
  echo "the reset check passed on RTL with a missing reset"
  exit 1
fi
echo "the reset check failed on the missing reset, as it must"
