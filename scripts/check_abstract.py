#!/usr/bin/env python3
"""Abstract check"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_list import LefError, place, read_lef

HERE = os.path.dirname(os.path.abspath(__file__))
SETUP = os.path.join(HERE, "..", "flow", "setup.tcl")

DESIGN = "puffbird_cpe"
SIZE_TOLERANCE = 0.0005
MIDLINE_TOLERANCE = 5.0

CLOCK_PINS = ["seg_rst_n", "seg_clk", "shift_clk", "core_clk", "core_rst_n"]


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def setting(name):
    with open(SETUP) as handle:
        match = re.search(rf"^set {name} (\S+)", handle.read(), re.M)
    if not match:
        raise LefError(f"{SETUP} does not set {name}")
    return match.group(1)


failures = 0


def check(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def first(names, count=5):
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_abstract.py BLOCK.lef")
    path = sys.argv[1]
    print(f"abstract: reading {path}")
    try:
        north_layer = setting("pin_layer_north")
        west_layer = setting("pin_layer_west")
        chains = int(setting("scan_chains"))
        # The outline is frozen with the RTL in the flow's settings, as sites and rows inside the margin
        margin = float(setting("core_margin"))
        die_width = int(setting("core_sites")) * float(setting("site_width")) + 2 * margin
        die_height = int(setting("core_rows")) * float(setting("row_height")) + 2 * margin
        macro, size, pins = read_lef(path)
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL abstract not read: {error}")
        sys.exit(1)

    # Expected ports: the north edge in the hub's order, test ports on the west edge
    ingress = ["in_valid", *bits("in_data", 256), *bits("in_conn", 11), *bits("in_seq", 32), *bits("in_bytes", 6),
               *bits("in_time", 48), "in_gap", "in_ready"]
    egress = ["out_valid", *bits("out_data", 256), "out_ready"]
    north = ingress + CLOCK_PINS + egress
    west = ["test_mode", "scan_en"]
    for chain in range(chains):
        west += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    outputs = {"in_ready", "out_valid", *bits("out_data", 256), *bits("scan_out", chains)}

    # Outline
    check(macro == DESIGN, f"macro {macro}, expected {DESIGN}")
    width, height = size
    check(abs(width - die_width) <= SIZE_TOLERANCE and abs(height - die_height) <= SIZE_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um, frozen die {die_width:.3f} x {die_height:.3f} um")

    # Port set and directions
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name in north + west if name not in signals]
    extra = sorted(signals - set(north) - set(west))
    check(not missing and not extra,
          f"{len(signals)} signal pins, {len(north) + len(west)} expected "
          f"(missing: {first(missing) or 'none'}; unexpected: {first(extra) or 'none'})")
    wrong = [name for name in north + west if name in pins
             and pins[name]["direction"] != ("OUTPUT" if name in outputs else "INPUT")]
    check(not wrong, f"pin directions ({len(wrong)} wrong: {first(wrong) or 'none'})")
    supplies = {pin["use"] for pin in pins.values() if pin["shapes"]}
    check({"POWER", "GROUND"} <= supplies, "power and ground pins with shapes")

    # North edge: layer, edge and the hub's order from the west
    places = {name: place(pins[name], size) for name in north + west if name in pins}
    previous = None
    misplaced = []
    for name in north:
        if name not in places:
            continue
        edge, layer, x, _ = places[name]
        if edge != "north" or layer != north_layer or (previous is not None and x <= previous):
            misplaced.append(name)
        previous = x
    absent = [name for name in north if name not in places]
    check(not absent and not misplaced,
          f"{len(north)} north pins on {north_layer}, west to east in the hub's order "
          f"({len(misplaced)} out of place: {first(misplaced) or 'none'})")

    # Halves of the north edge and the clocks at the midline
    midline = width / 2
    west_half = [name for name in ingress if name in places and places[name][2] >= midline]
    east_half = [name for name in egress if name in places and places[name][2] <= midline]
    check(not west_half and not east_half,
          f"ingress in the west half and egress in the east half of the north edge "
          f"({len(west_half) + len(east_half)} across: {first(west_half + east_half) or 'none'})")
    clocks = [places[name][2] for name in CLOCK_PINS if name in places]
    if len(clocks) == len(CLOCK_PINS):
        middle = (min(clocks) + max(clocks)) / 2
        check(abs(middle - midline) < MIDLINE_TOLERANCE,
              f"clock and reset pins centred at x = {middle:.1f} um, midline {midline:.1f} um")
    else:
        check(False, f"clock and reset pins centred at the midline ({len(CLOCK_PINS) - len(clocks)} missing)")

    # West edge
    elsewhere = [name for name in west if name in places and (places[name][0] != "west" or places[name][1] != west_layer)]
    absent = [name for name in west if name not in places]
    check(not absent and not elsewhere,
          f"{len(west)} test pins on the west edge on {west_layer} ({len(elsewhere)} elsewhere: {first(elsewhere) or 'none'})")

    if failures:
        print(f"abstract: {failures} failed")
        sys.exit(1)
    print("abstract: all passed")


main()
