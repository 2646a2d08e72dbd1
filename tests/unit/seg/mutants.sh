#!/bin/bash
# Segment mutants that the testbench missed
set -u
cd "$(dirname "$0")/../../.."

root=$PWD
build=${OUT_DIR:-$root/build/seg/mutants}
jobs=${BUILD_JOBS:-2}
passed=0
failed=0

# One mutant a line: sign-off's number, label, file, sed expression, the
# unit cases that must fail on it, and "equivalent" where every other case
# must pass. Each change is the one that sign-off drew, on that one bit or
# compare alone: the compare with distance 6, the multiplexer of BEATS
# (counter 0), the enable of length_q without those of used_q and slot_q,
# the type compares of tracker entries 22 and 18 alone, bit 2 of the
# predictor's pending entries, bit 9 of its state after a found hunt and the
# count load of tracker entry 34 alone.
# Numbers repeat between draws, so each label names its file and each copy
# is placed in a folder named after both.
mutants=(
  "8@followed flag lost at distance 6@segment.sv@s/if (beat\[1\].stream \&\& beat\[1\].distance == DISTANCE_BITS'(distance)) begin/if (beat[1].stream \&\& beat[1].distance == DISTANCE_BITS'(distance) \&\& distance != 6) begin/@segment_tb:followed segment_tb_2:followed@"
  "9@followed flag never set@segment.sv@s/if (beat\[1\].stream \&\& beat\[1\].distance == DISTANCE_BITS'(distance)) begin/if (beat[1].stream \&\& 1'b0) begin/@segment_tb:followed segment_tb_2:followed@"
  "11@BEATS loads bit 23 as 0@config_seg.sv@s/counter_q\[index\] <= counter_next\[index\];/counter_q[index] <= counter_next[index] \& ~(index == BEATS ? 32'h0080_0000 : 32'h0);/@config_tb:upper@"
  "92@beat register reset lost@ingress.sv@/Beat register, loaded every cycle/,/valid_q <= in_valid/ s/if (!rst_n) begin/if (!1'b1) begin/@formal:beat@equivalent"
  "99@BEATS holds bit 24 as 0@config_seg.sv@s/^\( *\)if (increment_q\[index\] != 2'd0) begin/\1if (index == BEATS) counter_q[index][24] <= 1'b0;\n\1if (increment_q[index] != 2'd0) begin/@config_tb:upper@"
  "91@short header at offset 15 for any type@tracker.sv@s/pdu_type == PDU_C2H_DATA || pdu_type == PDU_R2T);/(pdu_type == PDU_C2H_DATA || index == 22) || pdu_type == PDU_R2T);/@segment_tb:unlisted segment_tb:unlisted_ones segment_tb_2:unlisted@"
  "101@short header at offset 11 for any type@tracker.sv@s/(pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ ||/(pdu_type == PDU_H2C_TERM_REQ || pdu_type == PDU_C2H_TERM_REQ || index == 18 ||/@segment_tb:unlisted segment_tb:unlisted_ones segment_tb_2:unlisted@"
  "112@fragment length never loads@straddle.sv@s/^\( *\)length_q <= restore_fragment.length;/\1if (1'b0) length_q <= restore_fragment.length;/@straddle_tb:lengths segment_tb:restore segment_tb:restore_ones segment_tb:restore_zeros segment_tb_2:restore@"
  "11@predictor.sv: pending entry's remainder reads 4@predictor.sv@/if (6'(index) >= early_bytes || index >= DECODED) begin/{n;s/^\( *entry_early\[index\]\.track\.pending = 1'b1;\)\$/\1 entry_early[index].track.remain[2] = ~entry_early[index].track.remain[2];/}@formal:pending_state@equivalent"
  "10@predictor.sv: bit 9 of the state after a found hunt reads 1@predictor.sv@s/hunt_after = lane_after\[lane\];/hunt_after = lane_after[lane] | 37'(1 << 9);/@segment_tb:lanes segment_tb_2:lanes@"
  "96@tracker.sv: entry 34 loads its count every cycle@tracker.sv@/: g_late/,/count_q <= entry_early/ s/if (entry_load\[index\]) begin/if (entry_load[index] || index == 34) begin/@formal:late_power@equivalent"
)

bench_runs="workload boundaries hunt pairing overflow straddle aging seg_reset core_reset config egress"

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
  echo "FAIL verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the RTL with one line changed (none for the clean copy) and the RTL
# assertions cut out, so that only the testbenches' own checks count
apply() {
  local file=$1
  local expression=$2
  local copy=$3
  local assertions=$4
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy/"
  if [ -n "$file" ]; then
    sed -i "$expression" "$copy/$file"
    cmp -s "$root/rtl/$file" "$copy/$file" && return 1
  fi
  if [ "$assertions" = cut ]; then
    sed -i '/^`ifndef SYNTHESIS/,/^`endif/d' "$copy"/*.sv
  fi
  return 0
}

# Run the unit suite on a copy and list its failing cases as bench:case
suite() {
  local copy=$1
  local out=$2
  local log=$3
  shift 3
  RTL_DIR=$copy OUT_DIR=$out BUILD_JOBS=$jobs ONLY="$*" bash "$root/tests/unit/seg/run.sh" > "$log" 2>&1
  grep -v 'no binary' "$log" | grep -o -E '^FAIL [a-z_0-9]+ [a-z_0-9]+' | awk '{ print $2 ":" $3 }' | sort |
    tr '\n' ' ' | sed 's/ $//'
}

# A bench that did not build must not pass for a kill
built() {
  if grep -q 'no binary' "$1"; then
    result "$2: a testbench did not build, see $1" fail
    return 1
  fi
}

mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"

# The clean copy must pass every case
if [ "${CLEAN:-1}" = 1 ]; then
  echo "clean copy"
  started=$SECONDS
  work=$build/clean
  apply "" "" "$work/rtl" cut
  failing=$(suite "$work/rtl" "$work/unit" "$work/unit.log")
  tail -n 1 "$work/unit.log" | sed 's/^/  /'
  built "$work/unit.log" "clean copy"
  printf 'clean|%s|%s\n' "${failing:-none}" "$(tail -n 1 "$work/unit.log")" >> "$summary"
  if [ -z "$failing" ] && grep -q '^[1-9][0-9]* passed, 0 failed$' "$work/unit.log"; then
    result "clean copy passes every case ($((SECONDS - started)) s)" pass
  else
    result "clean copy passes every case, failing: ${failing:-none} ($((SECONDS - started)) s)" fail
  fi
fi

for entry in "${mutants[@]}"; do
  IFS='@' read -r number label file expression killers kind <<< "$entry"
  if [ -n "${MUTANTS:-}" ] && ! grep -qw "$number" <<< "$MUTANTS"; then
    continue
  fi
  work=$build/$number-${file%.sv}
  started=$SECONDS
  echo "mutant $number: $label ($file)"
  if ! apply "$file" "$expression" "$work/rtl" cut; then
    result "mutant $number: $label (the line to change was not found)" fail
    continue
  fi
  diff "$root/rtl/$file" "$work/rtl/$file" | grep '^>' | sed 's/^> */  changed: /'

  # Every case, or with QUICK=1 the named ones alone
  if [ "${QUICK:-0}" = 1 ]; then
    failing=$(suite "$work/rtl" "$work/unit" "$work/unit.log" $killers)
  else
    failing=$(suite "$work/rtl" "$work/unit" "$work/unit.log")
  fi
  echo "  failing: ${failing:-none}"
  echo "  $(tail -n 1 "$work/unit.log")"
  grep -E '^(PASS|FAIL) ' "$work/unit.log" | grep -E "$(tr ' ' '\n' <<< "$killers" | sed 's/:/ /; s/$/ /' | paste -sd '|')" |
    sed 's/^/    /'

  built "$work/unit.log" "mutant $number" || continue

  missing=""
  for killer in $killers; do
    grep -qw -- "$killer" <<< "$failing" || missing="$missing $killer"
  done
  if [ "$kind" = equivalent ]; then
    extra=$(tr ' ' '\n' <<< "$failing" | grep -v -x -F -f <(tr ' ' '\n' <<< "$killers") | tr '\n' ' ')
    if [ -z "$missing" ] && [ -z "${extra// /}" ]; then
      result "mutant $number: $label fails only ${killers// /, } and passes every other case ($((SECONDS - started)) s)" pass
    else
      result "mutant $number: $label, expected only ${killers// /, } to fail, failing: ${failing:-none} ($((SECONDS - started)) s)" fail
    fi
  elif [ -z "$missing" ]; then
    result "mutant $number: $label is caught by ${killers// /, } ($((SECONDS - started)) s)" pass
  else
    result "mutant $number: $label is not caught by$missing ($((SECONDS - started)) s)" fail
  fi

  # The named cases again with the RTL assertions in place, for the record
  fired=""
  if [ "${ASSERTIONS:-1}" = 1 ] && [ "$kind" != equivalent ]; then
    apply "$file" "$expression" "$work/asserted_rtl" keep
    suite "$work/asserted_rtl" "$work/asserted" "$work/asserted.log" $killers > /dev/null
    fired=$(grep -h -o 'Assertion failed in [^:]*' "$work"/asserted/*.log 2> /dev/null | sed 's/.*\.//' | sort -u |
            tr '\n' ' ')
    echo "  assertions that fail with them in place: ${fired:-none}"
  fi
  printf '%s|%s|%s|%s\n' "$number" "$label" "${failing:-none}" "${fired:-none}" >> "$summary"
done

# The locked testbench on each copy, as sign-off runs it (registers start at
# all ones) and from zeros, Verilator's own start
if [ "${BENCH:-0}" = 1 ]; then
  for entry in "${mutants[@]}"; do
    IFS='@' read -r number label file expression killers kind <<< "$entry"
    if [ -n "${MUTANTS:-}" ] && ! grep -qw "$number" <<< "$MUTANTS"; then
      continue
    fi
    work=$build/$number-${file%.sv}
    out=$work/bench
    echo "testbench on mutant $number: $label"
    apply "$file" "$expression" "$work/rtl" cut || continue
    mkdir -p "$out"
    {
      echo "$work/rtl/puffbird_pkg.sv"
      ls "$work"/rtl/*.sv | grep -v '/puffbird_pkg.sv$'
      ls "$root"/tb/models/*.sv "$root"/tb/models/*.v
      echo "$root/tb/puffbird_model.sv"
      echo "$root/tb/puffbird_tb.sv"
    } > "$out/files.f"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$jobs" --top-module puffbird_tb \
         -Mdir "$out/verilator" -o puffbird_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
      result "mutant $number: the testbench did not build (see $out/build.log)" fail
      continue
    fi
    for start in ones zeros; do
      runs=""
      for run in $bench_runs; do
        log=$out/$run.$start.log
        if [ "$start" = ones ]; then
          timeout 300 "$out/verilator/puffbird_tb" +verilator+seed+1 +verilator+rand+reset+1 "+test=$run" \
            +period_ns=0.64 > "$log" 2>&1
        else
          timeout 300 "$out/verilator/puffbird_tb" "+test=$run" +period_ns=0.64 > "$log" 2>&1
        fi
        rc=$?
        if [ $rc -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
          runs="$runs $run"
          echo "    $start $run: $(grep -m 1 MISMATCH "$log" || grep -v '^- ' "$log" | tail -n 1)"
        fi
      done
      echo "  from $start, failing runs:${runs:- none}"
      printf 'bench|%s|%s|%s\n' "$number" "$start" "${runs# }" >> "$summary"
    done
  done
fi

if [ $((passed + failed)) -eq 0 ]; then
  result "no mutant was run" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
