#!/usr/bin/env python3
"""Clock controller objects and scan chain order in a routed netlist"""

import argparse
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Return {instance: (master, {pin: net})} of the top module"""
    with open(path) as handle:
        text = handle.read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    instances = {}
    for statement in text[start:end].split(";")[1:]:
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "inout"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return drivers


def trace_chain(port, instances, drivers):
    """Walk back from a scan output to its scan input. Return the input port and the flops from the input
    side, each with the parity of the inversions between the input port and its SI pin."""
    net = port
    flops = []
    inverters_after = []
    inversions = 0
    for _ in range(200000):
        if net not in drivers:
            break
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("SDFH"):
            flops.append(name)
            inverters_after.append(inversions)
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins["A"]
        else:
            raise SystemExit(f"chain through {port} meets {master} {name}")
    flops.reverse()
    inverters_after.reverse()
    total = inversions
    chain = []
    for position, (flop, after) in enumerate(zip(flops, inverters_after)):
        # inverters between the input port and this flop's SI, plus one QN per flop ahead of it
        parity = (total - after + position) % 2
        chain.append({"flop": flop, "position": position, "parity": parity})
    return net, chain


def clock_root(net, instances, drivers):
    """Follow a clock net up through buffers to the port that drives it"""
    for _ in range(256):
        if net not in drivers:
            return net
        name, pin = drivers[net]
        master, pins = instances[name]
        if not re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master):
            return None
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers = drivers_of(instances)
    print(f"netlist: {len(instances)} instances")

    # find each clock controller by its cells' names
    occs = {}
    for name, (master, pins) in instances.items():
        match = re.match(r"^(u_occ_\w+)\.", name)
        if not match:
            continue
        occ = occs.setdefault(match.group(1), {"count": {}, "checked": []})
        if re.match(r"(SDFH|DFF|ICG)", master) and not name.endswith("u_sync_stage1"):
            occ["checked"].append(name)
        if master.startswith("ICG") and ".u_gate." in name:
            occ["gate"] = name
            occ["pll_port"] = clock_root(pins["CLK"], instances, drivers)
        elif master.startswith("AO22") and ".u_mux." in name:
            occ["mux"] = name
        elif name.endswith("u_sync_stage1"):
            occ["sync1"] = name
        elif name.endswith("u_sync_stage2"):
            occ["sync2"] = name
        else:
            bit = re.search(r"\.pulse_count_q\[(\d)\]", name)
            if bit:
                occ["count"][int(bit.group(1))] = name

    # order every chain from its scan input
    chains = {}
    where = {}
    for port in sorted(n for n in drivers if re.fullmatch(r"scan_out\[\d+\]", n)):
        index = int(re.search(r"\d+", port).group())
        start, chain = trace_chain(port, instances, drivers)
        if start != f"scan_in[{index}]":
            raise SystemExit(f"{port} traces back to {start}, not scan_in[{index}]")
        chains[index] = len(chain)
        for entry in chain:
            where[entry["flop"]] = dict(entry, chain=index)
    print(f"chains: {len(chains)}, {sum(chains.values())} flops, longest {max(chains.values(), default=0)}")

    problems = []
    for name, occ in sorted(occs.items()):
        for key in ("gate", "mux", "sync1", "sync2", "pll_port"):
            if not occ.get(key):
                problems.append(f"{name}: no {key} found")
        for bit in (0, 1):
            flop = occ["count"].get(bit)
            if flop is None or flop not in where:
                problems.append(f"{name}: pulse count bit {bit} is not on a chain")
                continue
            occ["count"][bit] = where[flop]
            entry = where[flop]
            print(f"{name}: pulse_count_q[{bit}] is {flop}, chain {entry['chain']} position {entry['position']}"
                  f" of {chains[entry['chain']]}, parity {entry['parity']}")
        print(f"{name}: gate {occ.get('gate')} on {occ.get('pll_port')}, mux {occ.get('mux')}")
    ports = sorted(occ.get("pll_port") or "" for occ in occs.values())
    if ports != ["core_clk", "seg_clk"]:
        problems.append(f"the clock controllers sit on {ports}, expected core_clk and seg_clk")
    if problems:
        print("\n".join(problems))
        sys.exit(1)

    with open(args.out, "w") as handle:
        json.dump({"occs": occs, "chains": chains}, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
