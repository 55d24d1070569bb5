#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : fan-in cones of changed registers for an ECO
# ============================================================================
"""Take the fan-in cones of the changed registers from a resynthesized netlist.

A cone runs back from a register's D pin to register and macro outputs, to
cells instantiated by name in the RTL and to input ports, all of which keep
their names in the routed database. Its cells and
inner nets are written as Tcl lists for the ECO stage, with a new prefix, and
its boundary as the instance pin or port that drives each boundary net.
"""

import argparse
import json
import re
import sys


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"pins": {}, "block": False}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    cells[macro]["block"] = True
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1].lower()
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


GENERATED = re.compile(r"_\d+_")


def is_boundary_cell(view):
    # Registers, clock gates, latches and macros end a cone
    return view["block"] or "CLK" in view["pins"]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\S")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",\s*", text.strip("{} \n")) if part.strip()]
        return [net_name(part) for part in parts]
    if text == "":
        return []
    return [net_name(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, _, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                raise SystemExit(f"eco_cone: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cone: unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections, re.S):
            pins[pin] = split_connection(net)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


def bit_pins(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--changed", required=True, help="file of changed register names, as regular expressions")
    parser.add_argument("--prefix", required=True, help="prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="Tcl lists for the ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    args = parser.parse_args()

    views = read_lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (cell, pins) in instances.items():
        if cell not in views:
            raise SystemExit(f"eco_cone: no LEF view of {cell} ({name})")
        for pin, nets in pins.items():
            for bit_pin, net in bit_pins(pin, nets):
                direction = views[cell]["pins"].get(bit_pin, views[cell]["pins"].get(pin))
                if direction is None:
                    raise SystemExit(f"eco_cone: {cell} has no pin {bit_pin}")
                if direction == "output":
                    if net in drivers:
                        raise SystemExit(f"eco_cone: net {net} has two drivers")
                    drivers[net] = ("cell", name, bit_pin)

    patterns = []
    with open(args.changed) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    sinks = []
    for pattern in patterns:
        matched = [name for name in instances if re.fullmatch(pattern, name)]
        if not matched:
            raise SystemExit(f"eco_cone: pattern {pattern} matches no register")
        for name in sorted(matched):
            cell, pins = instances[name]
            if not is_boundary_cell(views[cell]) or "D" not in pins:
                raise SystemExit(f"eco_cone: {name} ({cell}) is no register with a D pin")
            sinks.append((name, "D", pins["D"][0]))

    cone = {}
    boundary = {}
    pending = [net for _, _, net in sinks]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise SystemExit(f"eco_cone: net {net} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            boundary[net] = ("port", name, "")
            continue
        cell, pins = instances[name]
        if is_boundary_cell(views[cell]) or not GENERATED.fullmatch(name):
            boundary[net] = ("inst", name, pin)
            continue
        cone[name] = cell
        for input_pin, nets in pins.items():
            for bit_pin, input_net in bit_pins(input_pin, nets):
                if views[cell]["pins"].get(bit_pin) == "input":
                    pending.append(input_net)

    def new_net(net):
        if net in boundary:
            return None
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def new_cell(name):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    # Tcl lists
    lines = [f"# Generated by scripts/eco_cone.py from {args.netlist}; not edited by hand"]
    lines.append("set eco_cells {")
    for name in sorted(cone):
        lines.append(f"  {{{new_cell(name)} {cone[name]} {{{name}}}}}")
    lines.append("}")
    lines.append("set eco_boundary {")
    for net in sorted(boundary):
        kind, name, pin = boundary[net]
        lines.append(f"  {{{{{net}}} {kind} {{{name}}} {{{pin}}}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for name in sorted(cone):
        cell, pins = instances[name]
        for pin, nets in pins.items():
            for bit_pin, net in bit_pins(pin, nets):
                target = new_net(net)
                if target is None:
                    lines.append(f"  {{{new_cell(name)} {bit_pin} boundary {{{net}}}}}")
                else:
                    lines.append(f"  {{{new_cell(name)} {bit_pin} net {target}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, pin, net in sinks:
        target = new_net(net)
        if target is None:
            lines.append(f"  {{{{{name}}} {pin} boundary {{{net}}}}}")
        else:
            lines.append(f"  {{{{{name}}} {pin} net {target}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for cell in cone.values():
        masters[cell] = masters.get(cell, 0) + 1
    summary = {
        "netlist": args.netlist,
        "registers": len(sinks),
        "cells": len(cone),
        "inner_nets": len({new_net(net) for name in cone for pin, nets in instances[name][1].items()
                           for _, net in bit_pins(pin, nets) if new_net(net)}),
        "boundary_nets": len(boundary),
        "boundary_registers": len({name for kind, name, _ in boundary.values() if kind == "inst"}),
        "boundary_ports": sorted(name for kind, name, _ in boundary.values() if kind == "port"),
        "masters": dict(sorted(masters.items())),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"eco_cone: {len(sinks)} registers, {len(cone)} cells, "
          f"{summary['inner_nets']} inner nets, {len(boundary)} boundary nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
