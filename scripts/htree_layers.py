#!/usr/bin/env python3
"""The H-tree's routing layers on the routed top.

The specification runs the H-tree on M6 and M7 to a tap on each slice. This check reads the
top's DEF, follows each slice's clk pin back through the buffers of the tree (output pin Y,
input pin A) to the clk port, and sums the routed wire of each net so found by layer. Every
wire segment longer than the pin-access allowance must lie on M6 or M7; the short pieces of
the via stacks that reach the buffers' pins and the slices' clk pins may use any layer. The
net from the last buffer to a slice's clk pin is the tap's pin access as a whole, and may use
any layer while its wire stays within the tap allowance.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TREE_LAYERS = {"M6", "M7"}
PIN_ACCESS_UM = 2.0
TAP_NET_UM = 4.0
SLICE_COUNT = 8
MAX_DEPTH = 16


def parse_nets(path):
    """Each net of the NETS section: its connections and its routed segments (layer, um)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SystemExit(f"{path}: unparsed net statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        connections = []
        segments = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            connections.append((tokens[i + 1], tokens[i + 2]))
            i = tokens.index(")", i) + 1
        layer = None
        previous = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[i + 1]
                previous = None
                i += 2
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "USE", "NONDEFAULTRULE", "WEIGHT", "SOURCE"):
                i += 2
            elif token == "RECT":
                i = tokens.index(")", i) + 1
            elif token == "(" and layer is not None:
                close = tokens.index(")", i)
                fields = tokens[i + 1:close]
                x = previous[0] if fields[0] == "*" else int(fields[0])
                y = previous[1] if fields[1] == "*" else int(fields[1])
                if previous is not None:
                    segments.append((layer, (abs(x - previous[0]) + abs(y - previous[1])) / dbu))
                previous = (x, y)
                i = close + 1
            else:
                i += 1
        nets[name] = {"connections": connections, "segments": segments}
    return nets


def tree_nets(nets):
    """The nets from the clk port to each slice's clk pin, in order from the port."""
    by_connection = {}
    for name, net in nets.items():
        for connection in net["connections"]:
            by_connection[connection] = name
    found = {}
    for k in range(SLICE_COUNT):
        pin = (f"u_slice{k}", "clk")
        if pin not in by_connection:
            raise SystemExit(f"no net reaches u_slice{k}/clk")
        path = []
        name = by_connection[pin]
        while True:
            path.append(name)
            connections = nets[name]["connections"]
            if ("PIN", "clk") in connections:
                break
            drivers = [inst for inst, pin_name in connections if pin_name == "Y"]
            if len(drivers) != 1:
                raise SystemExit(f"net {name} on the way to u_slice{k}/clk has {len(drivers)} drivers on a Y pin")
            upstream = (drivers[0], "A")
            if upstream not in by_connection or len(path) > MAX_DEPTH:
                raise SystemExit(f"the tree to u_slice{k}/clk ends at {drivers[0]} without reaching the clk port")
            name = by_connection[upstream]
        found[f"u_slice{k}"] = list(reversed(path))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
parser.add_argument("--report", help="file that takes the report")
parser.add_argument("--miss", help="file that takes the figure of a miss")
args = parser.parse_args()

nets = parse_nets(args.def_file)
paths = tree_nets(nets)
names = []
for path in paths.values():
    for name in path:
        if name not in names:
            names.append(name)
tap_nets = {path[-1] for path in paths.values() if len(path) > 1}

lines = [f"H-tree nets from the clk port to the {SLICE_COUNT} slice clk pins: {len(names)}", ""]
lines.append(f"{'net':<36} {'wire um by layer':<60} {'longest off M6/M7 um':>20}")
offending = []
for name in names:
    lengths = defaultdict(float)
    longest_off = 0.0
    for layer, length in nets[name]["segments"]:
        lengths[layer] += length
        if layer not in TREE_LAYERS:
            longest_off = max(longest_off, length)
    if not nets[name]["segments"]:
        offending.append(f"{name} has no routed wire")
    by_layer = " ".join(f"{layer}:{lengths[layer]:.1f}" for layer in sorted(lengths))
    total = sum(lengths.values())
    if name in tap_nets and total <= TAP_NET_UM:
        lines.append(f"{name:<36} {by_layer:<60} {'tap pin access':>20}")
        continue
    lines.append(f"{name:<36} {by_layer:<60} {longest_off:>20.1f}")
    if longest_off > PIN_ACCESS_UM:
        off = " ".join(f"{layer} {lengths[layer]:.1f} um" for layer in sorted(lengths) if layer not in TREE_LAYERS)
        offending.append(f"{name} runs off M6 and M7 ({off}; longest piece {longest_off:.1f} um)")
lines.append("")
for slice_name, path in paths.items():
    lines.append(f"{slice_name}: {' -> '.join(path)}")
report = "\n".join(lines) + "\n"
if args.report:
    Path(args.report).write_text(report)
print(report, end="")

if offending:
    message = (f"htree_layers: {len(offending)} of {len(names)} H-tree nets leave M6 and M7 for more than "
               f"{PIN_ACCESS_UM:.0f} um: " + "; ".join(offending))
    print(f"FAIL {message}")
    if args.miss:
        Path(args.miss).write_text(message + "\n")
    sys.exit(1)
print(f"PASS htree_layers: every piece of the {len(names)} H-tree nets longer than {PIN_ACCESS_UM:.0f} um is on M6 or M7, "
      f"and each tap net is within {TAP_NET_UM:.0f} um")
