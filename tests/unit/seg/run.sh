#!/bin/bash
# Unit testbenches of the segment pipeline
set -u
cd "$(dirname "$0")/../../.."

rtl_dir=${RTL_DIR:-rtl}
build=${OUT_DIR:-build/seg/unit}
mkdir -p "$build"
passed=0
failed=0

rtl="$rtl_dir/puffbird_pkg.sv $rtl_dir/sram_256x128.sv $rtl_dir/sram_64x256.sv $rtl_dir/clock_gate.sv
     $rtl_dir/ingress.sv $rtl_dir/context_bank.sv $rtl_dir/stream_context.sv $rtl_dir/straddle.sv
     $rtl_dir/window.sv $rtl_dir/filter.sv $rtl_dir/predictor.sv $rtl_dir/verifier.sv $rtl_dir/tracker.sv $rtl_dir/config_seg.sv
     $rtl_dir/splitter.sv $rtl_dir/segment.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
     tb/models/asap7_cells.v"

if ! command -v verilator > /dev/null; then
    echo "FAIL verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Cases to run, as bench:case; all of them unless ONLY names some
wanted() {
    [ -z "${ONLY:-}" ] || grep -qw -- "$1:$2" <<< "$ONLY"
}

# Build one testbench with Verilator, under a name of its own, if a wanted case runs on it
build_bench() {
    local top=$1
    local name=$2
    shift 2
    if [ -n "${ONLY:-}" ] && ! grep -q -- "\b$name:" <<< "$ONLY"; then
        return
    fi
    echo "building $name"
    # Drop the old binary, so that a failed build cannot pass on stale code
    rm -f "$build/$name/V$name"
    # shellcheck disable=SC2086
    verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        -Mdir "$build/$name" -o "V$name" --top-module "$top" "$@" $rtl "tests/unit/seg/$top.sv" \
        > "$build/$name.build.log" 2>&1
}

# Run one test and judge its last line
run_test() {
    local top=$1
    local name=$2
    shift 2
    wanted "$top" "$name" || return 0
    local log="$build/$top.$name.log"
    local started=$SECONDS
    if [ ! -x "$build/$top/V$top" ]; then
        echo "FAIL $top $name: no binary (see $build/$top.build.log)"
        failed=$((failed + 1))
        return
    fi
    # Registers start at random values unless the case names its own start
    local start=+verilator+rand+reset+2
    if grep -q -- "+verilator+rand+reset+" <<< "$*"; then
        start=
    fi
    timeout "${RUN_LIMIT:-120}" "$build/$top/V$top" ${start:+"$start"} "$@" > "$log" 2>&1
    if grep -q "^PASS" "$log" && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
        echo "PASS $top $name ($((SECONDS - started)) s): $(grep '^PASS' "$log" | head -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $top $name ($((SECONDS - started)) s); last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Start one task of a formal check in the background; judge_formal waits for it and judges its verdict (a task
# that cannot run fails). The tasks run beside the simulations, each in a folder of its own.
formal_tasks=()
formal() {
    local check=$1
    local task=$2
    local want=$3
    local limit=${4:-${RUN_LIMIT:-120}}
    wanted formal "$task" || return 0
    local log="$build/formal/$task.log"
    rm -f "$log" "$build/formal/$task.seconds"
    if ! command -v sby > /dev/null; then
        echo "FAIL formal $task: sby not found"
        failed=$((failed + 1))
        return
    fi
    # Each task runs from a copy of its file in a folder of its own, since tasks of one file that start together
    # share sby's status database and can stop each other
    mkdir -p "$build/formal/$task"
    cp "$build/formal/$check.sby" "$build/formal/$task/$check.sby"
    (
        started=$SECONDS
        timeout "$limit" sby -f "$build/formal/$task/$check.sby" "$task" > "$log" 2>&1
        echo $((SECONDS - started)) > "$build/formal/$task.seconds"
    ) &
    formal_tasks+=("$task:$want:$!")
}

judge_formal() {
    local entry task want pid verdict seconds
    for entry in "${formal_tasks[@]}"; do
        IFS=: read -r task want pid <<< "$entry"
        wait "$pid"
        local log="$build/formal/$task.log"
        seconds=$(cat "$build/formal/$task.seconds" 2>/dev/null || echo "?")
        verdict=$(grep -o 'DONE ([A-Z]*' "$log" 2>/dev/null | tail -1 | sed 's/DONE (//')
        if [ "$verdict" = "$want" ]; then
            echo "PASS formal $task ($seconds s): $want as expected, $(grep -m 1 -o -E 'successful proof[^.]*|reached cover statement.*|failed assertion .*' "$log")"
            passed=$((passed + 1))
        else
            echo "FAIL formal $task ($seconds s): ${verdict:-no verdict}, expected $want; see $log"
            grep -m 1 -o 'failed assertion .*' "$log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi
    done
}

if [ -z "${ONLY:-}" ] || grep -q -- "\bformal:" <<< "$ONLY"; then
    mkdir -p "$build/formal"
    rtl_path=$(cd "$rtl_dir" && pwd)
    sources="puffbird_pkg.sv sync.sv reset_sync.sv ingress.sv asap7_cells.v reset_rule.sv"
    cat > "$build/formal/reset_rule.sby" << EOF
[tasks]
prove
cover
single
beat

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 12
single: mode bmc
single: depth 12
beat: mode prove
beat: depth 12

[engines]
smtbmc yices

[script]
prove: read_slang $sources --top reset_rule
cover: read_slang $sources --top reset_rule
single: read_slang -D SINGLE_EDGE $sources --top reset_rule
beat: read_slang -D SINGLE_EDGE -D BEAT_ONLY $sources --top reset_rule
prep -top reset_rule

[files]
$rtl_path/puffbird_pkg.sv
$rtl_path/sync.sv
$rtl_path/reset_sync.sv
$rtl_path/ingress.sv
$PWD/tb/models/asap7_cells.v
$PWD/tests/unit/seg/reset_rule.sv
EOF

    # Tracker entry 34 holds the count it would load
    cat > "$build/formal/late_count.sby" << EOF
[tasks]
late_count
late_power

[options]
late_count: mode prove
late_count: depth 4
late_power: mode bmc
late_power: depth 4

[engines]
smtbmc yices

[script]
late_count: read_slang -D SYNTHESIS puffbird_pkg.sv tracker.sv late_count.sv --top late_count
late_power: read_slang -D SYNTHESIS -D POWER_UP puffbird_pkg.sv tracker.sv late_count.sv --top late_count
prep -top late_count

[files]
$rtl_path/puffbird_pkg.sv
$rtl_path/tracker.sv
$PWD/tests/unit/seg/late_count.sv
EOF

    # Copy the predictor with bit 2 of the pending entry's remainder inverted
    sed -e 's/^module predictor$/module predictor_mutant/' \
        -e "/if (6'(index) >= early_bytes || index >= DECODED) begin/{n;s/^\( *entry_early\[index\]\.track\.pending = 1'b1;\)\$/\1 entry_early[index].track.remain[2] = ~entry_early[index].track.remain[2];/}" \
        "$rtl_dir/predictor.sv" > "$build/formal/predictor_mutant.sv"
    if [ "$(diff "$rtl_dir/predictor.sv" "$build/formal/predictor_mutant.sv" | grep -c '^>')" -ne 2 ]; then
        echo "note: the pending entry's line to change was not found in $rtl_dir/predictor.sv"
    fi
    build_path=$(cd "$build" && pwd)

    # Read with --allow-use-before-declare, because the filter uses
    # group_boundary ahead of its declaration
    cat > "$build/formal/pending_remain.sby" << EOF
[tasks]
pending_lanes
pending_state

[options]
pending_lanes: mode prove
pending_lanes: depth 1
pending_state: mode bmc
pending_state: depth 3

[engines]
smtbmc yices

[script]
pending_lanes: read_slang --allow-use-before-declare -D SYNTHESIS puffbird_pkg.sv predictor.sv predictor_mutant.sv filter.sv pending_remain.sv --top pending_remain
pending_state: read_slang --allow-use-before-declare -D SYNTHESIS -D STRICT puffbird_pkg.sv predictor.sv predictor_mutant.sv filter.sv pending_remain.sv --top pending_remain
prep -top pending_remain

[files]
$rtl_path/puffbird_pkg.sv
$rtl_path/predictor.sv
$rtl_path/filter.sv
$build_path/formal/predictor_mutant.sv
$PWD/tests/unit/seg/pending_remain.sv
EOF
fi


formal reset_rule prove PASS
formal reset_rule cover PASS
formal reset_rule single FAIL
formal reset_rule beat PASS
formal late_count late_count PASS
formal late_count late_power FAIL
# pending_lanes takes about an hour, so the test command leaves it out: it runs with LONG_PROOFS=1, as
# make prove-long and the own checks of make signoff run it
if [ "${LONG_PROOFS:-0}" = 1 ]; then
    formal pending_remain pending_lanes PASS 5400
elif wanted formal pending_lanes; then
    echo "note: formal pending_lanes is not run without LONG_PROOFS=1 (make prove-long)"
fi
formal pending_remain pending_state FAIL 1200
# The builds run at once; each run_test below finds its binary or fails
build_pids=()
for bench in "segment_tb segment_tb" "segment_tb segment_tb_2 -GVERIFIERS=2" "segment_tb segment_tb_5 -GVERIFIERS=5" \
    "context_tb context_tb" "straddle_tb straddle_tb" "config_tb config_tb"; do
    # shellcheck disable=SC2086
    build_bench $bench &
    build_pids+=($!)
done
for pid in "${build_pids[@]}"; do
    wait "$pid"
done

run_test context_tb random +seed=1
run_test straddle_tb random +test=random +seed=1
run_test straddle_tb lengths +test=lengths +seed=2
run_test config_tb short +test=short +seed=1
run_test config_tb upper +test=upper
run_test segment_tb single +test=single +seed=1
run_test segment_tb interleave +test=interleave +seed=2
run_test segment_tb distance +test=distance +seed=3
run_test segment_tb hunt +test=hunt +seed=4
run_test segment_tb lanes +test=lanes +seed=14
run_test segment_tb config +test=config +seed=5
run_test segment_tb pressure +test=pressure +seed=6
run_test segment_tb pool +test=pool +seed=7
run_test segment_tb banks +test=banks +seed=8
run_test segment_tb rotate +test=rotate +seed=17
run_test segment_tb idle +test=idle +seed=9
run_test segment_tb followed +test=followed +seed=19
run_test segment_tb restore +test=restore +seed=20
run_test segment_tb restore_ones +test=restore +seed=20 +verilator+rand+reset+1
run_test segment_tb restore_zeros +test=restore +seed=20 +verilator+rand+reset+0
run_test segment_tb unlisted +test=unlisted +seed=23
run_test segment_tb unlisted_ones +test=unlisted +seed=23 +verilator+rand+reset+1
run_test segment_tb_2 interleave +test=interleave +seed=10
run_test segment_tb_2 hunt +test=hunt +seed=11
run_test segment_tb_2 lanes +test=lanes +seed=15
run_test segment_tb_2 rotate +test=rotate +seed=18
run_test segment_tb_2 followed +test=followed +seed=21
run_test segment_tb_2 restore +test=restore +seed=22
run_test segment_tb_2 unlisted +test=unlisted +seed=24 +verilator+rand+reset+1
run_test segment_tb_5 interleave +test=interleave +seed=12
run_test segment_tb_5 hunt +test=hunt +seed=13
run_test segment_tb_5 lanes +test=lanes +seed=16

judge_formal

if [ $((passed + failed)) -eq 0 ]; then
    echo "FAIL no case was run (ONLY=${ONLY:-})"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
