#!/bin/bash
# Project test run
set -u
cd "$(dirname "$0")/.."

log_dir=${CHECK_LOGS:-build/check}
mkdir -p "$log_dir"
passed=0
failed=0
missed=0

# Only the equivalence check may be listed as a whole step, because it gives one verdict and its row then names
# all that it excuses. The flow gate and sign-off list their misses by item, so a row under the name of any
# other step fails that step instead of hiding it.
whole_step_rows="eqcheck"

# Look up an own row of signoff/pending (key without a colon)
listed_reason() {
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

# Run one step and judge it. The verdict block goes to NAME.verdict and is printed in one piece, and the outcome
# (pass, fail or miss) to NAME.outcome, so that steps of several groups can run at once.
step() {
    local name=$1
    shift
    local started=$SECONDS
    local verdict_file=$log_dir/$name.verdict
    rm -f "$log_dir/$name.outcome"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        local outcome=pass
    else
        local outcome=fail
    fi
    local reason
    reason=$(listed_reason "$name")
    local seconds=$((SECONDS - started))
    {
        echo "== $name: $*"
        if [ -n "$reason" ] && [[ " $whole_step_rows " != *" $name "* ]]; then
            echo "FAIL $name (${seconds} s): signoff/pending lists the whole step, whose misses must be listed by item"
            tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
            outcome=fail
        elif [ "$outcome" = pass ] && [ -n "$reason" ]; then
            echo "PASS $name (${seconds} s); its row in signoff/pending is no longer needed and should be removed"
        elif [ "$outcome" = pass ]; then
            echo "PASS $name (${seconds} s)"
            grep -E '^(listed|note:) ' "$log_dir/$name.log" | sed 's/^/    /'
        elif [ -n "$reason" ]; then
            echo "MISS $name (${seconds} s): listed in signoff/pending: $reason"
            tail -n 5 "$log_dir/$name.log" | sed 's/^/    /'
            outcome=miss
        else
            echo "FAIL $name (${seconds} s); its failed cases and last lines of $log_dir/$name.log:"
            grep -E '^ *FAIL' "$log_dir/$name.log" | head -n 20 | sed 's/^/    /'
            echo "    ..."
            tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
        fi
    } > "$verdict_file"
    cat "$verdict_file"
    echo "$outcome" > "$log_dir/$name.outcome"
}

run_step() {
    local name=$1
    case $name in
        lint) step lint make lint ;;
        unit) step unit make unit ;;
        bench) step bench bash tests/bench/run.sh ;;
        signoff-function) step signoff-function python3 scripts/signoff_listed.py signoff-function make signoff-function ;;
        flow) step flow make route ;;
        flow-gate) step flow-gate python3 scripts/flow_gate.py 6_route "${FLOW_REPORTS:-build/flow/reports}" ;;
        early) step early make early ;;
        floorplan) step floorplan make check-floorplan ;;
        eqcheck) step eqcheck make eqcheck ;;
        *) step "$name" make "$name" ;;
    esac
}

# Groups of steps: the steps of one group run in turn, the groups at once. The groups share no build folder:
# unit builds under build/seg and build/verifier, reset under build/tb/reset*, the bench under build/tb (its
# binary under build/tb/verilator), the sign-off steps under build/signoff/function, and the layout steps under
# build/flow and build/eqcheck.
# CHECK_STEPS runs the given steps in turn, in one group.
if [ -n "${CHECK_STEPS:-}" ]; then
    groups=("$CHECK_STEPS")
else
    groups=("lint unit reset" "bench" "signoff-function" "test-flow-gate flow flow-gate early floorplan eqcheck")
fi

pids=()
for group in "${groups[@]}"; do
    (
        for name in $group; do
            run_step "$name"
        done
    ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Count the outcomes in the order of the groups; a step with no outcome did not finish and fails
echo "== summary"
for group in "${groups[@]}"; do
    for name in $group; do
        outcome=$(cat "$log_dir/$name.outcome" 2>/dev/null || echo none)
        case $outcome in
            pass) passed=$((passed + 1)) ;;
            miss) missed=$((missed + 1)) ;;
            fail) failed=$((failed + 1)) ;;
            *) echo "FAIL $name: the step gave no outcome"; failed=$((failed + 1)) ;;
        esac
        echo "$outcome $name"
    done
done

echo "$passed passed, $failed failed, $missed skipped"
[ "$failed" -eq 0 ]
