#!/bin/bash
# Cases of scripts/compare_handoff.sh on two small hand-off folders: a SPEF that differs only in its
# *DATE line must pass, and an abstract with one pin moved must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/cases/compare_handoff}
rm -rf "$work" && mkdir -p "$work/a" "$work/b"
printf '*SPEF "IEEE 1481-1998"\n*DATE "08:00:00 Monday"\n*D_NET n1 0.5\n' > "$work/a/x.spef"
printf '*SPEF "IEEE 1481-1998"\n*DATE "09:00:00 Monday"\n*D_NET n1 0.5\n' > "$work/b/x.spef"
printf 'PIN in_data[0]\n  RECT 1.000 244.000 1.072 245.160 ;\n' > "$work/a/x.lef"
cp "$work/a/x.lef" "$work/b/x.lef"
manifest() { (cd "$1" && sha256sum x.lef x.spef) > "$1/manifest.txt"; }
manifest "$work/a"
manifest "$work/b"
status=0
if bash scripts/compare_handoff.sh "$work/a" "$work/b" > "$work/date.log"; then
    echo "PASS compare_handoff: a SPEF that differs only in its date passes"
else
    echo "FAIL compare_handoff: a SPEF that differs only in its date failed"; cat "$work/date.log"; status=1
fi
sed -i 's/1.000 244.000 1.072/1.144 244.000 1.216/' "$work/b/x.lef"
manifest "$work/b"
if bash scripts/compare_handoff.sh "$work/a" "$work/b" > "$work/moved.log"; then
    echo "FAIL compare_handoff: a moved pin passed"; cat "$work/moved.log"; status=1
elif grep -q '^FAIL x.lef: sha256 differs' "$work/moved.log"; then
    echo "PASS compare_handoff: a moved pin fails"
else
    echo "FAIL compare_handoff: the moved pin failed for another reason"; cat "$work/moved.log"; status=1
fi
exit $status
