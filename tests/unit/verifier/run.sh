#!/bin/bash
# Filter and verifier unit tests
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
work=$root/build/verifier/unit
mkdir -p "$work"

# Run the benches, or with "bad" the filter bench on broken copies of the filter
mode=${1:-benches}
if [ "$mode" != benches ] && [ "$mode" != bad ]; then
    echo "usage: $0 [bad]"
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

# Build a bench under its own name
build() {
    local name=$1
    local top=$2
    shift 2
    local dir=$work/$name
    echo "build $name"
    rm -rf "$dir"
    mkdir -p "$dir"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" -o "$top" \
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
# text changed, or only the one of them given by number. The bench must end
# with its own FAIL line, and a change that does not apply, a failed build
# or a bench that stops early fails the case.
broken() {
    local name=$1
    local width=$2
    local from=$3
    local to=$4
    local occurrence=${5:-0}
    local copy=$work/copies/$name.sv
    local case_name=bad_${name}_$width
    local log=$work/$case_name/run.log
    mkdir -p "$work/copies"
    FROM=$from TO=$to NTH=$occurrence perl -pe \
        'if (index($_, $ENV{FROM}) >= 0 && (!$ENV{NTH} || ++$seen == $ENV{NTH})) { s/\Q$ENV{FROM}\E/$ENV{TO}/ }' \
        rtl/filter.sv > "$copy"
    if cmp -s rtl/filter.sv "$copy" || ! grep -qF -- "$to" "$copy"; then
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
    # Boundary spans get no lane of their own
    for width in 2 5; do
        broken no_boundary "$width" "boundary_valid[slot] = |expected_hit[slot];" "boundary_valid[slot] = 1'b0;"
    done

    # The boundary after the pending header keeps the order of start
    for width in 2 5; do
        broken no_second "$width" "expected.second_possible = track.known && track.remain <= 25'd8;" \
            "expected.second_possible = 1'b0;"
    done

    # The second boundary goes ahead of the first, in the lane loop alone
    broken swapped 2 "for (int slot = 0; slot < EXPECTED; slot++) begin" \
        "for (int slot = 1; slot <= EXPECTED; slot += slot % 2 == 1 ? -1 : 3) begin" 3

    # Only remain[6:0] is compared, so a boundary 128 bytes on reads as one in the beat
    broken low_remain 2 "expected.first_possible  = track.remain <= 25'd8;" \
        "expected.first_possible  = track.remain[6:0] <= 7'd8;"

    # The lanes in order of start carry PLEN from one byte too far on
    broken plen 2 "window_late[8*start_of(member)+32 +: 24]" "window_late[8*start_of(member)+40 +: 24]"

    # A hunting stream with a pending header gets boundary lanes
    broken hunt 2 "if (track.sync && track.pending) begin" "if (track.pending) begin"

    # The alternative's boundaries get no lane
    for width in 2 5; do
        broken no_alternative "$width" "_possible & boundary_alternative_valid[view]," "_possible & 1'b0,"
    done

    # The alternative's boundaries go ahead of the prediction's
    for width in 2 5; do
        broken alternative_first "$width" "for (int slot = 0; slot < EXPECTED; slot++) begin" \
            "for (int slot = 2; slot >= 0; slot = slot == 3 ? 0 : slot == 1 ? -1 : slot + 1) begin" 3
    done

    # A boundary of the alternative that the prediction has gets a second lane
    for width in 2 5; do
        broken alternative_twice "$width" "assign expected_hit[slot][index] = hit & !expected_hit[0][index] & !expected_hit[1][index];" \
            "assign expected_hit[slot][index] = hit;"
    done

    # The alternative counts while not valid
    broken alternative_always 2 "_possible & boundary_alternative_valid[view]," "_possible,"

    # The lanes follow the view that the predictor did not select
    for width in 2 5; do
        broken other_view "$width" "[boundary_loop];" "[!boundary_loop];"
    done

    # Linked candidates go by start with the others
    for width in 2 5; do
        broken unlinked "$width" "linked_q <= linked;" "linked_q <= '0;"
    done

    # A header before the tail links a candidate
    broken link_tail 2 "header.plausible & (tail_count >= 7'(96 - start));" "header.plausible;"

    # Every other candidate ahead of a group counts, also those left without a lane
    broken uncapped 2 "other_before[count] & !linked_total[LANES - count + 1];" "other_before[count];"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
