#!/bin/sh
# Four-state simulation of one testbench top
set -u
list=$1
work=$2
top=$3
shift 3
mkdir -p "$work"

# Registers and memories start unknown, so a missing reset shows as X.
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 4 --cache "$work/cache" "$@"
