#!/bin/sh
# Pairing loss curve from the reference model
set -e
cd "$(dirname "$0")/../.."
out=build/tb/model
mkdir -p $out
echo "building the loss curve program"
verilator --binary -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module loss_curve -Mdir $out -o loss_curve \
  tb/puffbird_model.sv tests/model/loss_curve.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
$out/loss_curve | grep -v '^- '
