#!/usr/bin/env python3
"""Equivalence case: the gate of in_ready swapped"""
import re
import sys

netlist, bad = sys.argv[1:3]
text = open(netlist).read()
cells = list(re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S))
opposites = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}


def driver(net):
    for cell in cells:
        if re.search(r"\.(Y|QN)\(\s*" + re.escape(net) + r"\s*\)", cell.group(3)):
            return cell
    sys.exit(f"swapped_gate: nothing drives {net} in {netlist}")


# Follow in_ready back through buffers and inverters to its two-input gate. That gate combines the
# early reset with the stall flop, and the two differ in reset and for one edge after it.
cell = driver("in_ready")
while re.match(r"(BUF|INV|HB)", cell.group(1)):
    cell = driver(re.search(r"\.A\(\s*(\S+?)\s*\)", cell.group(3)).group(1))
master = cell.group(1)
kind = re.match(r"[A-Z]+2", master)
if not kind or kind.group(0) not in opposites:
    sys.exit(f"swapped_gate: in_ready comes from {master} {cell.group(2)}, which has no opposite here")

# Swap the cell for its opposite of the same size and flavor
twin = opposites[kind.group(0)] + master[kind.end():]
text = text[:cell.start(1)] + twin + text[cell.end(1):]
open(bad, "w").write(text)
print(f"swapped_gate: {master} {cell.group(2)} is now {twin} in {bad}")
