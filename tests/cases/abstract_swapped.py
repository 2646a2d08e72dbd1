#!/usr/bin/env python3
"""Abstract check case: two ingress pins swapped"""
import os
import re
import sys

PINS = ("in_data[0]", "in_data[1]")


def port_span(text, name):
    """Start and end of the PORT ... END block of one pin"""
    pin = re.search(rf"^\s*PIN {re.escape(name)}\s*$", text, re.M)
    if not pin:
        sys.exit(f"no pin {name} in the abstract")
    port = re.compile(r"^\s*PORT\s*$.*?^\s*END\s*$", re.M | re.S).search(text, pin.end())
    if not port:
        sys.exit(f"no port shapes for pin {name}")
    return port.start(), port.end()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_swapped.py IN.lef OUT.lef")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # Give each pin the other's shapes
    spans = sorted(port_span(text, name) for name in PINS)
    (start_a, end_a), (start_b, end_b) = spans
    swapped = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
    if swapped == text:
        sys.exit("the swap changed nothing")
    # Write beside the output and move over it, so that the input may be the output and a link is not written through
    scratch = sys.argv[2] + ".new"
    with open(scratch, "w") as handle:
        handle.write(swapped)
    os.replace(scratch, sys.argv[2])
    print(f"swapped the shapes of {PINS[0]} and {PINS[1]}")


main()
