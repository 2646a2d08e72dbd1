#!/bin/sh
# Testbench runs in Verilator and one in the four-state simulator
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/tb}
runs=${RUNS:-"workload boundaries hunt pairing overflow straddle aging seg_reset core_reset config egress lanes lanes_found lanes_hunt lanes_mismatch lanes_mismatch_gap lanes_digest_error lanes_resync lanes_hunt_tail lanes_chain lanes_hunt_floor hunt_idle time_a time_b time_c time_seg39 time_seg47 time_core39 time_core47"}
passed=0
failed=0
missed=0
mkdir -p $out

# sources: package first, then the rest of the RTL, the kit models and the bench
list=$out/files.f
{
  echo "$rtl/puffbird_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/puffbird_pkg.sv$'
  ls tb/models/*.sv tb/models/*.v
  echo tb/puffbird_model.sv
  echo tb/puffbird_tb.sv
} > $list

# the verdict is the last line that Verilator's own trailer does not follow
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

# A run that fails on a known fault of the RTL is listed in signoff/pending under bench/RUN
listed_reason() {
  awk -v key="bench/$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

report() {
  name=$1
  log=$2
  rc=$3
  seconds=$4
  reason=$(listed_reason "$name")
  if [ "$rc" -eq 0 ] && [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-22s pass %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE [a-z_]*_per_cycle' "$log" | tr '\n' ' ')"
    if [ -n "$reason" ]; then
      echo "    note: its row bench/$name in signoff/pending is no longer needed and should be removed"
    fi
  elif [ -n "$reason" ]; then
    missed=$((missed + 1))
    printf "%-22s MISS %6.1f s  %s\n" "$name" "$seconds" \
      "$(grep -m 1 -E 'MISMATCH|BENCH FAIL' "$log" || verdict "$log")"
    echo "    listed in signoff/pending: $reason"
  else
    failed=$((failed + 1))
    printf "%-22s FAIL %6.1f s  %s\n" "$name" "$seconds" \
      "$(grep -m 1 'MISMATCH' "$log" || verdict "$log")"
  fi
}

now() {
  date +%s.%N
}

since() {
  awk -v a="$1" -v b="$(now)" 'BEGIN { printf "%.1f", b - a }'
}

# build once
echo "building the testbench with Verilator, RTL from $rtl"
start=$(now)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module puffbird_tb \
    -Mdir $out/verilator -o puffbird_tb -f $list > $out/build.log 2>&1; then
  grep -m 5 '%Error' $out/build.log
  for run in $runs; do
    printf "%-22s FAIL    0.0 s  the testbench did not build\n" "$run"
  done
  echo "0 passed, $(echo $runs | wc -w) failed"
  exit 1
fi
echo "built in $(since $start) s"

# every run, with its own log
total=$(now)
for run in $runs; do
  start=$(now)
  $out/verilator/puffbird_tb +test=$run +verilator+quiet > $out/$run.log 2>&1
  report "$run" $out/$run.log $? "$(since $start)"
done
echo "Verilator runs took $(since $total) s"

# one short run in the four-state simulator
start=$(now)
tools/bench_sim.sh $list $out/sim +test=config > $out/sim_config.log 2>&1
report "config (four-state)" $out/sim_config.log $? "$(since $start)"

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
