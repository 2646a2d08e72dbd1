#!/bin/bash
# Core-side unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${OUT_DIR:-$root/build/core/unit}
rtl=${RTL_DIR:-$root/rtl}
models=$root/tb/models
here=$root/tests/unit/core
passed=0
failed=0
missed=0

# Tests that the frozen RTL fails, each with its reason and the failure it
# gives. They still run, and report MISS instead of FAIL while they fail in
# that way.
declare -A listed=(
)
declare -A listed_failure=(
)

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
fifo_files=("$rtl/sync.sv" "$rtl/clock_gate.sv" "$rtl/regfile_64x64.sv" "$rtl/record_fifo.sv")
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

# Build a testbench into obj_<folder>; the simulation runs on one thread
build_bench() {
  local name=$1
  local folder=$2
  shift 2
  echo "build $folder"
  verilator --binary --timing -j "${BUILD_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
    -o "$name" --Mdir "$build/obj_$folder" "$@" > "$build/build_$folder.log" 2>&1
}

run_bench() {
  local label=$1
  local binary=$2
  shift 2
  local reason=${listed[$label]:-}
  echo "run $label"
  if timeout 300 "$binary" "$@" > "$build/run_${label// /_}.log" 2>&1 &&
     grep -q '^PASS$' "$build/run_${label// /_}.log"; then
    [ -n "$reason" ] && echo "$label passes now; take it off the listed misses"
    result "$label" pass
  elif [ -n "$reason" ] && grep -q "${listed_failure[$label]}" "$build/run_${label// /_}.log"; then
    grep 'FAIL' "$build/run_${label// /_}.log" | head -5
    missed=$((missed + 1))
    echo "MISS $label: $reason"
  else
    grep 'FAIL' "$build/run_${label// /_}.log" | head -5
    result "$label" fail
  fi
}

if build_bench occ_tb occ_tb "$models/asap7_cells.v" "${occ_files[@]}" "$here/occ_tb.sv"; then
  run_bench "occ" "$build/obj_occ_tb/occ_tb"
else
  result "build occ_tb" fail
fi

if build_bench fifo_tb fifo_tb "$models/asap7_cells.v" "$models/fakeregfile_64x64.sv" "${fifo_files[@]}" \
     "$here/fifo_tb.sv"; then
  for seed in 1 2 3; do
    run_bench "fifo seed $seed" "$build/obj_fifo_tb/fifo_tb" "+verilator+seed+$seed"
  done
else
  result "build fifo_tb" fail
fi

if build_bench core_tb core_tb "$models/asap7_cells.v" "$models/fakeram_256x128.sv" "${core_files[@]}" \
     "$here/core_tb.sv"; then
  for test in ${TESTS:-pairing same_set overflow stall aging aging_ways aging_second aging_touch aging_race aging_cancel aging_first aging_grant time_wrap counters overflow_count egress table_clear}; do
    run_bench "core $test" "$build/obj_core_tb/core_tb" "+test=$test"
  done
else
  result "build core_tb" fail
fi

# The same bench with every register and memory word starting at a random
# value, so that a register which the reset and the table clear leave alone
# shows in the records. Each seed gives another start state.
if build_bench core_tb core_tb_random --x-initial unique "$models/asap7_cells.v" "$models/fakeram_256x128.sv" \
     "${core_files[@]}" "$here/core_tb.sv"; then
  for seed in ${START_SEEDS:-1 2 3}; do
    run_bench "core start_state seed $seed" "$build/obj_core_tb_random/core_tb" "+test=start_state" \
      "+verilator+rand+reset+2" "+verilator+seed+$seed"
  done
else
  result "build core_tb_random" fail
fi

if [ "${SELF_CHECK:-1}" != 1 ]; then
  echo "self-checks skipped (SELF_CHECK=${SELF_CHECK})"
  echo "$passed passed, $failed failed, $missed missed"
  [ "$failed" -eq 0 ]
  exit
fi

# The TIMEOUT check must refuse the old limit once the record after a limit
# write has come out. aging_first hands it a TIMEOUT of a way aged between
# the two limits right after the answer to the read behind the write. This
# runs the good build, before the checks below rebuild it from broken RTL.
echo "self-check: old limit after the write's window"
log=$build/inject_aging_first.log
if [ -x "$build/obj_core_tb/core_tb" ] &&
   { timeout 300 "$build/obj_core_tb/core_tb" +test=aging_first +inject_timeout > "$log" 2>&1
     grep -q '^FAIL$' "$log"; } &&
   grep -q 'injected a TIMEOUT' "$log" && grep -q '^FAIL: TIMEOUT of an entry aged' "$log"; then
  result "self-check: old limit after the write's window is caught" pass
else
  result "self-check: old limit after the write's window is caught" fail
fi

# Each self-check breaks one line of a copy of the RTL and runs one test,
# which must fail
mutant() {
  local label=$1
  local file=$2
  local expression=$3
  local test=$4
  local slug=${label// /_}
  local copy="$build/broken/$slug"
  echo "self-check: $label"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    result "self-check: $label (the line to break was not found)" fail
  elif build_bench core_tb core_tb "$models/asap7_cells.v" "$models/fakeram_256x128.sv" \
         "${core_files[@]/#$rtl/$copy}" "$here/core_tb.sv" &&
       { timeout 300 "$build/obj_core_tb/core_tb" "+test=$test" > "$copy/run.log" 2>&1
         grep -q '^FAIL$' "$copy/run.log"; }; then
    result "self-check: $label is caught" pass
  else
    result "self-check: $label is caught" fail
  fi
}

# The pairing checks must catch a decide stage that ignores any of the
# four updates that the banks have not applied
mutant "forwarding removed" pairing.sv \
  's/forward\[slot\]\[way\] *= c_same_q\[slot\] \&\&/forward[slot][way] = 1'"'"'b0 \&\&/' same_set
mutant "older forwarding removed" pairing.sv \
  's/forward_older\[slot\]\[way\] = c_same_older_q\[slot\] \&\&/forward_older[slot][way] = 1'"'"'b0 \&\&/' \
  same_set
mutant "oldest forwarding removed" pairing.sv \
  's/forward_oldest\[slot\]\[way\] = c_same_oldest_q\[slot\] \&\&/forward_oldest[slot][way] = 1'"'"'b0 \&\&/' \
  same_set
mutant "eldest forwarding removed" pairing.sv \
  's/forward_eldest\[slot\]\[way\] = c_same_eldest_q\[slot\] \&\&/forward_eldest[slot][way] = 1'"'"'b0 \&\&/' \
  same_set

# and a bank that ignores its write buffer
mutant "buffer ignored" pairing_bank.sv \
  's/{GROUPS{buffer_valid_q \&\& buffer_way_q == 1'"'"'(way) \&\& buffer_set_q == read_set_q}}/{GROUPS{1'"'"'b0}}/' \
  stall

# The counter check must catch an upper half that never counts
mutant "counter carry lost" config_core.sv \
  's/low_full_q     <= count_q\[15:0\] == 16'"'"'hFFFE;/low_full_q     <= 1'"'"'b0;/' counters

# The aging checks must catch a retire of a way that an update changed
# just before the probe, between the probe and the retire step, or just
# before the retire step
mutant "probe touch ignored" aging.sv \
  's/f_dirty_q    <= e_touched_q | watch_e;/f_dirty_q    <= watch_e;/' aging_race
mutant "watch ignored" aging.sv \
  's/ \&\& !pending_dirty_q\[retire_pick\] \&\&/ \&\&/' aging_race
mutant "retire touch ignored" pairing.sv \
  's/retire_allowed \&\& !forward\[aging_slot\]\[c_pick_q\] \&\&/retire_allowed \&\&/' aging_race

# and a fill that misses an update decided in its own cycle, or a limit
# write that rewinds the sweep under a retire step already issued
mutant "fill watch inverted" aging.sv \
  's/watch_valid_q \&\& watch_position_q == f_position_q/watch_valid_q \&\& watch_position_q != f_position_q/' \
  aging_race
mutant "issued retire rewound" aging.sv \
  's/(suppress \&\& !pending_issued_q \&\& /(suppress \&\& /' aging_cancel

# The overflow counter check must catch an upper half that cannot reach 4
mutant "overflow counter bit 18 stuck" config_core.sv \
  's/count_q\[31:16\] <= count_q\[31:16\] + 16'"'"'(low_full_q);/count_q[31:16] <= (count_q[31:16] + 16'"'"'(low_full_q)) \& (index == 3 ? 16'"'"'hFFFB : 16'"'"'hFFFF);/' \
  overflow_count

echo "$passed passed, $failed failed, $missed missed"
[ "$failed" -eq 0 ]
