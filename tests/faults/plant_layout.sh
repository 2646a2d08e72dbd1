#!/bin/sh
# Layout fault from a check case

# Usage: tests/faults/plant_layout.sh CASE LAYOUT.def
set -eu
cd "$(dirname "$0")/../.."

case=$1
layout=$2
work=build/faults
mkdir -p "$work"
[ -f "$layout" ] || { echo "fault $case: no layout $layout"; exit 1; }

# take the flow's settings as the Makefile gives them
export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export FLOW_BUILD="${FLOW_BUILD:-$PWD/build/flow}"
export CONSTRAINTS_DIR="${CONSTRAINTS_DIR:-$PWD/constraints}"
export THREADS=4

# damage a copy with the case script
echo "fault $case: damaging $layout"
if ! LAYOUT_DEF=$layout BAD_DEF=$work/$case.def openroad -exit -no_init -threads 4 tests/cases/$case.tcl \
    > "$work/$case.log" 2>&1; then
  tail -n 20 "$work/$case.log"
  echo "fault $case: the case script failed"
  exit 1
fi

# The damaged copy replaces the layout itself, so run this only in sign-off's copy of the project and its build.
# Moving it over the layout replaces a link rather than writing through it.
mv "$work/$case.def" "$layout"
echo "fault $case: planted in $layout"
