#!/bin/bash
# Further draws of sign-off's sampled DRC windows on the built GDS.
#
#   bash scripts/drc_draws.sh run SEED...       runs `signoff run --only drc --seed SEED`, two at a time,
#                                               each into build/signoff/drc_seedSEED
#   bash scripts/drc_draws.sh summary SEED...   one line a seed from its report.json, then the count
#
# DRC_DRAWS (default build/signoff) is the folder that holds the runs. A seed whose report is missing, unreadable or whose drc check did not pass is a FAIL line, and the
# summary then fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mode=$1; shift
export DRC_DRAWS=${DRC_DRAWS:-build/signoff}
case $mode in
run)
    mkdir -p "$DRC_DRAWS"
    seeds=("$@")
    for ((i = 0; i < ${#seeds[@]}; i += 2)); do
        for seed in "${seeds[@]:i:2}"; do
            signoff run signoff/puffbird_cpe.toml -j 4 --only drc --seed "$seed" \
                --out $DRC_DRAWS/drc_seed$seed > $DRC_DRAWS/drc_seed$seed.log 2>&1 &
        done
        wait
    done
    ;;
summary)
    python3 - "$@" <<'PY'
import json, os, sys
passed = failed = 0
print("seed  drc   violations  stock markers  seconds  GDS SHA-256")
for seed in sys.argv[1:]:
    path = f"{os.environ['DRC_DRAWS']}/drc_seed{seed}/report.json"
    try:
        report = json.load(open(path))
        drc = report["checks"]["drc"]
        gds = next(v for k, v in report["inputs"].items() if k.endswith(".gds"))
        line = (f"{seed:>4}  {drc['status']:<4}  {report['figures']['drc_violations']:>10}  "
                f"{report['figures']['drc_stock_markers']:>13}  {drc['seconds']:>7.0f}  {gds}")
        ok = drc["status"] == "pass"
        windows = [n for n in drc.get("notes", []) if "windows" in n]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        line, ok, windows = f"{seed:>4}  FAIL  no readable report ({error})", False, []
    print(line)
    for note in windows:
        print(f"      {note}")
    if ok:
        passed += 1
    else:
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
PY
    ;;
*)
    echo "usage: drc_draws.sh run|summary SEED..."; exit 2 ;;
esac
