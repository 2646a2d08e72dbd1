#!/bin/sh
# Testbench run in Poppy
set -u
list=$1
work=$2
shift 2
mkdir -p "$work"

# Poppy simulates in four states: registers and memories start unknown
# until the resets act, which Verilator's two states would hide.
exec poppy sim -f "$list" --top puffbird_tb --timescale 1ns/1ps --threads 4 --cache "$work/cache" "$@"
