#!/usr/bin/env python3
"""Integration tables"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "capture")
NOMINAL_SUPPLY_V = 0.7


def fail(text):
    sys.exit(f"integration_tables: FAIL {text}")


def note(text):
    print(f"integration_tables: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True, check=True).stdout


def bus(name):
    return name.split("[", 1)[0]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


# Find the commits whose tracked sources match a build's recorded checksums
def matching_commits(recorded, depth=400):
    tracked = sorted(path for path in recorded if not path.startswith("build/"))
    if not tracked:
        return []
    sums = {}
    matches = []
    for commit in git("rev-list", f"--max-count={depth}", "HEAD").split():
        blobs = {}
        for line in git("ls-tree", "-r", commit, "--", *tracked).splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        if set(blobs) != set(tracked):
            continue
        ok = True
        for path, blob in blobs.items():
            if blob not in sums:
                content = subprocess.run(["git", "-C", str(ROOT), "cat-file", "blob", blob],
                                         capture_output=True, check=True).stdout
                sums[blob] = hashlib.sha256(content).hexdigest()
            if sums[blob] != recorded[path]:
                ok = False
                break
        if ok:
            matches.append(commit)
    return matches


def stamp_checksums(flow):
    recorded = {}
    for stamp in sorted(glob.glob(str(flow / "stamps" / "*"))):
        for line in Path(stamp).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and len(fields[0]) == 64:
                recorded[fields[1]] = fields[0]
    return recorded


def describe_commits(matches):
    if not matches:
        return None
    newest = git("log", "-1", "--format=%h", matches[0]).strip()
    if len(matches) == 1:
        return newest
    oldest = git("log", "-1", "--format=%h", matches[-1]).strip()
    return f"{newest} (sources unchanged since {oldest})"


# Read the layout's outline and pins from the DEF, up to the end of its PINS section
def read_def_pins(path):
    units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if line.startswith("    - "):
                    current = {"name": words[1], "direction": "", "layer": "", "use": "SIGNAL"}
                    pins[words[1]] = current
                    if "DIRECTION" in words:
                        current["direction"] = words[words.index("DIRECTION") + 1]
                    if "USE" in words:
                        current["use"] = words[words.index("USE") + 1]
                elif current is not None and "LAYER" in words and not current["layer"]:
                    current["layer"] = words[words.index("LAYER") + 1]
                elif current is not None and ("FIXED" in words or "PLACED" in words):
                    at = words.index("FIXED" if "FIXED" in words else "PLACED")
                    current["x"] = int(words[at + 2])
                    current["y"] = int(words[at + 3])
    if units is None or die is None or not pins:
        fail(f"{path}: no UNITS, DIEAREA or PINS")
    return units, die, pins


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def expected_north_order():
    def bits(name, width):
        return [f"{name}[{index}]" for index in range(width)]
    ingress = ["in_valid", *bits("in_data", 256), *bits("in_conn", 11), *bits("in_seq", 32), *bits("in_bytes", 6),
               *bits("in_time", 48), "in_gap", "in_ready"]
    clocks = ["seg_rst_n", "seg_clk", "shift_clk", "core_clk", "core_rst_n"]
    egress = ["out_valid", *bits("out_data", 256), "out_ready"]
    return ingress, clocks, egress


# Collapse a run of pins into rows of one bus at one pitch
def pin_runs(ordered, along, units):
    runs = []
    for pin in ordered:
        name = pin["name"]
        position = pin[along] / units
        last = runs[-1] if runs else None
        if last and bus(name) == last["bus"] and bit(name) is not None and last["last_bit"] is not None \
                and bit(name) == last["last_bit"] + 1 and pin["layer"] == last["layer"]:
            step = round(position - last["end"], 4)
            if last["pitch"] is None or abs(step - last["pitch"]) < 1e-4:
                last["pitch"] = step
                last["end"] = position
                last["last_bit"] = bit(name)
                last["count"] += 1
                continue
        runs.append({"bus": bus(name), "first_bit": bit(name), "last_bit": bit(name), "start": position,
                     "end": position, "pitch": None, "count": 1, "layer": pin["layer"],
                     "direction": pin["direction"]})
    return runs


def run_name(run):
    if run["first_bit"] is None:
        return run["bus"]
    if run["count"] == 1:
        return f"{run['bus']}[{run['first_bit']}]"
    return f"{run['bus']}[{run['first_bit']}:{run['last_bit']}]"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell) if str(cell) else
                         ("   * -" if index == 0 else "     -"))
    lines.append("")
    return lines


# Name a build file as the project's build folder does
SHOWN = {}


def shown(path):
    text = str(path)
    for base, name in SHOWN.items():
        if text.startswith(base + os.sep):
            return name + text[len(base):]
    return text


def header_comment(inputs):
    lines = [".. Generated by scripts/integration_tables.py from:"]
    lines += [f"   {shown(item)}" for item in inputs]
    lines += ["   Do not edit. Run the script again to regenerate.", ""]
    return lines


def write(out_dir, name, inputs, body):
    path = out_dir / name
    path.write_text("\n".join(header_comment(inputs) + body).rstrip() + "\n")
    note(f"wrote {path}")


# Pins, in the hub's order on the north edge and by edge elsewhere
def pins_tables(layout_def, layout_label, out_dir):
    note(f"reading pins from {layout_def}")
    units, die, pins = read_def_pins(layout_def)
    signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        if "x" not in pin:
            fail(f"pin {pin['name']} has no position in {layout_def}")
        pin["side"] = side_of(pin, die)
    north = sorted((pin for pin in signals if pin["side"] == "north"), key=lambda pin: pin["x"])
    ingress, clocks, egress = expected_north_order()
    expected = ingress + clocks + egress
    found = [pin["name"] for pin in north]
    if found != expected:
        first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
        fail(f"north edge is not in the hub's order: position {first} holds "
             f"{found[first] if first < len(found) else 'nothing'}, expected "
             f"{expected[first] if first < len(expected) else 'nothing'}")
    note(f"north edge holds {len(north)} pins in the hub's order")
    midline = (die[2] - die[0]) / 2 / units
    clock_x = [pins[name]["x"] / units for name in clocks]
    centre = (min(clock_x) + max(clock_x)) / 2
    if abs(centre - midline) > 0.5:
        fail(f"clock and reset pins centred at x = {centre:.3f} um, not at the midline {midline:.3f} um")

    rows = []
    for edge, along in (("north", "x"), ("west", "y"), ("east", "y"), ("south", "x")):
        ordered = sorted((pin for pin in signals if pin["side"] == edge), key=lambda pin: pin[along],
                         reverse=(edge in ("west", "east")))
        for run in pin_runs(ordered, along, units):
            pitch = f"{abs(run['pitch']):.3f}" if run["pitch"] is not None else ""
            axis = "x" if along == "x" else "y"
            if run["count"] == 1:
                place = f"{axis} = {run['start']:.3f}"
            else:
                place = f"{axis} = {run['start']:.3f} to {run['end']:.3f}"
            rows.append([f"``{run_name(run)}``", run["direction"].lower(), edge, place, pitch, run["layer"],
                         run["count"]])
    die_text = f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"
    body = [f"Pins of {layout_label}, die {die_text}, origin at the lower-left corner. "
            f"Positions are pin centres in um, listed from the west on the north edge and from the north on "
            f"the west edge. The north edge's order was checked against the hub's order.", ""]
    body += table(["Port", "Dir", "Edge", "Position (um)", "Pitch (um)", "Layer", "Pins"], rows,
                  [22, 8, 8, 26, 10, 8, 8])
    write(out_dir, "pins.rst", [str(layout_def)], body)

    csv_path = out_dir / "pins.csv"
    with open(csv_path, "w") as handle:
        handle.write(f"# Generated by scripts/integration_tables.py from {shown(layout_def)}; do not edit.\n")
        handle.write("port,direction,edge,x_um,y_um,layer\n")
        for edge in ("north", "west", "east", "south"):
            along = "x" if edge in ("north", "south") else "y"
            for pin in sorted((pin for pin in signals if pin["side"] == edge), key=lambda pin: pin[along],
                              reverse=(edge in ("west", "east"))):
                handle.write(f"{pin['name']},{pin['direction'].lower()},{edge},{pin['x'] / units:.3f},"
                             f"{pin['y'] / units:.3f},{pin['layer']}\n")
    note(f"wrote {csv_path}")
    return die_text


# Clock insertion per mode and corner from make check-clocks
def clock_tables(flow, final_def, commit, out_dir):
    report = flow / "reports" / "clock_tree.txt"
    if not report.exists():
        fail(f"no clock report {report}; run make check-clocks")
    measured = {}
    macros = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) < 7:
            continue
        mode, corner, domain, count, latest, skew = fields[:6]
        entry = (int(count), float(latest), float(skew), " ".join(fields[6:]))
        if fields[6] in ("PASS", "FAIL"):
            measured[(mode, corner, domain)] = entry
        else:
            macros[(mode, corner, domain)] = entry
    layouts = set()
    for mode in MODES:
        for corner in ("ss", "ff"):
            log = flow / "logs" / f"clock_tree_{mode}_{corner}.log"
            if not log.exists():
                fail(f"no log {log}")
            found = re.search(r"Reading DEF file: (\S+)", log.read_text())
            if not found:
                fail(f"{log} names no DEF")
            layouts.add(found.group(1))
            for domain in ("u_occ_seg", "u_occ_core"):
                if (mode, corner, domain) not in measured:
                    fail(f"{report} has no line for {mode} {corner} {domain}")
    if len(layouts) != 1:
        fail(f"the clock logs read several layouts: {sorted(layouts)}")
    layout = layouts.pop()
    measured_def = ROOT / layout if not os.path.isabs(layout) else Path(layout)
    if not measured_def.exists():
        measured_def = flow / Path(layout).name
    current = Path(layout).name == final_def.name and report.stat().st_mtime >= final_def.stat().st_mtime
    failures = [key for key, entry in measured.items() if entry[3] != "PASS"]

    rows = []
    pins = {"u_occ_seg": "seg_clk", "u_occ_core": "core_clk"}
    for mode in MODES:
        for domain in ("u_occ_seg", "u_occ_core"):
            pin = "shift_clk" if mode == "shift" else pins[domain]
            row = [mode, f"``{pin}``", f"``{domain}``"]
            for corner in ("ss", "ff"):
                count, latest, skew, verdict = measured[(mode, corner, domain)]
                row.append(f"{latest - skew:.1f} to {latest:.1f}")
            row.append(f"{max(measured[(mode, corner, domain)][2] for corner in ('ss', 'ff')):.1f}")
            row.append(f"{measured[(mode, 'ss', domain)][0]:,}")
            rows.append(row)
    macro_rows = []
    for mode in MODES:
        for domain in ("u_occ_seg", "u_occ_core"):
            if (mode, "ss", domain) in macros:
                row = [mode, f"``{domain}``", macros[(mode, "ss", domain)][0]]
                for corner in ("ss", "ff"):
                    count, latest, skew, _ = macros[(mode, corner, domain)]
                    row.append(f"{latest - skew:.1f} to {latest:.1f}")
                macro_rows.append(row)

    if current:
        source = f"``make check-clocks`` on ``{layout}``, the layout of commit {commit}"
    else:
        source = (f"``make check-clocks`` on ``{layout}`` of the build of commit {commit}, which is not the "
                  f"final layout ``{final_def.name}``. Run ``make check-clocks`` again before you use these figures")
    body = [f"Insertion delay from the clock pin through the OCC to the flop and macro clock pins, as the "
            f"earliest to the latest rising-edge arrival in ps, with the skew of each domain. Source: {source}.", ""]
    body += table(["Mode", "Clock pin", "Domain", "SS (ps)", "FF (ps)", "Skew, worst (ps)", "Clock pins"], rows,
                  [10, 14, 16, 18, 18, 12, 12])
    body += ["The memory macro clock pins, which are counted in the rows above, arrive as follows.", ""]
    body += table(["Mode", "Domain", "Macro clock pins", "SS (ps)", "FF (ps)"], macro_rows)
    if failures:
        body += [f"The report marks {len(failures)} rows as failed.", ""]
    write(out_dir, "clocks.rst", [str(report), *sorted(str(path) for path in (flow / "logs").glob("clock_tree_*.log"))],
          body)
    return current, layout


# Port groups in interface order, and the timing of each from sign-off's per-endpoint slack
PORT_GROUPS = [
    ("in_valid", "in"), ("in_data", "in"), ("in_conn", "in"), ("in_seq", "in"), ("in_bytes", "in"),
    ("in_time", "in"), ("in_gap", "in"), ("in_ready", "out"), ("out_valid", "out"), ("out_data", "out"),
    ("out_ready", "in"), ("seg_rst_n", "in"), ("core_rst_n", "in"), ("scan_in", "in"), ("scan_out", "out"),
]


def read_sta(path):
    worst = {}
    constraint = defaultdict(set)
    ended = False
    with open(path) as handle:
        for line in handle:
            kind = line[:line.find("\t")]
            if kind == "slack":
                fields = line.rstrip("\n").split("\t")
                check, slack, endpoint, startpoint = fields[2].split()[-1], float(fields[4]), fields[5], fields[6]
                end_bus = bus(endpoint) if "/" not in endpoint else None
                start_bus = bus(startpoint) if "/" not in startpoint else None
                for group, direction in PORT_GROUPS:
                    if (direction == "out" and end_bus == group) or (direction == "in" and start_bus == group):
                        key = (group, check)
                        count, low = worst.get(key, (0, None))
                        worst[key] = (count + 1, slack if low is None else min(low, slack))
            elif kind == "sdc" and ("set_input_delay" in line[:24] or "set_output_delay" in line[:25]):
                fields = line.rstrip("\n").split("\t")
                if "-max" not in fields:
                    continue
                value = float(fields[2])
                clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
                port = fields[-1].replace("ports:", "")
                word = "input" if fields[1] == "set_input_delay" else "output"
                constraint[bus(port)].add(f"{word} delay {value * 1000:.0f} ps on ``{clock}``")
            elif kind == "sdc" and line.startswith("sdc\tset_max_delay"):
                fields = line.rstrip("\n").split("\t")
                value = float(fields[-1])
                for port in re.findall(r"ports:([^\s{}]+)", line):
                    constraint[bus(port)].add(f"max delay {value * 1000:.0f} ps")
            elif kind == "end":
                ended = True
    if not ended:
        fail(f"{path} has no end line; the timing step has not finished")
    return worst, constraint


def slack_tables(signoff, label, out_dir):
    timing = signoff / "timing"
    corners = sorted({path.parent.name for path in timing.glob("*/*/sta.tsv")},
                     key=lambda name: {"SS": 0, "FF": 1, "TT": 2}.get(name, 3))
    if not corners:
        fail(f"no sta.tsv under {timing}")
    inputs = []
    body = [f"Worst slack in ps from sign-off's per-endpoint timing ({label}). "
            f"Setup and hold are given as setup / hold for each corner, and a dash marks a check that has no path. "
            f"An output group's figure is the worst over its ports. An input group's figure is the worst over "
            f"the endpoints whose worst path starts at one of its ports.", ""]
    for mode in MODES:
        results = {}
        constraints = defaultdict(set)
        for corner in corners:
            path = timing / mode / corner / "sta.tsv"
            if not path.exists():
                fail(f"no {path}")
            note(f"reading {path}")
            inputs.append(str(path))
            results[corner], constraint = read_sta(path)
            for group, texts in constraint.items():
                constraints[group] |= texts
        rows = []
        for group, direction in PORT_GROUPS:
            cells = []
            seen = False
            for corner in corners:
                parts = []
                for check in ("setup", "hold"):
                    entry = results[corner].get((group, check))
                    if entry:
                        seen = True
                        parts.append(f"{entry[1] * 1000:+.1f}")
                    else:
                        parts.append("-")
                cells.append(" / ".join(parts))
            if not seen and not constraints.get(group):
                continue
            limit = "; ".join(sorted(constraints.get(group, ()))) or "unconstrained"
            rows.append([f"``{group}``", direction, limit, *cells])
        body += [f"Mode ``{mode}``", "~" * (len(mode) + 9), ""]
        body += table(["Ports", "Dir", "Constraint", *[f"{corner} (ps)" for corner in corners]], rows)
    write(out_dir, "slack.rst", inputs, body)


# Port budgets from the locked limits
def budget_table(limits_path, out_dir):
    limits = tomllib.loads(limits_path.read_text())
    rows = []
    for entry in limits.get("timing", {}).get("port", []):
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        for key, word in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = entry[key]
                rows.append([f"``{entry['name']}``", word, ", ".join(entry.get("modes", MODES)),
                             f"{high * 1000:.0f}", f"{low * 1000:.0f}", f"{entry.get('load_ff', '')}"])
    default = next((entry for entry in limits["timing"]["port"] if entry["name"] == "*"), {})
    body = [f"Every port is driven by ``{default.get('driver', '')}`` and loaded with "
            f"{default.get('load_ff', '')} fF unless the load column says otherwise.", ""]
    body += table(["Ports", "Delay", "Modes", "Max (ps)", "Min (ps)", "Load (fF)"], rows)
    write(out_dir, "budgets.rst", [str(limits_path.relative_to(ROOT))], body)


# Scan chains and the place of each OCC pulse count
def parse_netlist(path):
    instances = {}
    text = Path(path).read_text()
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


def scan_tables(flow, netlist, out_dir):
    report = flow / "reports" / "scan_chains.txt"
    if not report.exists():
        fail(f"no scan report {report}")
    chains = []
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 4:
            chains.append((int(fields[0]), fields[1], int(fields[2]), float(fields[3])))
    if not chains:
        fail(f"{report} lists no chains")
    note(f"tracing the scan chains through {netlist}")
    instances = parse_netlist(netlist)
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Find the next scan input from a net, through buffers and inverters, with the inversions on the way
    def next_scan_input(net):
        found = []
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                for name, pin in loads[current]:
                    cell, pins = instances[name]
                    if pin == "SI" and cell.startswith("SDFH"):
                        found.append((name, inversions))
                    elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell) and "Y" in pins:
                        following.append((pins["Y"], inversions + ("INV" in cell[:6])))
            frontier = following
            if not frontier:
                break
        return found

    # Walk each chain from its scan_in port
    positions = {}
    lengths = {}
    for chain, _, _, _ in chains:
        net = f"scan_in[{chain}]"
        position = 0
        inversions = 0
        while True:
            found = next_scan_input(net)
            if not found:
                break
            if len(found) > 1:
                fail(f"chain {chain} forks after position {position}: {[name for name, _ in found]}")
            name, passed = found[0]
            inversions += passed
            position += 1
            positions[name] = (chain, position, inversions % 2)
            net = instances[name][1]["QN"]
            inversions += 1
        lengths[chain] = position
    for chain, domain, length, _ in chains:
        if lengths[chain] != length:
            fail(f"chain {chain}: {lengths[chain]} flops traced in {netlist}, {length} in {report}")
    note(f"{len(chains)} chains traced, lengths agree with {report.name}")

    rows = [[chain, f"``{domain}``", length, f"{wire:,.1f}"] for chain, domain, length, wire in chains]
    body = ["Chains as stitched at the floorplan, with the lengths traced again through the final netlist.", ""]
    body += table(["Chain", "Domain", "Flops", "Wire (um)"], rows)
    load = max(lengths.values())
    count_rows = []
    for occ in ("u_occ_seg", "u_occ_core"):
        for index in (1, 0):
            name = next((key for key in positions if key.startswith(f"{occ}.pulse_count_q[{index}]")), None)
            if name is None:
                fail(f"{occ}.pulse_count_q[{index}] is on no chain")
            chain, position, inverted = positions[name]
            length = lengths[chain]
            count_rows.append([f"``{occ}.pulse_count_q[{index}]``", chain, f"{position} of {length}",
                               f"{load - position + 1:,}", "inverted" if inverted else "true"])
    body += [f"Each OCC's pulse count sits in two flops of its own domain's chain. Position 1 is the flop next to "
             f"``scan_in``. A full load takes {load:,} shifts, the longest chain. The bit driven on the chain's "
             f"``scan_in`` at the shift given below lands in the flop, either as driven (true) or inverted by "
             f"the inverting stages between ``scan_in`` and the flop.", ""]
    body += table(["Flop", "Chain", "Position", f"Shift of {load:,}", "Value at scan_in"], count_rows)
    write(out_dir, "scan.rst", [str(report), str(netlist)], body)


# Power per rail and the bump plan
def power_tables(signoff, bumps_path, limits_path, label, out_dir):
    report_path = signoff / "report.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else None
    limits = tomllib.loads(limits_path.read_text())
    inputs = [str(bumps_path.relative_to(ROOT))]
    rows = []
    ir_rows = []
    power_check = report.get("checks", {}).get("power") if report else None
    if power_check and "power_mw" in report.get("figures", {}):
        figures = report["figures"]
        inputs.insert(0, str(report_path))
        total = figures["power_mw"]
        for key, text in (("internal_power_mw", "Internal, cells and macros"),
                          ("switching_power_mw", "Switching, cells and macros"),
                          ("leakage_power_mw", "Leakage, cells and macros"), ("clock_power_mw", "Clock tree cells"),
                          ("sequential_power_mw", "Sequential cells"), ("combinational_power_mw", "Combinational cells"),
                          ("macro_power_mw", "Memory macros, with the estimates")):
            if key in figures:
                rows.append([text, f"{figures[key]:.1f}"])
        rows.append(["Total", f"{total:.1f}"])
        source = f"sign-off's power figures in ``report.json`` ({label})"
        for check in ("ir",):
            for item in report.get("checks", {}).get(check, {}).get("items", []):
                found = re.match(r"drop/(\w+)", item["name"])
                if found:
                    ir_rows.append([found.group(1), item["text"], item["status"].upper()])
    else:
        instances = signoff / "power" / "instances.tsv"
        if not instances.exists():
            fail(f"neither power figures in {report_path} nor {instances}")
        inputs.insert(0, str(instances))
        estimates = limits.get("power", {}).get("macro_mw", {})
        sums = defaultdict(float)
        added = 0.0
        with open(instances) as handle:
            next(handle)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    continue
                cell = fields[1]
                for key, index in (("internal", 2), ("switching", 3), ("leakage", 4), ("total", 5)):
                    sums[key] += float(fields[index]) * 1000
                if cell in estimates:
                    added += estimates[cell]
        rows = [["Internal", f"{sums['internal']:.1f}"], ["Switching", f"{sums['switching']:.1f}"],
                ["Leakage", f"{sums['leakage']:.1f}"], ["Cells and macros, Liberty models", f"{sums['total']:.1f}"],
                ["Memory macro estimates added by sign-off", f"{added:.1f}"],
                ["Total", f"{sums['total'] + added:.1f}"]]
        total = sums["total"] + added
        source = (f"sign-off's ``power/instances.tsv`` ({label}), with the per-macro estimates of "
                  f"``[power]`` in the limits added as sign-off adds them. ``report.json`` was not yet written")
    current = total / NOMINAL_SUPPLY_V
    body = [f"Power at the workload, from {source}. The rows split the total by kind and by class.", ""]
    body += table(["Part", "mW"], rows)
    body += [f"The block draws {current:.0f} mA from VDD at {NOMINAL_SUPPLY_V} V, and the same current returns "
             f"on VSS.", ""]
    if ir_rows:
        body += ["Static IR drop as sign-off reports it for this run:", ""]
        body += table(["Rail", "Worst drop", "Verdict"], ir_rows)
    else:
        body += ["The static IR check of this run has not reported yet.", ""]

    bumps = tomllib.loads(bumps_path.read_text()).get("power", {}).get("sources", {})
    if not bumps:
        fail(f"{bumps_path} lists no bump points")
    bump_rows = []
    for rail in sorted(bumps):
        points = bumps[rail]
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        pitch_x = xs[1] - xs[0] if len(xs) > 1 else 0
        pitch_y = ys[1] - ys[0] if len(ys) > 1 else 0
        bump_rows.append([rail, len(points), ", ".join(layers), f"{xs[0]:.3f} to {xs[-1]:.3f}, every {pitch_x:.1f}",
                          f"{ys[0]:.3f} to {ys[-1]:.3f}, every {pitch_y:.1f}", f"{current / len(points):.1f}"])
    body += ["Bump points of the IR check:", ""]
    body += table(["Rail", "Bumps", "Layer", "x (um)", "y (um)", "Mean mA per bump"], bump_rows)
    write(out_dir, "power.rst", inputs, body)


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables from a build")
    parser.add_argument("--flow", default="build/flow", help="the flow's build folder")
    parser.add_argument("--signoff", default="build/signoff/puffbird_cpe", help="a sign-off output folder")
    parser.add_argument("--final", default="7_eco", help="the final stage's name")
    parser.add_argument("--commit", help="commit of the layout, if the stamps cannot tell")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()

    flow = Path(args.flow).resolve()
    signoff = Path(args.signoff).resolve()
    SHOWN[str(flow)] = "build/flow"
    SHOWN[str(signoff)] = f"build/signoff/{signoff.name}"
    out_dir = (ROOT / args.out) if not os.path.isabs(args.out) else Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    final_def = flow / f"{args.final}.def"
    netlist = flow / f"{args.final}.v"
    for path in (final_def, netlist, signoff):
        if not path.exists():
            fail(f"no {path}")

    # Name the layout by commit
    commit = args.commit
    if commit is None:
        note("matching the build's stamps against the history")
        commit = describe_commits(matching_commits(stamp_checksums(flow)))
    if commit is None:
        fail("no commit matches the build's stamps; give --commit")
    layout_label = f"the layout of commit {commit} (``{final_def.name}``)"

    # Tie the sign-off run to the same layout
    report_path = signoff / "report.json"
    checked_def = signoff / "layout" / "final.def"
    if report_path.exists():
        recorded = json.loads(report_path.read_text()).get("inputs", {})
        listed = next((digest for path, digest in recorded.items() if path.endswith(".def")), None)
        same = listed == sha256(final_def) if listed else False
        state = "finished" if json.loads(report_path.read_text()).get("verdict") else "in progress"
    elif checked_def.exists():
        same = sha256(checked_def) == sha256(final_def)
        state = "in progress"
    else:
        fail(f"{signoff} holds neither report.json nor layout/final.def")
    if not same:
        fail(f"the sign-off run in {signoff} checked another layout than {final_def}")
    signoff_label = f"sign-off run ``{signoff.name}`` on the layout of commit {commit}, {state}"
    note(f"layout: commit {commit}; {signoff_label}")

    pins_tables(final_def, layout_label, out_dir)
    clock_tables(flow, final_def, commit, out_dir)
    budget_table(ROOT / "signoff" / "puffbird_cpe.limits.toml", out_dir)
    slack_tables(signoff, signoff_label, out_dir)
    scan_tables(flow, netlist, out_dir)
    power_tables(signoff, ROOT / "signoff" / "bumps.toml", ROOT / "signoff" / "puffbird_cpe.limits.toml",
                 signoff_label, out_dir)
    note("PASS")


if __name__ == "__main__":
    main()
