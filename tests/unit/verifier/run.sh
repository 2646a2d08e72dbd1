#!/bin/bash
# Filter and verifier unit tests
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
work=$root/build/verifier/unit
mkdir -p "$work"

# Run the benches, or with "bad" the filter bench on broken copies of the
# filter, JOBS of them at once
mode=${1:-benches}
if [ "$mode" != benches ] && [ "$mode" != bad ]; then
    echo "usage: [JOBS=count] $0 [bad]"
    exit 2
fi

rtl=(rtl/puffbird_pkg.sv rtl/filter.sv rtl/verifier.sv)
passed=0
failed=0

# Record one result line
report() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $1${3:+: $3}"
    else
        failed=$((failed + 1))
        echo "FAIL $1 (see $3)"
    fi
}

# Lint each unit with every warning on
lint() {
    local name=$1
    shift
    local log=$work/$name.log
    echo "lint $name"
    if verilator --lint-only -Wall tests/unit/verifier/lint.vlt "$@" > "$log" 2>&1; then
        report "$name" pass
    else
        report "$name" fail "$log"
    fi
}

# Build a bench under its own name. The C++ is built without optimization,
# because a bench runs for seconds and an optimized build of the filter
# takes minutes.
build() {
    local name=$1
    local top=$2
    shift 2
    local dir=$work/$name
    echo "build $name"
    rm -rf "$dir"
    mkdir -p "$dir"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" -o "$top" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module "$top" "$@" > "$dir/build.log" 2>&1
}

# Run a built bench, leaving its log in run.log
run() {
    local name=$1
    local top=$2
    echo "run $name"
    timeout 120 "$work/$name/obj/$top" > "$work/$name/run.log" 2>&1
}

# Build a bench, run it and look for its own PASS line
bench() {
    local name=$1
    local top=$2
    shift 2
    local log=$work/$name/run.log
    if ! build "$name" "$top" "$@"; then
        report "$name" fail "$work/$name/build.log"
        return
    fi
    if run "$name" "$top" && grep -q "^PASS $top" "$log" && ! grep -q "^FAIL" "$log"; then
        report "$name" pass
    else
        report "$name" fail "$log"
    fi
}

# Run the filter bench on a copy of the filter with the lines that hold a
# text changed, or only the one of them given by number, and optionally a
# second text changed on every line. The bench must end with its own FAIL
# line, and a change that does not apply, a failed build or a bench that
# stops early fails the case.
broken() {
    local name=$1
    local width=$2
    local from=$3
    local to=$4
    local occurrence=${5:-0}
    local second_from=${6:-}
    local second_to=${7:-}
    local case_name=bad_${name}_$width
    local copy=$work/copies/$case_name.sv
    local log=$work/$case_name/run.log
    mkdir -p "$work/copies"
    FROM=$from TO=$to NTH=$occurrence FROM2=$second_from TO2=$second_to perl -pe \
        'if (index($_, $ENV{FROM}) >= 0 && (!$ENV{NTH} || ++$seen == $ENV{NTH})) { s/\Q$ENV{FROM}\E/$ENV{TO}/ }
         elsif (length($ENV{FROM2}) && index($_, $ENV{FROM2}) >= 0) { s/\Q$ENV{FROM2}\E/$ENV{TO2}/ }' \
        rtl/filter.sv > "$copy"
    if cmp -s rtl/filter.sv "$copy" || ! grep -qF -- "$to" "$copy" ||
            { [ -n "$second_from" ] && ! grep -qF -- "$second_to" "$copy"; }; then
        report "$case_name" fail "$copy, the change did not apply"
        return
    fi
    if ! build "$case_name" filter_tb -GVERIFIERS="$width" rtl/puffbird_pkg.sv "$copy" rtl/verifier.sv \
            tests/unit/verifier/filter_tb.sv; then
        report "$case_name" fail "$work/$case_name/build.log"
        return
    fi
    run "$case_name" filter_tb
    if grep -q "^FAIL filter_tb VERIFIERS=$width:" "$log"; then
        report "$case_name" pass "$(grep "^FAIL filter_tb VERIFIERS" "$log")"
    else
        report "$case_name" fail "$log, the bench did not fail"
    fi
}

if [ "$mode" = benches ]; then
    lint lint_filter_2 -GVERIFIERS=2 --top-module filter rtl/puffbird_pkg.sv rtl/filter.sv
    lint lint_filter_5 -GVERIFIERS=5 --top-module filter rtl/puffbird_pkg.sv rtl/filter.sv
    lint lint_verifier --top-module verifier rtl/puffbird_pkg.sv rtl/verifier.sv

    bench verifier verifier_tb "${rtl[@]}" tests/unit/verifier/verifier_tb.sv
    bench filter_2 filter_tb -GVERIFIERS=2 "${rtl[@]}" tests/unit/verifier/filter_tb.sv
    bench filter_5 filter_tb -GVERIFIERS=5 "${rtl[@]}" tests/unit/verifier/filter_tb.sv
else
    # Start each case in the background, JOBS at a time, and keep its lines
    # in a file for the count at the end
    jobs=${JOBS:-1}
    results=$work/results
    cases=()
    rm -rf "$results"
    mkdir -p "$results"
    mutant() {
        local result=$results/bad_$1_$2.txt
        cases+=("$result")
        while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        { broken "$@" | tee "$result"; } &
    }

    # Boundary spans get no lane of their own
    for width in 2 5; do
        mutant no_boundary "$width" "boundary_valid[slot] = |expected_hit[slot];" "boundary_valid[slot] = 1'b0;"
    done

    # The boundary after the pending header keeps the order of start
    for width in 2 5; do
        mutant no_second "$width" "expected.second_possible = track.known && track.remain <= 25'd8;" \
            "expected.second_possible = 1'b0;"
    done

    # The second boundary goes ahead of the first, in the lane loop alone
    mutant swapped 2 "for (int slot = 0; slot < EXPECTED; slot++) begin" \
        "for (int slot = 1; slot <= EXPECTED; slot += slot % 2 == 1 ? -1 : 3) begin" 3

    # Only remain[6:0] is compared, so a boundary 128 bytes on reads as one in the beat
    mutant low_remain 2 "expected.first_possible  = track.remain <= 25'd8;" \
        "expected.first_possible  = track.remain[6:0] <= 7'd8;"

    # The lanes in order of start carry PLEN from one byte too far on
    mutant plen 2 "window_late[8*start_of(member)+32 +: 24]" "window_late[8*start_of(member)+40 +: 24]"

    # A hunting stream with a pending header gets boundary lanes
    mutant hunt 2 "if (track.sync && track.pending) begin" "if (track.pending) begin"

    # The alternative's boundaries get no lane
    for width in 2 5; do
        mutant no_alternative "$width" "_possible & boundary_alternative_valid[view]," "_possible & 1'b0,"
    done

    # The alternative's boundaries go ahead of the prediction's
    for width in 2 5; do
        mutant alternative_first "$width" "for (int slot = 0; slot < EXPECTED; slot++) begin" \
            "for (int slot = 2; slot >= 0; slot = slot == 3 ? 0 : slot == 1 ? -1 : slot + 1) begin" 3
    done

    # A boundary of the alternative that the prediction has gets a second lane
    for width in 2 5; do
        mutant alternative_twice "$width" "assign expected_hit[slot][index] = hit & !expected_hit[0][index] & !expected_hit[1][index];" \
            "assign expected_hit[slot][index] = hit;"
    done

    # The alternative counts while not valid
    mutant alternative_always 2 "_possible & boundary_alternative_valid[view]," "_possible,"

    # The lanes follow the view that the predictor did not select
    for width in 2 5; do
        mutant other_view "$width" "[boundary_loop];" "[!boundary_loop];"
    done

    # Linked candidates go by start with the others
    for width in 2 5; do
        mutant unlinked "$width" "linked_q <= linked;" "linked_q <= '0;"
    done

    # A header before the tail links a candidate
    mutant link_tail 2 "header.plausible & (tail_count >= 7'(96 - start));" "header.plausible;"

    # Every fresh candidate before a group counts, also those left without a lane
    for width in 2 5; do
        mutant uncapped "$width" "other_before[count] & !linked_total[LANES - count + 1];" "other_before[count];"
    done

    # Every start is fresh for the older floor
    for width in 2 5; do
        mutant fresh_ignored "$width" "assign fresh[0][index] = floor_older >= 7'(96 - START);" \
            "assign fresh[0][index] = 1'b1;"
    done

    # Every start is fresh for the recent floor
    mutant recent_ignored 2 "assign fresh[1][index] = floor_recent >= 7'(96 - START);" \
        "assign fresh[1][index] = 1'b1;"

    # Each floor forms the other's set
    for width in 2 5; do
        mutant floors_swapped "$width" "= floor_older >= 7'(96 - START);" "= floor_recent >= 7'(96 - START);" 0 \
            "= floor_recent >= 7'(96 - START);" "= floor_older >= 7'(96 - START);"
    done

    # A start exactly floor_older bytes before the beat is stale
    mutant floor_strict 2 "floor_older >= 7'(96 - START);" "floor_older > 7'(96 - START);"

    # A start exactly floor_recent bytes before the beat is stale
    mutant floor_strict_recent 2 "floor_recent >= 7'(96 - START);" "floor_recent > 7'(96 - START);"

    # The tail count stands in for the older floor
    mutant floor_tail 2 "assign fresh[0][index] = floor_older >= 7'(96 - START);" \
        "assign fresh[0][index] = tail_count >= 7'(96 - START);"

    # A start at byte 96 is taken for one in the tail
    mutant first_byte 2 "if (START >= 96) begin : g_in_beat" "if (START >= 97) begin : g_in_beat"

    # The beat's own set leaves its starts stale as well
    mutant new_set_stale 2 "assign fresh[2][index] = 1'b1;" "assign fresh[2][index] = 1'b0;"

    # The beat's own set takes the tail's starts as fresh
    mutant new_set_tail 2 "assign fresh[2][index] = 1'b0;" "assign fresh[2][index] = 1'b1;"

    # Output set 0 shows the floor that floor_pick_recent does not pick
    for width in 2 5; do
        mutant pick_recent_inverted "$width" "if (floor_pick_recent) begin" "if (!floor_pick_recent) begin"
    done

    # The lane registers take set 0 whatever floor_pick_new says
    for width in 2 5; do
        mutant pick_new_ignored "$width" "[floor_pick_new];" "[1'b0];"
    done

    # The lane registers take set 1 whatever floor_pick_new says
    mutant pick_new_always 2 "[floor_pick_new];" "[1'b1];"

    # floor_pick_new selects the other set
    for width in 2 5; do
        mutant pick_new_inverted "$width" "[floor_pick_new];" "[!floor_pick_new];"
    done

    # A linked candidate needs a fresh start as well
    for width in 2 5; do
        mutant linked_masked "$width" \
            "assign occupied_linked[group] = |(candidate_q[3*group +: 3] & linked_q[3*group +: 3]);" \
            "assign occupied_linked[group] = |(present[3*group +: 3] & linked_q[3*group +: 3]);"
    done

    # Fresh candidates that are not linked go ahead of the linked ones
    for width in 2 5; do
        mutant classes_swapped "$width" \
            "assign occupied_linked[group] = |(candidate_q[3*group +: 3] & linked_q[3*group +: 3]);" \
            "assign occupied_linked[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);" 0 \
            "assign occupied_other[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_other[group] = |(candidate_q[3*group +: 3] & linked_q[3*group +: 3]);"
    done

    # Stale candidates get no lane
    for width in 2 5; do
        mutant no_stale "$width" \
            "assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_stale[group] = 1'b0;"
    done

    # Stale candidates go ahead of the fresh ones
    for width in 2 5; do
        mutant stale_first "$width" \
            "assign occupied_other[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_other[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);" 0 \
            "assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_stale[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);"
    done

    # Stale candidates go by start with the fresh ones
    for width in 2 5; do
        mutant stale_by_start "$width" \
            "assign occupied_other[group] = |(present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_other[group] = |(candidate_q[3*group +: 3] & ~linked_q[3*group +: 3]);" 0 \
            "assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
            "assign occupied_stale[group] = 1'b0;"
    done

    # A stale linked candidate counts as stale as well
    mutant stale_linked_twice 2 \
        "assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3] & ~linked_q[3*group +: 3]);" \
        "assign occupied_stale[group] = |(candidate_q[3*group +: 3] & ~present[3*group +: 3]);"

    # Every stale candidate before a group counts, also those left without a lane
    for width in 2 5; do
        mutant stale_uncapped "$width" "stale_before[count] & !fresh_total[LANES - count + 1];" "stale_before[count];"
    done

    # Stale candidates take the lanes that the linked ones leave, ahead of the fresh ones
    for width in 2 5; do
        mutant stale_past_fresh "$width" "assign ahead_of_stale = add(fresh_total, stale_before);" \
            "assign ahead_of_stale = add(linked_total, stale_before);"
    done

    # The next boundary offset counts from one byte after the start
    for width in 2 5; do
        mutant offset "$width" "+ 5'(start_of(member)));" "+ 5'(start_of(member) + 1));"
    done

    # The order lanes give the long-header bit for the digest
    mutant digest 2 "order_digest[set][lane] = order_spans[set][lane][0];" \
        "order_digest[set][lane] = order_spans[set][lane][1];"

    # Count the cases in the order they started, each by its own result line
    wait
    for result in "${cases[@]}"; do
        if grep -q "^PASS " "$result"; then
            passed=$((passed + 1))
        elif grep -q "^FAIL " "$result"; then
            failed=$((failed + 1))
        else
            failed=$((failed + 1))
            echo "FAIL $(basename "$result" .txt) (no result line)"
        fi
    done
    echo "mutation cases took $SECONDS s with JOBS=$jobs"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
