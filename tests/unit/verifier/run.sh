#!/bin/bash
# Filter and verifier unit tests
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
work=$root/build/verifier/unit
mkdir -p "$work"

rtl=(rtl/puffbird_pkg.sv rtl/filter.sv rtl/verifier.sv)
passed=0
failed=0

# Record one result line
report() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $1"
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

# Build a bench, run it and look for its own PASS line
bench() {
    local name=$1
    local top=$2
    shift 2
    local dir=$work/$name
    local log=$dir/run.log
    echo "build $name"
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" -o "$top" \
            --top-module "$top" "$@" > "$dir/build.log" 2>&1; then
        report "$name" fail "$dir/build.log"
        return
    fi
    echo "run $name"
    if timeout 120 "$dir/obj/$top" > "$log" 2>&1 && grep -q "^PASS $top" "$log" && ! grep -q "^FAIL" "$log"; then
        report "$name" pass
    else
        report "$name" fail "$log"
    fi
}

lint lint_filter_2 -GVERIFIERS=2 --top-module filter rtl/puffbird_pkg.sv rtl/filter.sv
lint lint_filter_5 -GVERIFIERS=5 --top-module filter rtl/puffbird_pkg.sv rtl/filter.sv
lint lint_verifier --top-module verifier rtl/puffbird_pkg.sv rtl/verifier.sv

bench verifier verifier_tb "${rtl[@]}" tests/unit/verifier/verifier_tb.sv
bench filter_2 filter_tb -GVERIFIERS=2 "${rtl[@]}" tests/unit/verifier/filter_tb.sv
bench filter_5 filter_tb -GVERIFIERS=5 "${rtl[@]}" tests/unit/verifier/filter_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
