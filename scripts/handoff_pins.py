#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py : LEF pins against netlist ports, edge and layer
# ============================================================================

import argparse
import fnmatch
import re
import sys

from handoff_wrapper import module_ports


def lef_pins(path, macro):
    """Size and {pin: (direction, use, [(layer, rect)])} of one macro."""
    text = open(path).read()
    start = re.search(r"^MACRO\s+%s\s*$" % re.escape(macro), text, re.M)
    if not start:
        raise SystemExit(f"handoff_pins: no MACRO {macro} in {path}")
    body = text[start.end():text.index(f"END {macro}", start.end())]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = []
    if x1 <= 0.0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0.0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def group_of(name):
    """Port group by name: the bus or the stem before the first digit or bracket."""
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--rule", action="append", required=True,
                        help="EDGE=PATTERN,...:LAYER,... ; the first rule that matches a port binds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = []
    for rule in args.rule:
        edge, rest = rule.split("=", 1)
        patterns, layers = rest.split(":", 1)
        rules.append((edge, patterns.split(","), layers.split(",")))

    width, height, pins = lef_pins(args.lef, args.design)
    ports = port_bits(module_ports(args.netlist, args.design))
    failures = []
    rows = []

    # Names both ways
    signal_pins = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signal_pins):
        failures.append(f"port {name} has no LEF pin")
    for name in sorted(signal_pins - set(ports)):
        failures.append(f"LEF pin {name} is no port of the netlist")

    # Direction, edge and layer of each pin
    for name in sorted(signal_pins & set(ports)):
        direction, _, shapes = pins[name]
        if direction.lower() != ports[name]:
            failures.append(f"{name}: LEF direction {direction}, netlist {ports[name]}")
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[1])), None)
        if rule is None:
            failures.append(f"{name}: no rule names it")
            continue
        edge, _, layers = rule
        if not shapes:
            failures.append(f"{name}: no shape")
            continue
        for layer, rect in shapes:
            edges = edge_of(rect, width, height)
            if edge not in edges:
                failures.append(f"{name}: on {'/'.join(edges) or 'no edge'}, not {edge}")
            if layer not in layers:
                failures.append(f"{name}: on {layer}, not {' or '.join(layers)}")
        layer, rect = shapes[0]
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        rows.append((edge, group_of(name), layer, along))

    # Summary by edge and group, in order along each edge
    groups = {}
    for edge, group, layer, along in rows:
        entry = groups.setdefault((edge, group), [set(), along, along, 0])
        entry[0].add(layer)
        entry[1] = min(entry[1], along)
        entry[2] = max(entry[2], along)
        entry[3] += 1
    supply = {name: sorted({layer for layer, _ in shapes}) for name, (_, use, shapes) in pins.items()
              if use in ("POWER", "GROUND")}

    with open(args.report, "w") as handle:
        handle.write(f"# {args.lef} against {args.netlist}\n")
        handle.write(f"# {args.design} {width} x {height} um\n")
        handle.write("edge\tgroup\tpins\tlayers\tfrom_um\tto_um\n")
        for (edge, group), (layers, low, high, count) in sorted(groups.items(), key=lambda item: (item[0][0], item[1][1])):
            handle.write(f"{edge}\t{group}\t{count}\t{','.join(sorted(layers))}\t{low:.2f}\t{high:.2f}\n")
        for name, layers in sorted(supply.items()):
            handle.write(f"supply\t{name}\t{len(pins[name][2])} shapes\t{','.join(layers)}\t\t\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        verdict = "PASS" if not failures else f"FAIL {len(failures)} mismatches"
        handle.write(f"handoff_pins {args.design}: {verdict}, {len(signal_pins & set(ports))} pins of {len(ports)} ports\n")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"handoff_pins {args.design}: {verdict}, {len(signal_pins & set(ports))} pins of {len(ports)} ports")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
