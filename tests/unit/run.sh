#!/bin/bash
# Unit testbenches of every unit
set -u
cd "$(dirname "$0")/../.."

status=0
for suite in tests/unit/*/run.sh; do
    echo "== $suite"
    bash "$suite" || status=1
done
exit $status
