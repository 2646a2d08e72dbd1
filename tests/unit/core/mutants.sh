#!/bin/bash
# Mutants of the load enables and record fields
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${OUT_DIR:-$root/build/core/mutants}
rtl=$root/rtl
models=$root/tb/models
here=$root/tests/unit/core
jobs=${BUILD_JOBS:-3}
cases=${TESTS:-"pairing same_set overflow stall aging aging_ways aging_second aging_touch aging_race aging_cancel aging_first aging_grant time_wrap counters overflow_count egress table_clear"}
seeds=${START_SEEDS:-"1 2 3"}
passed=0
failed=0

# One mutant a line: label, file, sed expression, and the unit case that
# must fail with the RTL's assertions off, or "equivalent" where no case
# may fail then. An equivalent mutant can still fail an assertion that
# names its enable (next_set_loaded, for the bank copies).
mutants=(
  "clear set never loads@pairing_bank.sv@s/assign clear_set_load = clear_next;/assign clear_set_load = 1'b0;/@table_clear"
  "key load without clear@pairing_bank.sv@s/assign key_load = entry_q || key_held_q || clear_q;/assign key_load = entry_q || key_held_q;/@start_state"
  "key load without hold@pairing_bank.sv@s/assign key_load = entry_q || key_held_q || clear_q;/assign key_load = entry_q || clear_q;/@aging"
  "key load without retire@pairing_bank.sv@s/assign key_load = entry_q || key_held_q || clear_q;/assign key_load = key_held_q || clear_q;/@aging"
  "key never loads@pairing_bank.sv@s/assign key_load = entry_q || key_held_q || clear_q;/assign key_load = 1'b0;/@aging"
  "probe copies never load@pairing_bank.sv@s/assign probe_load = read_en;/assign probe_load = 1'b0;/@pairing"
  "lanes never load@pairing_bank.sv@s/assign lane_load = read_q;/assign lane_load = 1'b0;/@pairing"
  "compare stage never loads@aging.sv@s/assign compare_load = probe_valid;/assign compare_load = 1'b0;/@aging"
  "act stage never loads@aging.sv@s/assign act_load = e_valid_q;/assign act_load = 1'b0;/@aging"
  "read stage copies never load@pairing.sv@s/assign read_stage_load   = !i_aging_q;/assign read_stage_load   = 1'b0;/@pairing"
  "decide stage copies never load@pairing.sv@s/assign decide_stage_load = !r_aging_q;/assign decide_stage_load = 1'b0;/@pairing"
  "update key never loads@pairing.sv@s/assign key_update_load   = !c_aging_q;/assign key_update_load   = 1'b0;/@pairing"
  "probe time never loads@pairing.sv@s/assign issue_record  = !i_aging_q;/assign issue_record  = 1'b0;/@pairing"
  "update never loads@pairing.sv@s/assign update_load = c_valid_q \&\& (/assign update_load = 1'b0 \&\& (/@pairing"
  "update load without valid@pairing.sv@s/assign update_load = c_valid_q \&\& (/assign update_load = (/@equivalent"
  "update load without retire@pairing.sv@s/(c_aging_q ? c_retire_q : c_type == RECORD_CMD/(c_aging_q ? 1'b0 : c_type == RECORD_CMD/@aging"
  "update load without command@pairing.sv@s/: c_type == RECORD_CMD || c_type == RECORD_RESP);/: c_type == RECORD_RESP);/@pairing"
  "update load without response@pairing.sv@s/: c_type == RECORD_CMD || c_type == RECORD_RESP);/: c_type == RECORD_CMD);/@pairing"
  "bank copy A never loads@pairing.sv@s/assign bank_a_load = update_here_q\[3:0\] != '0;/assign bank_a_load = 1'b0;/@pairing"
  "bank copy B never loads@pairing.sv@s/assign bank_b_load = update_here_q\[7:4\] != '0;/assign bank_b_load = 1'b0;/@pairing"
  "bank copy A without bank 3@pairing.sv@s/assign bank_a_load = update_here_q\[3:0\] != '0;/assign bank_a_load = update_here_q[2:0] != '0;/@pairing"
  "bank copy B without bank 7@pairing.sv@s/assign bank_b_load = update_here_q\[7:4\] != '0;/assign bank_b_load = update_here_q[6:4] != '0;/@pairing"
  "older copy never loads@pairing.sv@s/assign older_load  = update_valid_q;/assign older_load  = 1'b0;/@pairing"
  "oldest copy never loads@pairing.sv@s/assign oldest_load = older_valid_q;/assign oldest_load = 1'b0;/@pairing"
  "eldest copy never loads@pairing.sv@s/assign eldest_load = oldest_valid_q;/assign eldest_load = 1'b0;/@pairing"
  "record fields never load@pairing.sv@s/assign record_load = c_valid_q \&\& (!c_aging_q || c_retire_q);/assign record_load = 1'b0;/@pairing"
  "record load without valid@pairing.sv@s/assign record_load = c_valid_q \&\& (!c_aging_q || c_retire_q);/assign record_load = (!c_aging_q || c_retire_q);/@equivalent"
  "record load without retire@pairing.sv@s/assign record_load = c_valid_q \&\& (!c_aging_q || c_retire_q);/assign record_load = c_valid_q \&\& !c_aging_q;/@aging"
  "record load without record@pairing.sv@s/assign record_load = c_valid_q \&\& (!c_aging_q || c_retire_q);/assign record_load = c_valid_q \&\& c_retire_q;/@pairing"
  "clear set always loads@pairing_bank.sv@s/assign clear_set_load = clear_next;/assign clear_set_load = 1'b1;/@equivalent"
  "key always loads@pairing_bank.sv@s/assign key_load = entry_q || key_held_q || clear_q;/assign key_load = 1'b1;/@equivalent"
  "probe copies always load@pairing_bank.sv@s/assign probe_load = read_en;/assign probe_load = 1'b1;/@equivalent"
  "lanes always load@pairing_bank.sv@s/assign lane_load = read_q;/assign lane_load = 1'b1;/@equivalent"
  "compare stage always loads@aging.sv@s/assign compare_load = probe_valid;/assign compare_load = 1'b1;/@equivalent"
  "act stage always loads@aging.sv@s/assign act_load = e_valid_q;/assign act_load = 1'b1;/@equivalent"
  "read stage copies always load@pairing.sv@s/assign read_stage_load   = !i_aging_q;/assign read_stage_load   = 1'b1;/@equivalent"
  "decide stage copies always load@pairing.sv@s/assign decide_stage_load = !r_aging_q;/assign decide_stage_load = 1'b1;/@equivalent"
  "update key always loads@pairing.sv@s/assign key_update_load   = !c_aging_q;/assign key_update_load   = 1'b1;/@equivalent"
  "probe time always loads@pairing.sv@s/assign issue_record  = !i_aging_q;/assign issue_record  = 1'b1;/@equivalent"
  "update always loads@pairing.sv@s/assign update_load = c_valid_q \&\& (/assign update_load = 1'b1 || (/@equivalent"
  "bank copy A always loads@pairing.sv@s/assign bank_a_load = update_here_q\[3:0\] != '0;/assign bank_a_load = 1'b1;/@equivalent"
  "bank copy B always loads@pairing.sv@s/assign bank_b_load = update_here_q\[7:4\] != '0;/assign bank_b_load = 1'b1;/@equivalent"
  "older copy always loads@pairing.sv@s/assign older_load  = update_valid_q;/assign older_load  = 1'b1;/@equivalent"
  "oldest copy always loads@pairing.sv@s/assign oldest_load = older_valid_q;/assign oldest_load = 1'b1;/@equivalent"
  "eldest copy always loads@pairing.sv@s/assign eldest_load = oldest_valid_q;/assign eldest_load = 1'b1;/@equivalent"
  "record fields always load@pairing.sv@s/assign record_load = c_valid_q \&\& (!c_aging_q || c_retire_q);/assign record_load = 1'b1;/@equivalent"

  # TIMEOUT second time taken from the last record instead of the core time
  "TIMEOUT time from the record@pairing.sv@s/(c_aging_q ? time_now : {time_now\[47:40\], c_record_q\[39:0\]})/(1'b0 ? time_now : {time_now[47:40], c_record_q[39:0]})/@aging_second"
)

core_files=(puffbird_pkg.sv clock_gate.sv sram_256x128.sv pairing_bank.sv pairing.sv aging.sv config_core.sv
            egress.sv core.sv)

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"

# Run a case and print its label if it fails
failing() {
  local binary=$1
  local label=$2
  local log=$3
  shift 3
  if ! { timeout 300 "$binary" "$@" > "$log" 2>&1 && grep -q '^PASS$' "$log"; }; then
    echo -n " $label"
  fi
}

# Every case, with the RTL's assertions on or off, zero start and random start
sweep() {
  local binary=$1
  local logs=$2
  local extra=$3
  local test
  local seed
  for test in $cases; do
    failing "$binary" "$test" "$logs/$test$extra.log" "+test=$test" $extra
  done
  for seed in $seeds; do
    failing "$binary" "start_state/$seed" "$logs/start_state_$seed$extra.log" "+test=start_state" \
      "+verilator+rand+reset+2" "+verilator+seed+$seed" $extra
  done
}

# Copy the RTL with one line changed; the bench copy has the assertions cut
apply() {
  local file=$1
  local expression=$2
  local copy=$3
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  ! cmp -s "$rtl/$file" "$copy/$file"
}

index=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r label file expression killer <<< "$entry"
  index=$((index + 1))
  if [ "${UNIT:-1}" != 1 ] || { [ -n "${MUTANTS:-}" ] && ! grep -qw "$index" <<< "$MUTANTS"; }; then
    continue
  fi
  slug=$(printf '%02d' "$index")_${label// /_}
  work=$build/$slug
  echo "mutant $index: $label ($file)"
  if ! apply "$file" "$expression" "$work/rtl"; then
    result "mutant $index: $label (the line to change was not found)" fail
    continue
  fi

  # One build serves both start states: registers start at zero unless
  # the run asks for random values
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
       --top-module core_tb -o core_tb --Mdir "$work/obj" "$models/asap7_cells.v" \
       "$models/fakeram_256x128.sv" "${core_files[@]/#/$work/rtl/}" "$here/core_tb.sv" \
       > "$work/build.log" 2>&1; then
    result "mutant $index: $label (the bench did not build)" fail
    continue
  fi
  rm -rf "$work/logs"
  mkdir -p "$work/logs"
  with=$(sweep "$work/obj/core_tb" "$work/logs" "")
  without=$(sweep "$work/obj/core_tb" "$work/logs" "+no_rtl_assertions")
  echo "  failing with the RTL assertions:${with:- none}"
  fired=$(grep -ho 'Assertion failed in [^:]*' "$work"/logs/*.log 2>/dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' ')
  [ -n "$fired" ] && echo "  assertions that failed: $fired"
  echo "  failing without them:${without:- none}"
  printf '%s|%s|%s|%s|%s\n' "$index" "$label" "${with# }" "${without# }" "$fired" >> "$summary"

  case $killer in
    equivalent)
      if [ -z "$without" ]; then
        result "mutant $index: $label passes every case" pass
      else
        result "mutant $index: $label passes every case" fail
      fi
      ;;
    *)
      if grep -qw "$killer" <<< "$without"; then
        result "mutant $index: $label is caught by core $killer" pass
      else
        result "mutant $index: $label is caught by core $killer" fail
      fi
      ;;
  esac
done

# The locked bench on each copy, with the RTL's assertions cut, so that
# only the bench's own checks count
if [ "${BENCH:-0}" = 1 ]; then
  index=0
  for entry in "${mutants[@]}"; do
    IFS='@' read -r label file expression killer <<< "$entry"
    index=$((index + 1))
    if [ -n "${BENCH_MUTANTS:-${MUTANTS:-}}" ] && ! grep -qw "$index" <<< "${BENCH_MUTANTS:-${MUTANTS:-}}"; then
      continue
    fi
    slug=$(printf '%02d' "$index")_${label// /_}
    work=$build/$slug
    echo "bench on mutant $index: $label"
    apply "$file" "$expression" "$work/bench_rtl" || continue
    sed -i '/^`ifndef SYNTHESIS/,/^`endif/d' "$work/bench_rtl"/*.sv
    (cd "$root" && RTL_DIR="$work/bench_rtl" OUT_DIR="$work/bench" sh tests/bench/run.sh) > "$work/bench.log" 2>&1 &
    bench=$!

    # End a run that hangs, because the testbench's runs have no time
    # limit of their own and a mutant can stall the pipeline for good
    while kill -0 "$bench" 2> /dev/null; do
      sleep 10
      for pid in $(pgrep -f "^$work/bench/verilator/puffbird_tb"); do
        seconds=$(ps -o etimes= -p "$pid" | tr -d ' ')
        if [ -n "$seconds" ] && [ "$seconds" -gt "${RUN_LIMIT:-150}" ]; then
          echo "  ended a run after $seconds s: $(ps -o args= -p "$pid" | sed 's/.*+test=//; s/ .*//')"
          kill "$pid"
        fi
      done
    done
    wait "$bench"
    runs=$(awk '$2 == "FAIL" { print $1 } $3 == "FAIL" { print $1 " " $2 }' "$work/bench.log" | tr '\n' ' ')
    printf 'bench|%s|%s|%s\n' "$index" "$label" "$runs" >> "$summary"
    if grep -q '^[0-9]* passed, [0-9]* failed$' "$work/bench.log"; then
      result "mutant $index: $label on the testbench, runs failing: ${runs:-none}" pass
    else
      result "mutant $index: $label on the testbench (it did not finish)" fail
    fi
  done
fi

if [ $((passed + failed)) -eq 0 ]; then
  result "no mutant was run" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
