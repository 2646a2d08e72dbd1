#!/bin/bash
# Core-side unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/core/unit
rtl=$root/rtl
models=$root/tb/models
here=$root/tests/unit/core
passed=0
failed=0

mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

core_files=(
  "$rtl/puffbird_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x128.sv" "$rtl/pairing_bank.sv"
  "$rtl/pairing.sv" "$rtl/aging.sv" "$rtl/config_core.sv" "$rtl/egress.sv" "$rtl/core.sv"
)
fifo_files=("$rtl/sync.sv" "$rtl/regfile_64x64.sv" "$rtl/record_fifo.sv")
occ_files=("$rtl/sync.sv" "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/occ.sv")

# Lint each unit with every warning on
lint() {
  local top=$1
  shift
  echo "lint $top"
  if verilator --lint-only -Wall "$here/lint.vlt" "$models/asap7_cells.v" "$models"/*.sv \
       "$@" --top-module "$top" > "$build/lint_$top.log" 2>&1; then
    result "lint $top" pass
  else
    grep '%' "$build/lint_$top.log" | head -5
    result "lint $top" fail
  fi
}

lint core "${core_files[@]}"
lint record_fifo "${fifo_files[@]}"
lint occ "${occ_files[@]}"
lint reset_sync "$rtl/sync.sv" "$rtl/reset_sync.sv"

# Build a testbench; the simulation runs on one thread
build_bench() {
  local name=$1
  shift
  echo "build $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
    -o "$name" --Mdir "$build/obj_$name" "$@" > "$build/build_$name.log" 2>&1
}

run_bench() {
  local label=$1
  local binary=$2
  shift 2
  echo "run $label"
  if timeout 300 "$binary" "$@" > "$build/run_${label// /_}.log" 2>&1 &&
     grep -q '^PASS$' "$build/run_${label// /_}.log"; then
    result "$label" pass
  else
    grep 'FAIL' "$build/run_${label// /_}.log" | head -5
    result "$label" fail
  fi
}

if build_bench occ_tb "$models/asap7_cells.v" "${occ_files[@]}" "$here/occ_tb.sv"; then
  run_bench "occ" "$build/obj_occ_tb/occ_tb"
else
  result "build occ_tb" fail
fi

if build_bench fifo_tb "$models/asap7_cells.v" "$models/fakeregfile_64x64.sv" "${fifo_files[@]}" \
     "$here/fifo_tb.sv"; then
  for seed in 1 2 3; do
    run_bench "fifo seed $seed" "$build/obj_fifo_tb/fifo_tb" "+verilator+seed+$seed"
  done
else
  result "build fifo_tb" fail
fi

if build_bench core_tb "$models/asap7_cells.v" "$models/fakeram_256x128.sv" "${core_files[@]}" \
     "$here/core_tb.sv"; then
  for test in pairing same_set overflow stall aging aging_ways aging_touch time_wrap egress; do
    run_bench "core $test" "$build/obj_core_tb/core_tb" "+test=$test"
  done
else
  result "build core_tb" fail
fi

# The pairing checks must catch a decide stage that ignores the update of
# the cycle before
echo "self-check: pairing without forwarding"
mkdir -p "$build/broken"
sed 's/forward\[slot\]\[way\] = c_same_q\[slot\] &&/forward[slot][way] = 1'"'"'b0 \&\&/' \
  "$rtl/pairing.sv" > "$build/broken/pairing.sv"
if cmp -s "$rtl/pairing.sv" "$build/broken/pairing.sv"; then
  result "self-check: forwarding removed" fail
elif build_bench core_tb "$models/asap7_cells.v" "$models/fakeram_256x128.sv" "$rtl/puffbird_pkg.sv" \
       "$rtl/clock_gate.sv" "$rtl/sram_256x128.sv" "$rtl/pairing_bank.sv" "$build/broken/pairing.sv" \
       "$rtl/aging.sv" "$rtl/config_core.sv" "$rtl/egress.sv" "$rtl/core.sv" "$here/core_tb.sv" &&
     timeout 300 "$build/obj_core_tb/core_tb" +test=same_set > "$build/run_broken.log" 2>&1 &&
     grep -q '^FAIL$' "$build/run_broken.log"; then
  result "self-check: forwarding removed is caught" pass
else
  result "self-check: forwarding removed is caught" fail
fi

# The aging checks must catch a step that retires from a set that the
# capsule just before it changed
echo "self-check: aging without the touched set"
sed 's/assign touched    = forward\[aging_slot\] != 2'"'"'b00;/assign touched    = 1'"'"'b0;/' \
  "$rtl/pairing.sv" > "$build/broken/pairing.sv"
if cmp -s "$rtl/pairing.sv" "$build/broken/pairing.sv"; then
  result "self-check: touched set removed" fail
elif build_bench core_tb "$models/asap7_cells.v" "$models/fakeram_256x128.sv" "$rtl/puffbird_pkg.sv" \
       "$rtl/clock_gate.sv" "$rtl/sram_256x128.sv" "$rtl/pairing_bank.sv" "$build/broken/pairing.sv" \
       "$rtl/aging.sv" "$rtl/config_core.sv" "$rtl/egress.sv" "$rtl/core.sv" "$here/core_tb.sv" &&
     timeout 300 "$build/obj_core_tb/core_tb" +test=aging_touch > "$build/run_broken_touch.log" 2>&1 &&
     grep -q '^FAIL$' "$build/run_broken_touch.log"; then
  result "self-check: touched set removed is caught" pass
else
  result "self-check: touched set removed is caught" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
