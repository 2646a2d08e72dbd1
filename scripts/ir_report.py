#!/usr/bin/env python3
"""Static IR drop report"""
import argparse
import heapq
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")


def say(text):
    print(f"ir_report: {text}", flush=True)


def fail(text):
    sys.exit(f"ir_report: FAIL {text}")


def tcl_strings(text):
    return [re.sub(r"\\(.)", r"\1", item) for item in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def metal_index(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None


# Inputs of the sign-off analysis
def read_analysis_inputs(signoff, net):
    script = signoff / "ir" / f"{net}.tcl"
    if not script.exists():
        fail(f"{script} is missing")
    settings = {}
    for line in script.read_text().splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("volts", "ohms", "sources", "watts"):
        if key not in settings:
            fail(f"{script} sets no {key}")
    ohms = tcl_strings(settings["ohms"])
    watts = tcl_strings(settings["watts"])
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', settings["sources"])
    if not sources:
        fail(f"{script}: no source boxes")
    return {
        "volts": float(tcl_strings(settings["volts"])[0]),
        "ohms": dict(zip(ohms[0::2], map(float, ohms[1::2]))),
        "watts": dict(zip(watts[0::2], map(float, watts[1::2]))),
        "sources": [(layer, *map(int, box)) for layer, *box in sources],
    }


def read_analysis_log(signoff, net):
    log = signoff / "ir" / f"{net}.log"
    if not log.exists():
        fail(f"{log} is missing")
    text = log.read_text()
    figures = {}
    for key, pattern in (("worst_v", r"Worstcase IR drop:\s*(\S+)"), ("percent", r"Percentage drop\s*:\s*(\S+)")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{log} has no '{pattern}'")
        figures[key] = float(match.group(1))
    return figures


# Network of the supply grid, rebuilt by the solver in the build folder
def build_network(inputs, net, layout_def, build, reuse):
    folder = build / net
    spice = folder / f"{net}.sp"
    if reuse and spice.exists():
        say(f"{net}: reusing {spice}")
        return None
    data = folder / "input"
    data.mkdir(parents=True, exist_ok=True)
    (data / "volts.tsv").write_text(f"{inputs['volts']}\n")
    (data / "ohms.tsv").write_text("".join(f"{layer}\t{value}\n" for layer, value in inputs["ohms"].items()))
    (data / "powers.tsv").write_text("".join(f"{name}\t{value!r}\n" for name, value in inputs["watts"].items()))
    (data / "sources.tsv").write_text("".join("\t".join(map(str, box)) + "\n" for box in inputs["sources"]))
    spice.unlink(missing_ok=True)
    env = dict(os.environ, IR_NET=net, IR_INPUT=str(data), IR_OUTPUT=str(folder), LAYOUT_DEF=str(layout_def),
               FLOW_BUILD=str(build), THREADS="1", CONSTRAINTS_DIR=str(REPO / "constraints"))
    env.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    log = open(folder / "ir_nodes.log", "w")
    say(f"{net}: solving the grid in {folder}")
    return subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                             str(REPO / "scripts" / "ir_nodes.tcl")], stdout=log, stderr=subprocess.STDOUT, env=env)


def read_terminal_voltages(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"]:
            fail(f"{path}: unexpected header {header}")
        for line in stream:
            instance, terminal, layer, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            rows.append((instance, terminal, layer, float(x), float(y), float(volts)))
    return rows


class Grid:
    """Nodes and edges of one supply net"""

    def __init__(self, spice, dbu):
        self.dbu = dbu
        self.ids = {}
        self.layer = []
        self.x = []
        self.y = []
        self.terminal = []
        pairs = {}
        conductance = []
        kind = []
        self.sources = []
        with open(spice) as stream:
            for line in stream:
                if line.startswith("R"):
                    _, first, second, value = line.split()
                    a = self.node(first)
                    b = self.node(second)
                    key = (a, b) if a < b else (b, a)
                    index = pairs.get(key)
                    if index is None:
                        index = pairs[key] = len(conductance)
                        conductance.append(0.0)
                        kind.append(self.edge_kind(a, b))
                    conductance[index] += 1.0 / float(value[2:])
                elif line.startswith("V"):
                    name = line.split()[1]
                    self.sources.append(self.node(name))
        self.pairs = pairs
        self.conductance = np.array(conductance)
        self.kind = kind
        self.current = np.zeros(len(conductance))
        self.x = np.array(self.x) / dbu
        self.y = np.array(self.y) / dbu
        self.terminal = np.array(self.terminal, dtype=bool)

    def node(self, name):
        index = self.ids.get(name)
        if index is None:
            index = self.ids[name] = len(self.layer)
            kind, layer, x, y = name.rsplit("_", 3)
            self.layer.append(layer)
            self.x.append(int(x))
            self.y.append(int(y))
            self.terminal.append(kind != "Node")
        return index

    def edge_kind(self, a, b):
        if self.terminal[a] or self.terminal[b]:
            return "term"
        if self.layer[a] == self.layer[b]:
            return self.layer[a]
        low = min(metal_index(self.layer[a]), metal_index(self.layer[b]))
        return f"V{low}"

    # Currents per edge from the sign-off's own solution
    def load_currents(self, path):
        missing = 0
        with open(path) as stream:
            stream.readline()
            for line in stream:
                layer0, x0, y0, layer1, x1, y1, amps = line.split(",")
                a = self.ids.get(f"Node_{layer0}_{round(float(x0) * self.dbu)}_{round(float(y0) * self.dbu)}")
                b = self.ids.get(f"Node_{layer1}_{round(float(x1) * self.dbu)}_{round(float(y1) * self.dbu)}")
                index = self.pairs.get((a, b) if a is not None and b is not None and a < b else (b, a))
                if index is None:
                    missing += 1
                    continue
                self.current[index] += float(amps)
        return missing

    # Drop at every node: the least sum of edge drops from a bump.
    # Current runs downhill from the bumps, so every node has a path whose drops add up to its own.
    def solve(self):
        count = len(self.layer)
        first = np.fromiter((pair[0] for pair in self.pairs), dtype=np.int64, count=len(self.pairs))
        second = np.fromiter((pair[1] for pair in self.pairs), dtype=np.int64, count=len(self.pairs))
        self.first = first
        self.is_term = np.array([kind == "term" for kind in self.kind])
        ends = np.concatenate([first, second])
        others = np.concatenate([second, first])
        edges = np.concatenate([np.arange(len(first))] * 2)
        order = np.argsort(ends, kind="stable")
        self.neighbour = others[order]
        self.via_edge = edges[order]
        self.start = np.searchsorted(ends[order], np.arange(count + 1))
        self.step = np.where(self.is_term, 0.0, self.current / self.conductance)
        self.drop = self.shortest_drops()
        self.load_terminal_edges(first, second)
        self.drop = self.shortest_drops()

    def shortest_drops(self):
        count = len(self.layer)
        best = [math.inf] * count
        heap = []
        for source in self.sources:
            best[source] = 0.0
            heap.append((0.0, source))
        heapq.heapify(heap)
        neighbour = self.neighbour.tolist()
        via_edge = self.via_edge.tolist()
        start = self.start.tolist()
        step = self.step.tolist()
        done = [False] * count
        while heap:
            value, node = heapq.heappop(heap)
            if done[node]:
                continue
            done[node] = True
            for slot in range(start[node], start[node + 1]):
                other = neighbour[slot]
                candidate = value + step[via_edge[slot]]
                if candidate < best[other]:
                    best[other] = candidate
                    heapq.heappush(heap, (candidate, other))
        drop = np.array(best)
        unreached = int(np.isinf(drop).sum())
        if unreached:
            fail(f"{unreached} grid nodes not reached from a bump")
        return drop

    # Currents into the instance terminals, which the sign-off output leaves out.
    # A pin node on one terminal alone passes on what its wires bring, so a macro pin that is fed
    # through the macro shows as a negative flow. Pins shared by several cells get a token current.
    def load_terminal_edges(self, first, second):
        terms = np.flatnonzero(self.is_term)
        pins = np.where(self.terminal[first[terms]], second[terms], first[terms])
        shared = defaultdict(int)
        for pin in pins.tolist():
            shared[pin] += 1
        for edge, pin in zip(terms.tolist(), pins.tolist()):
            if shared[pin] > 1:
                self.current[edge] = 1e-15
                self.step[edge] = 1e-12
                continue
            inflow = 0.0
            for other, wire in self.edges_of(pin):
                if self.is_term[wire]:
                    continue
                sign = 1.0 if self.drop[other] < self.drop[pin] else -1.0
                inflow += sign * self.current[wire]
            self.current[edge] = max(abs(inflow), 1e-15)
            self.step[edge] = max(abs(inflow) / self.conductance[edge], 1e-12)

    def edges_of(self, node):
        for slot in range(self.start[node], self.start[node + 1]):
            yield int(self.neighbour[slot]), int(self.via_edge[slot])

    # Split a node's drop by layer, and its current by bump, over every upstream path.
    # Each path is weighted by its share of the current, so the layer drops add up to the node's drop.
    def current_split(self, target, bump_of):
        cone = {target}
        queue = [target]
        while queue:
            node = queue.pop()
            for other, edge in self.edges_of(node):
                if self.current[edge] > 0 and self.drop[other] < self.drop[node] and other not in cone:
                    cone.add(other)
                    queue.append(other)
        layers = {}
        bumps = {}
        for node in sorted(cone, key=lambda item: self.drop[item]):
            if node in bump_of:
                layers[node] = {}
                bumps[node] = {bump_of[node]: 1.0}
                continue
            inflow = [(other, edge) for other, edge in self.edges_of(node)
                      if other in layers and self.current[edge] > 0 and self.drop[other] < self.drop[node]]
            total = sum(self.current[edge] for _, edge in inflow)
            if total <= 0:
                fail(f"no current into {self.describe(node)}")
            layer_split = defaultdict(float)
            bump_split = defaultdict(float)
            for other, edge in inflow:
                weight = self.current[edge] / total
                for key, value in layers[other].items():
                    layer_split[key] += weight * value
                layer_split[self.kind[edge]] += weight * self.step[edge]
                for key, value in bumps[other].items():
                    bump_split[key] += weight * value
            layers[node] = layer_split
            bumps[node] = bump_split
        return layers[target], bumps

    # Walk upstream from a node to the given bump, along the edges that carry most of that bump's current
    def main_path(self, node, bump, bumps, bump_of):
        path = []
        for _ in range(len(self.layer)):
            if bump_of.get(node) == bump:
                return path
            choice = None
            for other, edge in self.edges_of(node):
                if self.drop[other] >= self.drop[node] or other not in bumps:
                    continue
                carried = self.current[edge] * bumps[other].get(bump, 0.0)
                if carried > 0 and (choice is None or carried > choice[2]):
                    choice = (other, edge, carried)
            if choice is None:
                fail(f"no upstream edge at {self.describe(node)}")
            path.append((choice[0], node, choice[1]))
            node = choice[0]
        fail("upstream path does not end at its bump")

    def describe(self, node):
        return f"{self.layer[node]} ({self.x[node]:.3f}, {self.y[node]:.3f})"


# Layout facts: units, die, macro outlines and the cells that drive clock nets
def read_layout(path, macro_sizes):
    layout = {"dbu": None, "die": None, "macros": [], "clock_cells": set(), "stripes": defaultdict(list)}
    section = None
    header = ""
    special = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("SPECIALNETS"):
                    section = "special"
                elif stripped.startswith("NETS"):
                    section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "special":
                if stripped.startswith("- "):
                    special = stripped.split()[1]
                match = re.search(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", stripped)
                if match and special in NETS:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    layout["stripes"][special, layer].append(tuple(int(value) for value in (x0, y0, x1, y1, width)))
            elif section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match and match.group(2) in macro_sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = macro_sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    dbu = layout["dbu"]
                    x0, y0 = int(x) / dbu, int(y) / dbu
                    layout["macros"].append({"name": name.replace("\\", ""), "master": master,
                                             "box": (x0, y0, x0 + width, y0 + height)})
            elif section == "nets":
                if stripped.startswith("- "):
                    header = stripped
                elif header:
                    header += " " + stripped
                if header and ("+ USE" in header or header.endswith(";") or "+ ROUTED" in header):
                    if "+ USE CLOCK" in header:
                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
                            if pin in ("Y", "GCLK"):
                                layout["clock_cells"].add(instance.replace("\\", ""))
                    header = ""
    if layout["dbu"] is None or layout["die"] is None:
        fail(f"{path}: no units or die area")
    return layout


def flow_setting(name):
    text = (REPO / "flow" / "setup.tcl").read_text()
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
    if not match:
        fail(f"flow/setup.tcl sets no {name}")
    return match.group(1).split()


# Size and supply pin straps of each macro master
def read_macro_masters(platform, masters):
    sizes = {}
    straps = {}
    for master in masters:
        lef = platform / "lef" / f"{master}.lef"
        if not lef.exists():
            fail(f"{lef} is missing")
        text = lef.read_text()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
        for net in NETS:
            block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
            rects = []
            layer = None
            for line in block.group(1).splitlines() if block else []:
                fields = line.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    x0, y0, x1, y1 = map(float, fields[1:5])
                    rects.append((layer, min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0)))
            straps[master, net] = rects
    return sizes, straps


CLASSES = ("macro", "clock tree", "sequential", "combinational", "fill, decap, tap")


def cell_class(instance, master, macros, clock_cells):
    if master in macros:
        return "macro"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "fill, decap, tap"
    if instance in clock_cells:
        return "clock tree"
    if re.match(r"(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)", master):
        return "sequential"
    return "combinational"


def read_instance_power(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], float(fields[column])))
    return rows


# Bump boxes moved onto the nearest M8 strap of their own rail, for the what-if solve
def bumps_on_m8(sources, stripes, net):
    moved = []
    for layer, x0, y0, x1, y1 in sources:
        centre_x = (x0 + x1) // 2
        centre_y = (y0 + y1) // 2
        candidates = [stripe for stripe in stripes[net, "M8"] if stripe[0] <= centre_x <= stripe[2]]
        if not candidates:
            fail(f"no {net} M8 strap under the bump at {centre_x} {centre_y}")
        strap_y = min(candidates, key=lambda stripe: abs(stripe[1] - centre_y))[1]
        moved.append((layer, x0, y0 + strap_y - centre_y, x1, y1 + strap_y - centre_y))
    return moved


def solver_figures(log_path):
    text = Path(log_path).read_text()
    figures = {}
    for key, pattern in (("worst_v", r"Worstcase IR drop:\s*(\S+)"), ("percent", r"Percentage drop\s*:\s*(\S+)"),
                         ("average_v", r"Average IR drop\s*:\s*(\S+)")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{log_path} has no '{pattern}'")
        figures[key] = float(match.group(1))
    return figures


LAYER_ROWS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1",
              "term"]
ROW_NAMES = {"term": "pin link", **{f"V{n}": f"V{n} (M{n}-M{n + 1})" for n in range(1, 9)}}


def path_segments(grid, path):
    segments = []
    for upstream, node, edge in reversed(path):
        kind = grid.kind[edge]
        if segments and segments[-1]["kind"] == kind:
            segments[-1]["end"] = node
            segments[-1]["drop"] += grid.step[edge]
            segments[-1]["amps"] = max(segments[-1]["amps"], grid.current[edge])
        else:
            segments.append({"kind": kind, "start": upstream, "end": node, "drop": grid.step[edge],
                             "amps": grid.current[edge]})
    return segments


# One net: rebuild the drops, split the worst ones by layer and list the macros
def analyse_net(net, grid, inputs, signoff_figures, rows, layout, cell_masters, pin_layers):
    volts = inputs["volts"] if net == "VDD" else 0.0
    supply = inputs["volts"]
    dbu = layout["dbu"]
    result = {"net": net, "supply": supply, "signoff": signoff_figures, "edges": len(grid.pairs)}

    # Compare with the sign-off's terminal voltages
    worst_difference = 0.0
    terminal_drop = []
    for instance, terminal, layer, x, y, value in rows:
        node = grid.ids.get(f"ITermNode_{layer}_{round(x * dbu)}_{round(y * dbu)}")
        if node is None:
            fail(f"{net}: no grid node for {instance}/{terminal}")
        drop = abs(volts - value)
        terminal_drop.append(drop)
        worst_difference = max(worst_difference, abs(drop - grid.drop[node]))
    result["terminals"] = len(rows)
    result["worst_difference"] = worst_difference
    layer_nodes = np.flatnonzero(~grid.terminal)
    worst_node = int(layer_nodes[np.argmax(grid.drop[layer_nodes])])
    result["worst_node"] = worst_node
    result["rebuilt_worst"] = grid.drop[worst_node]

    # Worst macro terminal and worst logic terminal
    macro_names = {macro["name"] for macro in layout["macros"]}
    order = np.argsort(terminal_drop)[::-1]
    targets = {}
    for index in order.tolist():
        instance = rows[index][0].replace("\\", "")
        group = "macro" if instance in macro_names else "logic"
        if group not in targets:
            instance_row = rows[index]
            node = grid.ids[f"ITermNode_{instance_row[2]}_{round(instance_row[3] * dbu)}_{round(instance_row[4] * dbu)}"]
            targets[group] = {"instance": instance, "node": node, "drop": terminal_drop[index],
                              "x": instance_row[3], "y": instance_row[4]}
        if len(targets) == 2:
            break

    # Bump of each source node
    bumps = inputs["sources"]
    bump_of = {}
    for node in grid.sources:
        x, y = grid.x[node] * dbu, grid.y[node] * dbu
        bump_of[node] = min(range(len(bumps)), key=lambda index: abs((bumps[index][1] + bumps[index][3]) / 2 - x)
                            + abs((bumps[index][2] + bumps[index][4]) / 2 - y))
    result["bumps"] = [((box[1] + box[3]) / 2 / dbu, (box[2] + box[4]) / 2 / dbu) for box in bumps]

    for group, target in targets.items():
        say(f"{net}: splitting the drop at {target['instance']}")
        target["weighted_split"], shares = grid.current_split(target["node"], bump_of)
        target["feeds"] = sorted(shares[target["node"]].items(), key=lambda item: -item[1])
        target["bump"] = target["feeds"][0][0]
        path = grid.main_path(target["node"], target["bump"], shares, bump_of)
        target["segments"] = path_segments(grid, path)
        target["path_split"] = defaultdict(float)
        for segment in target["segments"]:
            target["path_split"][segment["kind"]] += segment["drop"]
        target["master"] = cell_masters.get(target["instance"], "")
    result["targets"] = targets

    # Every macro: pin drop and the vias that land on its supply pins
    pin_drop = defaultdict(float)
    for row, drop in zip(rows, terminal_drop):
        name = row[0].replace("\\", "")
        if name in macro_names:
            pin_drop[name] = max(pin_drop[name], drop)
    kinds = np.array(grid.kind)
    macro_rows = []
    for macro in layout["macros"]:
        feed = f"V{metal_index(pin_layers[macro['master']])}"
        feed_edges = np.flatnonzero(kinds == feed)
        feed_x = grid.x[grid.first[feed_edges]]
        feed_y = grid.y[grid.first[feed_edges]]
        box = macro["box"]
        over = (feed_x >= box[0]) & (feed_x <= box[2]) & (feed_y >= box[1]) & (feed_y <= box[3])
        edges = feed_edges[over]
        cut_ohms = inputs["ohms"].get(feed, math.nan)
        macro_rows.append({"name": macro["name"], "master": macro["master"], "drop": pin_drop[macro["name"]],
                           "feed": feed, "power": inputs["watts"].get(macro["name"], math.nan),
                           "feeds": len(edges), "cuts": float((grid.conductance[edges] * cut_ohms).sum()),
                           "feed_amps": float(grid.current[edges].sum()),
                           "feed_drop": float(grid.step[edges].max()) if len(edges) else math.nan})
    result["macros"] = macro_rows
    result["terminal_drop"] = terminal_drop
    return result


def millivolts(value):
    return f"{value * 1e3:.2f}"


def percent(value, supply):
    return f"{100 * value / supply:.2f}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                       for index, (item, width) in enumerate(zip(line, widths))) for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def write_split(result, grid, what_if, path, banner):
    net = result["net"]
    supply = result["supply"]
    signoff = result["signoff"]
    lines = banner + [
        f"{net} static IR drop at {supply} V, {len(grid.sources)} source nodes under the bumps",
        "",
    ]
    lines += table(["Figure", "mV", "% of supply"], [
        ["Sign-off, worst grid node", millivolts(signoff["worst_v"]), f"{signoff['percent']:.2f}"],
        ["Rebuilt from edge currents", millivolts(result["rebuilt_worst"]), percent(result["rebuilt_worst"], supply)],
        ["Worst macro pin", millivolts(result["targets"]["macro"]["drop"]),
         percent(result["targets"]["macro"]["drop"], supply)],
        ["Worst logic cell pin", millivolts(result["targets"]["logic"]["drop"]),
         percent(result["targets"]["logic"]["drop"], supply)],
        ["Median of all pins", millivolts(float(np.median(result["terminal_drop"]))),
         percent(float(np.median(result["terminal_drop"])), supply)],
    ])
    lines += [
        "",
        f"Worst grid node: {grid.describe(result['worst_node'])}.",
        f"The network solved again here gives the sign-off's {result['terminals']} terminal voltages to within "
        f"{result['solve_difference'] * 1e6:.1f} uV.",
        f"Drops rebuilt from the sign-off's edge currents match its terminal voltages to within "
        f"{result['worst_difference'] * 1e6:.1f} uV.",
        f"Network: {result['edges']} edges, {result['unmatched']} sign-off edge currents without an edge here.",
        "",
    ]

    # Split table
    macro = result["targets"]["macro"]
    logic = result["targets"]["logic"]
    lines.append(f"Drop by layer (mV) to the worst macro pin, {macro['instance']} ({macro['master']}),")
    lines.append(f"and to the worst logic cell pin, {logic['instance']} ({logic['master']}). 'All paths' weights")
    lines.append("every upstream path by its share of the pin's current; 'main path' is the one path listed below.")
    lines.append("")
    rows = []
    for kind in LAYER_ROWS:
        values = [macro["weighted_split"].get(kind, 0.0), macro["path_split"].get(kind, 0.0),
                  logic["weighted_split"].get(kind, 0.0), logic["path_split"].get(kind, 0.0)]
        rows.append([ROW_NAMES.get(kind, kind)] + [f"{value * 1e3:.2f}" for value in values])
    totals = [sum(macro["weighted_split"].values()), sum(macro["path_split"].values()),
              sum(logic["weighted_split"].values()), sum(logic["path_split"].values())]
    rows.append(["Total"] + [f"{value * 1e3:.2f}" for value in totals])
    lines += table(["Layer", "Macro, all paths", "Macro, main path", "Logic, all paths", "Logic, main path"], rows)

    # Feeding bumps and main paths, segment by segment
    for label, target in (("macro", macro), ("logic cell", logic)):
        bump_x, bump_y = result["bumps"][target["bump"]]
        lines += ["", f"Bumps that feed the worst {label} pin, by share of its current:", ""]
        feed_rows = []
        for bump, share in target["feeds"][:6]:
            x, y = result["bumps"][bump]
            distance = math.hypot(x - target["x"], y - target["y"])
            feed_rows.append([f"({x:.3f}, {y:.3f})", f"{distance:.1f}", f"{100 * share:.1f}"])
        rest = sum(share for _, share in target["feeds"][6:])
        if rest > 0:
            feed_rows.append([f"{len(target['feeds']) - 6} more", "", f"{100 * rest:.1f}"])
        lines += table(["Bump (um)", "Distance um", "Share %"], feed_rows)
        lines += ["", f"Main path to the worst {label} pin from the bump at ({bump_x:.3f}, {bump_y:.3f}), along the "
                      "edges that carry most of that bump's current:", ""]
        segment_rows = []
        for segment in target["segments"]:
            segment_rows.append([ROW_NAMES.get(segment["kind"], segment["kind"]), grid.describe(segment["start"]),
                                 grid.describe(segment["end"]), f"{segment['drop'] * 1e3:.3f}",
                                 f"{segment['amps'] * 1e3:.2f}", millivolts(grid.drop[segment["end"]])])
        lines += table(["Layer", "From (um)", "To (um)", "Drop mV", "Peak mA", "Drop so far mV"], segment_rows)

    # Macros
    lines += ["", "Macros, worst first. Pin drop is the sign-off's terminal figure. Feed vias are the via connections",
              "that land on the macro's supply pins, with their cut count and the current they carry.", ""]
    macro_rows = []
    for entry in sorted(result["macros"], key=lambda item: -item["drop"]):
        macro_rows.append([entry["name"], entry["master"], millivolts(entry["drop"]), percent(entry["drop"], supply),
                           f"{entry['power'] * 1e3:.2f}", f"{entry['feeds']} {entry['feed']}", f"{entry['cuts']:.0f}",
                           f"{entry['feed_amps'] * 1e3:.2f}", f"{entry['feed_drop'] * 1e3:.2f}"])
    lines += table(["Macro", "Master", "Pin mV", "%", "Power mW", "Feed vias", "Cuts", "Feed mA",
                    "Worst via mV"], macro_rows)

    # What-if
    if what_if:
        lines += ["", "What-if: the same solve with every bump moved onto the nearest M8 strap of its own rail",
                  f"(a same-rail M8/M9 crossing): worst {millivolts(what_if['worst_v'])} mV ({what_if['percent']:.2f} %),"
                  f" average {millivolts(what_if['average_v'])} mV,"
                  f" against {millivolts(signoff['worst_v'])} mV ({signoff['percent']:.2f} %) as built.",
                  f"Its worst pin is {what_if['pin']} at {millivolts(what_if['pin_v'])} mV."]
    Path(path).write_text("\n".join(lines) + "\n")


# Drop map: pin drops binned over the floorplan, macros, bumps and the worst pins
BIN_UM = 2.0
BELOW = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
ABOVE = [(253, 174, 97), (244, 109, 67), (215, 48, 39), (165, 0, 38)]


def ramp(anchors, share):
    position = share * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(anchors[low], anchors[low + 1]))


def level_colour(value, limit, scale):
    if value <= limit:
        return ramp(BELOW, value / limit)
    return ramp(ABOVE, min(1.0, (value - limit) / max(scale - limit, 1e-9)))


def draw_map(result, rows, layout, sources, limit_v, scale_v, path, origin):
    import klayout.db as kdb
    import klayout.lay as klay

    net = result["net"]
    supply = result["supply"]
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    sheet = kdb.Layout()
    sheet.dbu = 1.0 / dbu
    top = sheet.create_cell("MAP")
    styles = []

    def layer(colour, fill=True, frame=None, width=1):
        index = sheet.layer(len(styles) + 1, 0)
        styles.append((index, colour, fill, frame if frame is not None else colour, width))
        return index

    def box(x0, y0, x1, y1):
        return kdb.Box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))

    ink = sheet.layer(999, 0)

    def write(text, x, y, size):
        label = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
        label.size = size
        top.shapes(ink).insert(label)

    # Bin the cell pin drops; a macro takes the colour of its own pin
    macro_names = {macro["name"] for macro in layout["macros"]}
    cells = [index for index, row in enumerate(rows) if row[0].replace("\\", "") not in macro_names]
    bins_x = int(math.ceil(die[2] / BIN_UM))
    bins_y = int(math.ceil(die[3] / BIN_UM))
    grid = np.full((bins_x, bins_y), -1.0)
    xs = np.array([rows[index][3] for index in cells])
    ys = np.array([rows[index][4] for index in cells])
    drops = np.array(result["terminal_drop"])[cells]
    np.maximum.at(grid, (np.clip((xs / BIN_UM).astype(int), 0, bins_x - 1),
                         np.clip((ys / BIN_UM).astype(int), 0, bins_y - 1)), drops)
    steps = 36
    regions = [kdb.Region() for _ in range(steps)]
    for i, j in zip(*np.nonzero(grid >= 0)):
        level = min(steps - 1, int(grid[i, j] / scale_v * steps))
        regions[level].insert(box(i * BIN_UM, j * BIN_UM, (i + 1) * BIN_UM, (j + 1) * BIN_UM))
    pin_drop = {entry["name"]: entry["drop"] for entry in result["macros"]}
    for macro in layout["macros"]:
        level = min(steps - 1, int(pin_drop[macro["name"]] / scale_v * steps))
        regions[level].insert(box(*macro["box"]))
    for level, region in enumerate(regions):
        value = (level + 0.5) / steps * scale_v
        top.shapes(layer(level_colour(value, limit_v, scale_v))).insert(region.merged())

    # Outline, macros and bumps
    outline = layer((0, 0, 0), fill=False, width=1)
    top.shapes(outline).insert(box(*die))
    macros = layer((0, 0, 0), fill=False, width=2)
    for macro in layout["macros"]:
        top.shapes(macros).insert(box(*macro["box"]))
    bumps = layer((255, 255, 255), frame=(0, 0, 0))
    for _, x0, y0, x1, y1 in sources:
        centre_x, centre_y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        top.shapes(bumps).insert(box(centre_x - 1.5, centre_y - 1.5, centre_x + 1.5, centre_y + 1.5))

    # Mark the worst pins
    marks = layer((255, 0, 255), frame=(0, 0, 0))
    for label, target in (("worst macro pin", result["targets"]["macro"]),
                          ("worst logic pin", result["targets"]["logic"])):
        x, y = target["x"], target["y"]
        top.shapes(marks).insert(box(x - 4, y - 0.6, x + 4, y + 0.6))
        top.shapes(marks).insert(box(x - 0.6, y - 4, x + 0.6, y + 4))
        text = f"{label} {target['drop'] * 1e3:.1f} mV ({100 * target['drop'] / supply:.2f} %)"
        write(text, x + 5, y + 1, 4.0)

    # Title and scale
    write(f"{net} static IR drop at the cell pins (worst in each {BIN_UM:g} um bin) and macro pins", 0, die[3] + 7, 5.0)
    write("White squares are the bumps, black frames the macros.", 0, die[3] + 1.5, 4.0)
    write(f"Generated by scripts/ir_report.py from {origin}", 0, die[1] - 8, 3.5)
    bar_x = die[2] + 12
    bar_bottom, bar_top = 20.0, die[3] - 20.0
    for level in range(steps):
        value = (level + 0.5) / steps * scale_v
        y0 = bar_bottom + (bar_top - bar_bottom) * level / steps
        y1 = bar_bottom + (bar_top - bar_bottom) * (level + 1) / steps
        top.shapes(layer(level_colour(value, limit_v, scale_v))).insert(box(bar_x, y0, bar_x + 10, y1))
    tick_step = 5e-3
    value = 0.0
    while value <= scale_v + 1e-12:
        y = bar_bottom + (bar_top - bar_bottom) * value / scale_v
        top.shapes(ink).insert(box(bar_x + 10, y - 0.25, bar_x + 13, y + 0.25))
        write(f"{value * 1e3:.0f} mV", bar_x + 14, y - 1.6, 4.0)
        value += tick_step
    y = bar_bottom + (bar_top - bar_bottom) * limit_v / scale_v
    top.shapes(ink).insert(box(bar_x - 3, y - 0.4, bar_x + 13, y + 0.4))
    write(f"limit {100 * limit_v / supply:g} %", bar_x + 14, y + 2.0, 4.0)

    # Render
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(sheet, False)
    view.clear_layers()
    for index, colour, fill, frame, width in styles + [(ink, (0, 0, 0), True, (0, 0, 0), 1)]:
        properties = klay.LayerPropertiesNode()
        info = sheet.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        properties.frame_color = (frame[0] << 16) | (frame[1] << 8) | frame[2]
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 4, die[1] - 10, die[2] + 60, die[3] + 14))
    width_px = 1800
    height_px = round(width_px * (die[3] - die[1] + 24) / (die[2] - die[0] + 64))
    view.save_image(str(path), width_px, height_px)


def write_power(path, banner, power_rows, layout, macro_masters, straps, inputs, results):
    supply = inputs["VDD"]["volts"]
    macro_set = set(macro_masters)
    classes = defaultdict(lambda: [0, 0.0])
    liberty = {}
    for instance, master, watts in power_rows:
        group = cell_class(instance, master, macro_set, layout["clock_cells"])
        classes[group][0] += 1
        classes[group][1] += watts
        liberty[instance] = (master, watts)
    total = sum(watts for _, watts in classes.values())
    analysed = sum(inputs["VDD"]["watts"].values())
    lines = banner + [
        f"Power per class at the workload, from the sign-off's power/instances.tsv (Liberty models, {supply} V).",
        "Clock tree cells drive a clock net from their Y or GCLK pin; sequential cells are flops, latches and clock gates",
        "that drive no clock net.",
        "",
    ]
    class_rows = [[name, f"{classes[name][0]}", f"{classes[name][1] * 1e3:.2f}",
                   f"{100 * classes[name][1] / total:.1f}"] for name in CLASSES]
    class_rows.append(["Total", f"{sum(count for count, _ in classes.values())}", f"{total * 1e3:.2f}", "100.0"])
    lines += table(["Class", "Cells", "mW", "%"], class_rows)
    lines += ["", f"The IR analysis loads {analysed * 1e3:.2f} mW: the Liberty power of every cell and macro plus the",
              "requirement's estimate for each macro, which the sign-off adds.", ""]

    # Macro masters
    by_master = defaultdict(list)
    for macro in layout["macros"]:
        by_master[macro["master"]].append(macro["name"])
    vdd_macros = {entry["name"]: entry for entry in results["VDD"]["macros"]}
    vss_macros = {entry["name"]: entry for entry in results["VSS"]["macros"]}
    master_rows = []
    feed_rows = []
    for master in macro_masters:
        names = by_master.get(master, [])
        if not names:
            continue
        count = len(names)
        model = [liberty[name][1] for name in names]
        loaded = [inputs["VDD"]["watts"][name] for name in names]
        added = [load - own for load, own in zip(loaded, model)]
        each = sum(loaded) / count
        amps = each / supply
        vdd_straps = straps[master, "VDD"]
        strap_width = max(width for _, width, _ in vdd_straps)
        strap_length = max(length for _, _, length in vdd_straps)
        feeds = sum(vdd_macros[name]["feeds"] for name in names) / count
        cuts = sum(vdd_macros[name]["cuts"] for name in names) / count
        master_rows.append([master, f"{count}", f"{sum(model) * 1e3:.2f}", f"{sum(model) / count * 1e3:.2f}",
                            f"{sum(added) / count * 1e3:.2f}", f"{each * 1e3:.2f}", f"{amps * 1e3:.2f}"])
        feed_rows.append([master, f"{len(vdd_straps)} {vdd_straps[0][0]}", f"{strap_width:.3f} x {strap_length:.3f}",
                          f"{amps / len(vdd_straps) * 1e3:.3f}", f"{feeds:.0f}", f"{cuts:.0f}",
                          f"{amps / feeds * 1e3:.3f}" if feeds else "-",
                          f"{max(vdd_macros[name]['drop'] for name in names) * 1e3:.2f}",
                          f"{max(vss_macros[name]['drop'] for name in names) * 1e3:.2f}"])
    lines += ["Macros by master. 'Liberty' is the models' power at the workload, 'added' the estimate per macro, and",
              "'analysed' what the IR analysis draws from each macro.", ""]
    lines += table(["Master", "Count", "Liberty mW", "Liberty mW each", "Added mW each", "Analysed mW each",
                    "mA each"], master_rows)
    lines += ["", "Current of each macro against its VDD supply pin straps and the via connections that land on them,",
              "per macro, with the worst pin drop of each master.", ""]
    lines += table(["Master", "VDD straps", "Strap um", "mA per strap", "Feed vias", "Cuts", "mA per via",
                    "VDD worst mV", "VSS worst mV"], feed_rows)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of a sign-off run by layer, map it and "
                                                 "list the power per cell class")
    parser.add_argument("signoff", type=Path, help="sign-off output folder (holds ir/ and power/)")
    parser.add_argument("layout", type=Path, help="routed layout DEF that the sign-off checked")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "ir", help="work folder")
    parser.add_argument("--out", type=Path, default=REPO / "runs" / "ir", help="report folder")
    parser.add_argument("--limits", type=Path, default=REPO / "signoff" / "puffbird_cpe.limits.toml")
    parser.add_argument("--reuse", action="store_true", help="keep the solved networks of an earlier run")
    parser.add_argument("--no-what-if", action="store_true", help="skip the solve with the bumps on M8 crossings")
    args = parser.parse_args()
    for item in (args.signoff / "ir", args.signoff / "power" / "instances.tsv", args.layout, args.limits):
        if not item.exists():
            fail(f"{item} is missing")
    limit_pct = tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"]
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args.build.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)

    # Layout and analysis inputs
    macro_masters = flow_setting("macro_masters")
    macro_sizes, straps = read_macro_masters(platform, macro_masters)
    pin_layers = {master: straps[master, "VDD"][0][0] for master in macro_masters if straps[master, "VDD"]}
    say(f"reading {args.layout}")
    layout = read_layout(args.layout, macro_sizes)
    say(f"{len(layout['macros'])} macros, {len(layout['clock_cells'])} clock tree cells")
    inputs = {net: read_analysis_inputs(args.signoff, net) for net in NETS}
    figures = {net: read_analysis_log(args.signoff, net) for net in NETS}

    # Solve each net as the sign-off did, and with the bumps on M8 crossings
    jobs = [(net, inputs[net], args.build) for net in NETS]
    if not args.no_what_if:
        for net in NETS:
            moved = dict(inputs[net], sources=bumps_on_m8(inputs[net]["sources"], layout["stripes"], net))
            jobs.append((net, moved, args.build / "bumps_on_m8"))
    for batch in (jobs[:2], jobs[2:]):
        running = [(net, folder, build_network(data, net, args.layout, folder, args.reuse)) for net, data, folder in batch]
        for net, folder, process in running:
            if process is not None and process.wait() != 0:
                fail(f"{net}: the grid solve failed, see {folder / net / 'ir_nodes.log'}")

    power_rows = read_instance_power(args.signoff / "power" / "instances.tsv")
    cell_masters = {instance: master for instance, master, _ in power_rows}
    failures = []
    results = {}
    banner = [f"# Generated by scripts/ir_report.py from {args.signoff} and {args.layout}; do not edit.", ""]
    scale = 0.0
    terminal_rows = {}
    for net in NETS:
        rebuilt = args.build / net / f"{net}.voltage.csv"
        original = args.signoff / "ir" / f"{net}.voltage.csv"
        say(f"{net}: comparing {rebuilt} with {original}")
        rows = read_terminal_voltages(original)
        mine = read_terminal_voltages(rebuilt)
        if len(mine) != len(rows):
            failures.append(f"{net}: the rebuilt solve has {len(mine)} terminals, the sign-off {len(rows)}")
        solve_difference = max((abs(a[5] - b[5]) for a, b in zip(rows, mine)), default=math.inf)
        if solve_difference > 2e-6:
            failures.append(f"{net}: the rebuilt solve differs from the sign-off by {solve_difference * 1e6:.1f} uV")

        say(f"{net}: reading the network and the sign-off's edge currents")
        grid = Grid(args.build / net / f"{net}.sp", layout["dbu"])
        unmatched = grid.load_currents(args.signoff / "ir" / f"{net}.current.csv")
        grid.solve()
        result = analyse_net(net, grid, inputs[net], figures[net], rows, layout, cell_masters, pin_layers)
        result["unmatched"] = unmatched
        result["solve_difference"] = solve_difference
        if unmatched:
            failures.append(f"{net}: {unmatched} sign-off edge currents match no edge of the network")
        if abs(result["rebuilt_worst"] - figures[net]["worst_v"]) > 0.02 * figures[net]["worst_v"]:
            failures.append(f"{net}: rebuilt worst drop {millivolts(result['rebuilt_worst'])} mV against the "
                            f"sign-off's {millivolts(figures[net]['worst_v'])} mV")
        if result["worst_difference"] > 1e-4:
            failures.append(f"{net}: rebuilt pin drops differ from the sign-off by up to "
                            f"{result['worst_difference'] * 1e6:.0f} uV")
        what_if = None
        if not args.no_what_if:
            what_if = solver_figures(args.build / "bumps_on_m8" / net / "ir_nodes.log")
            moved_rows = read_terminal_voltages(args.build / "bumps_on_m8" / net / f"{net}.voltage.csv")
            volts = inputs[net]["volts"] if net == "VDD" else 0.0
            worst = max(moved_rows, key=lambda row: abs(volts - row[5]))
            what_if["pin"] = worst[0].replace("\\", "")
            what_if["pin_v"] = abs(volts - worst[5])
        write_split(result, grid, what_if, args.out / f"{net}_split.txt", banner)
        say(f"{net}: wrote {args.out / f'{net}_split.txt'}")
        del grid
        results[net] = result
        terminal_rows[net] = rows
        scale = max(scale, max(result["terminal_drop"]))

    # Maps on one scale
    limit_v = limit_pct / 100 * inputs["VDD"]["volts"]
    scale = math.ceil(max(scale, limit_v) / 5e-3) * 5e-3
    for net in NETS:
        draw_map(results[net], terminal_rows[net], layout, inputs[net]["sources"], limit_v, scale,
                 args.out / f"{net}_map.png", f"{args.signoff} and {args.layout.name}")
        say(f"{net}: wrote {args.out / f'{net}_map.png'}")

    write_power(args.out / "power.txt", banner, power_rows, layout, macro_masters, straps, inputs, results)
    say(f"wrote {args.out / 'power.txt'}")

    for net in NETS:
        result = results[net]
        say(f"{net}: sign-off {millivolts(figures[net]['worst_v'])} mV, rebuilt {millivolts(result['rebuilt_worst'])} mV,"
            f" pins within {result['worst_difference'] * 1e6:.1f} uV")
    for failure in failures:
        print(f"ir_report: FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS the rebuilt network reproduces the sign-off's drops")


if __name__ == "__main__":
    main()
