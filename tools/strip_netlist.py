#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

text = open(args.netlist).read()

# Take each port off the module's port list and declare it as a wire
header_start = text.index("(") + 1
header_end = text.index(");")
ports = [name.strip() for name in text[header_start:header_end].split(",")]
body = text[header_end:]
for port in args.remove_port:
    if port not in ports:
        sys.exit(f"strip_netlist: no port {port} in {args.netlist}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
    if count != 1:
        sys.exit(f"strip_netlist: {count} output declarations of {port}")
text = text[:header_start] + ",\n    ".join(ports) + body

# Drop cells that connect nothing, such as taps, fillers and decaps
text, dropped = re.subn(r"^\s*[\w$]+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)

open(args.copy, "w").write(text)
print(f"strip_netlist: {args.copy}, ports removed: {' '.join(args.remove_port) or 'none'}, "
      f"{dropped} unconnected cells dropped")
