#!/bin/bash
# Release run: everything from committed files in a clean checkout with an empty build folder.
#
#   bash scripts/release.sh [REFERENCE]
#
# REFERENCE is the hand-off folder of an earlier build of the same layout (its manifest.txt and GDS).
#
# 1. the layout, its GDS and every view that sign-off compares with a committed one ([[rebuilt]]);
# 2. the whole sign-off with the release bars (signoff run --release: every check and the release-only
#    faults; the record check compares the figures with runs/signoff.csv and records nothing), while the
#    project's own checks that need no sign-off parasitics run beside it;
# 3. the gate-level OCC check on sign-off's parasitics, the hand-off set with its manifest, the abstract
#    check with its bad case and the model-versus-flat comparison;
# 4. the hand-off set against REFERENCE's manifest, file by file (scripts/compare_handoff.sh).
# Each step's exit status is kept in build/release/steps.txt; the script ends with the count of steps
# passed and failed, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${1:-}
out=build/release
if [ -n "$(git status --porcelain)" ]; then
    echo "release: the checkout has changes; the release is built from a clean one"; exit 2
fi
if [ -d build ] && [ -n "$(ls -A build/ 2>/dev/null)" ]; then
    echo "release: build/ is not empty; the release starts from an empty build folder"; exit 2
fi
mkdir -p $out
commit=$(git rev-parse HEAD)
echo "commit $commit" > $out/steps.txt
passed=0
failed=0

step() {
    local name=$1; shift
    local start=$(date +%s)
    echo "release: $name ($(date -u +%H:%M:%S))"
    "$@" > $out/$name.log 2>&1
    local status=$?
    local minutes=$(( ($(date +%s) - start + 59) / 60 ))
    if [ $status -eq 0 ]; then
        passed=$((passed + 1)); echo "PASS $name ($minutes min)" | tee -a $out/steps.txt
    else
        failed=$((failed + 1)); echo "FAIL $name ($minutes min, exit $status)" | tee -a $out/steps.txt
        tail -n 20 $out/$name.log
    fi
    return $status
}

# Every view that sign-off's rebuilt check compares ([[rebuilt]] of signoff/handoff.toml) must stand built
views_built() {
    local listed=0 missing=0 file
    for file in $(sed -n 's/^built *= *"\(.*\)"$/\1/p' signoff/handoff.toml); do
        listed=$((listed + 1))
        [ -f "$file" ] || { echo "missing $file"; missing=$((missing + 1)); }
    done
    echo "$listed views listed, $missing missing"
    [ $listed -gt 0 ] && [ $missing -eq 0 ]
}

# 1. Layout and the views that sign-off compares with the committed ones
if ! step layout make gds handoff-views || ! step views views_built; then
    echo "$passed passed, $failed failed"; exit 1
fi

# 2. Sign-off with the release bars, and beside it the own checks that read the flow's parasitics
own_checks() {
    step checks make checks
    step reset bash tests/reset/run.sh
    step occ bash tests/occ/run.sh
    step scan bash tests/scan/run.sh
}
own_checks > $out/own_checks.out 2>&1 &
own=$!
step signoff signoff run signoff/puffbird_cpe.toml -j 4 --release --out build/signoff/puffbird_cpe
wait $own
cat $out/own_checks.out
passed=$((passed + $(grep -c '^PASS ' $out/own_checks.out)))
failed=$((failed + $(grep -c '^FAIL ' $out/own_checks.out)))
tail -n 1 $out/signoff.log | tee $out/verdict.txt

# 3. Gate-level OCC check, hand-off set, abstract check and model comparison
step occ-gate make occ-gate
step handoff make handoff
step abstract make check-abstract test-check-abstract
step compare-views make compare-views

# 4. Checksums against the reference, file by file
if [ -n "$reference" ]; then
    step compare bash scripts/compare_handoff.sh "$reference" build/handoff
fi

echo "$passed passed, $failed failed" | tee -a $out/steps.txt
[ $failed -eq 0 ]
