#!/usr/bin/env python3
# ============================================================================
# wire_rc_guides.py : routed wires of the layer-assignment class against guides
# ============================================================================

import argparse
import collections
import os
import sys

import wire_rc_report

CLASS = "layer assignment"

# Groups of routed wire, each run put in the first that holds it
GROUPS = [
    ("segment", "On a guide segment of its own layer"),
    ("pin stack", "In a pin stack of its own layer"),
    ("via stack", "In a via stack of its own layer at a change of layer"),
    ("other layer", "Off the guides, above or below a guide of the net"),
    ("other path", "Off the guides and away from them"),
]
CAUSES = [
    ("other layer", "Run moved off its guides to a layer above or below them"),
    ("pin stack", "Pin access inside the pin stacks"),
    ("other path", "Run moved off the guides to another path"),
    ("via stack", "Via stacks at changes of layer"),
    ("none", "Every run on a guide segment of its own layer"),
]

# Layers that hold less of a route than this are left out of the net table.
LAYER_SHARE = 0.15
NET_COUNT = 20

# Pairs of layers with less of the moved length than this are summed in one row.
PAIR_SHARE = 0.02


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tables of the layout session
# ----------------------------------------------------------------------------

def read_layout_table(path, columns):
    """Facts and rows of a table written by wire_rc_guides.tcl."""
    if not os.path.exists(path):
        raise InputError("missing %s" % path)
    facts = {"layers": {}}
    rows = []
    header = None
    closed = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            where = "%s:%d" % (path, number)
            if closed:
                raise InputError("%s: line after the closing line" % where)
            words = line.split()
            if line.startswith("# "):
                if words[1:2] == ["end"] and len(words) == 4 and words[3] == "rows" and words[2].isdigit():
                    if int(words[2]) != len(rows):
                        raise InputError("%s: closing line gives %s rows, the table has %d" % (where, words[2], len(rows)))
                    closed = True
                elif words[1:2] == ["stage"] and len(words) == 3:
                    facts["stage"] = words[2]
                elif words[1:2] == ["dbu_per_um"] and len(words) == 3 and words[2].isdigit():
                    facts["dbu_per_um"] = int(words[2])
                elif words[1:2] == ["gcell"] and len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                    facts["gcell"] = max(int(words[2]), int(words[3]))
                elif words[1:2] == ["layer"] and len(words) == 5 and words[3].isdigit() \
                        and words[4] in ("HORIZONTAL", "VERTICAL"):
                    facts["layers"][words[2]] = (int(words[3]), words[4])
                else:
                    raise InputError("%s: line not understood" % where)
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != columns:
                    raise InputError("%s: header is not %s" % (where, " ".join(columns)))
                header = fields
                continue
            if len(fields) != len(columns) or fields[1] not in facts["layers"] \
                    or not all(field.lstrip("-").isdigit() for field in fields[2:]):
                raise InputError("%s: line not understood" % where)
            rows.append([fields[0].replace("\\", ""), fields[1]] + [int(field) for field in fields[2:]])
    if not closed:
        raise InputError("%s ends without its closing line, so it is cut off" % path)
    for key in ("stage", "dbu_per_um", "gcell"):
        if key not in facts:
            raise InputError("%s gives no %s" % (path, key))
    return facts, rows


# ----------------------------------------------------------------------------
# Runs over guides
# ----------------------------------------------------------------------------

def run_of(box):
    """Axis, span and centre line of a wire segment."""
    x_min, y_min, x_max, y_max = box
    if x_max - x_min >= y_max - y_min:
        return "x", x_min, x_max, (y_min + y_max) / 2
    return "y", y_min, y_max, (x_min + x_max) / 2


def covered(run, boxes, margin):
    """Length of the run's span that lies over the boxes, each widened by margin."""
    axis, low, high, centre = run
    spans = []
    for x_min, y_min, x_max, y_max in boxes:
        if axis == "x" and y_min - margin <= centre <= y_max + margin:
            spans.append((max(low, x_min - margin), min(high, x_max + margin)))
        elif axis == "y" and x_min - margin <= centre <= x_max + margin:
            spans.append((max(low, y_min - margin), min(high, y_max + margin)))
    total = 0
    reach = low
    for start, stop in sorted(spans):
        start = max(start, reach)
        if stop > start:
            total += stop - start
            reach = stop
    return total


def net_guides(rows, gcell):
    """Each net's guides by layer, split into segments and pin and via stacks."""
    guides = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
    for name, layer, x_min, y_min, x_max, y_max, pin in rows:
        box = (x_min, y_min, x_max, y_max)
        if max(x_max - x_min, y_max - y_min) > gcell:
            kind = "segment"
        else:
            kind = "pin stack" if pin else "via stack"
        guides[name][layer][kind].append(box)
    return guides


def guide_layer(run, layer, guides, layers, margin):
    """The other layer whose guides cover most of the run; nearest layer, then lower, on a tie."""
    level = layers[layer][0]
    best = None
    best_key = None
    for other in guides:
        if other == layer:
            continue
        length = covered(run, [box for boxes in guides[other].values() for box in boxes], margin)
        key = (length, -abs(layers[other][0] - level), -layers[other][0])
        if length > 0 and (best_key is None or key > best_key):
            best, best_key = other, key
    return best


def split_net(guides, wires, layers, margin):
    """Routed length of a net by group, and the moved length by layer pair."""
    groups = collections.Counter()
    pairs = collections.Counter()
    every_guide = [box for by_kind in guides.values() for boxes in by_kind.values() for box in boxes]
    for layer, box in wires:
        run = run_of(box)
        length = run[2] - run[1]
        own = guides.get(layer, {})
        on_segment = covered(run, own.get("segment", []), margin)
        on_pin = covered(run, own.get("segment", []) + own.get("pin stack", []), margin)
        on_guides = covered(run, [box for boxes in own.values() for box in boxes], margin)
        over_any = covered(run, every_guide, margin)
        groups["segment"] += on_segment
        groups["pin stack"] += on_pin - on_segment
        groups["via stack"] += on_guides - on_pin
        groups["other layer"] += over_any - on_guides
        groups["other path"] += length - over_any
        if over_any > on_guides:
            pairs[(layer, guide_layer(run, layer, guides, layers, margin))] += over_any - on_guides
    return groups, pairs


def cause_of(groups):
    moved = [(groups[key], -index, key) for index, key in enumerate(key for key, _ in CAUSES if key != "none")]
    length, _, key = max(moved)
    return key if length > 0 else "none"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def main_layers(net, prefix):
    lengths = {key[len(prefix):]: float(value) for key, value in net.items()
               if key.startswith(prefix) and key[len(prefix):][:1] == "M" and key[len(prefix):][1:].isdigit()}
    total = sum(lengths.values())
    kept = [layer for layer in lengths if total and lengths[layer] >= LAYER_SHARE * total]
    return " ".join(sorted(kept, key=lambda layer: -lengths[layer]))


def report(args):
    # Nets and their class, as the wire RC report sets them
    if not os.path.exists(args.nets):
        raise InputError("missing %s" % args.nets)
    if not os.path.exists(args.setup):
        raise InputError("missing %s" % args.setup)
    nets = wire_rc_report.read_nets(args.nets)
    if not nets:
        raise InputError("%s lists no nets" % args.nets)
    setup_layers, _ = wire_rc_report.read_setup(args.setup)
    layers_used = [layer for layer in setup_layers if layer in nets[0] and any(float(net[layer]) for net in nets)]
    if not layers_used:
        raise InputError("%s and %s share no routed layer" % (args.nets, args.setup))
    all_layers = [key for key in nets[0] if key[:1] == "M" and key[1:].isdigit()]
    all_cuts = [key for key in nets[0] if key[:1] == "V" and key[1:].isdigit()]
    top = max(int(layer[1:]) for layer in layers_used)
    problem = wire_rc_report.read_layer_estimates(args.layer_estimates, nets, all_layers[:top], all_cuts[:top])
    if problem:
        raise InputError(problem)
    errors = dict(zip((net["net"] for net in nets), wire_rc_report.errors(nets, "global_route_ps")))
    members = [net for net in nets if wire_rc_report.route_class(net, all_layers[:top], all_cuts[:top]) == CLASS]
    if not members:
        raise InputError("no net of %s is in the %s class" % (args.nets, CLASS))

    # Guides and wires of the layout
    guide_facts, guide_rows = read_layout_table(args.guides, ["net", "layer", "x_min", "y_min", "x_max", "y_max", "pin"])
    wire_facts, wire_rows = read_layout_table(args.wires, ["net", "layer", "x_min", "y_min", "x_max", "y_max"])
    layers = guide_facts["layers"]
    margin = guide_facts["gcell"]
    guides = net_guides(guide_rows, guide_facts["gcell"])
    wires = collections.defaultdict(list)
    for name, layer, x_min, y_min, x_max, y_max in wire_rows:
        wires[name].append((layer, (x_min, y_min, x_max, y_max)))
    lacking = [net["net"] for net in members if net["net"] not in guides]
    if lacking:
        raise InputError("%d nets of the class have no guides in %s, first %s" % (len(lacking), args.guides, lacking[0]))
    lacking = [net["net"] for net in members if net["net"] not in wires]
    if lacking:
        raise InputError("%d nets of the class have no wires in %s, first %s" % (len(lacking), args.wires, lacking[0]))

    # Groups, causes and layer pairs
    totals = collections.Counter()
    pairs = collections.Counter()
    causes = {}
    for net in members:
        groups, net_pairs = split_net(guides[net["net"]], wires[net["net"]], layers, margin)
        totals.update(groups)
        pairs.update(net_pairs)
        causes[net["net"]] = cause_of(groups)
    routed = sum(totals.values())
    moved = totals["other layer"]
    same = sum(length for (routed_on, guide_on), length in pairs.items()
               if layers[routed_on][1] == layers[guide_on][1])
    scale = guide_facts["dbu_per_um"]

    group_body = [[text, "%.1f%%" % (100.0 * totals[key] / routed)] for key, text in GROUPS]
    cause_count = collections.Counter(causes.values())
    cause_body = [[text, "{:,}".format(cause_count[key])] for key, text in CAUSES]
    pair_body = []
    rest = 0.0
    for (routed_on, guide_on), length in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        if length < PAIR_SHARE * moved:
            rest += length
            continue
        direction = "same" if layers[routed_on][1] == layers[guide_on][1] else "other"
        pair_body.append([routed_on, guide_on, direction, "{:,.0f}".format(length / scale)])
    if rest:
        pair_body.append(["other pairs", "", "", "{:,.0f}".format(rest / scale)])
    ranked = sorted(members, key=lambda net: -abs(float(net["global_route_ps"]) - float(net["extracted_ps"])))
    net_body = [[net["net"], "%.1f" % float(net["length_um"]), net["loads"], "%+.1f%%" % errors[net["net"]],
                 main_layers(net, "global_"), main_layers(net, ""), causes[net["net"]]]
                for net in ranked[:args.count]]

    group_table = table(["Routed wire of the class", "Share of length"], group_body)
    cause_table = table(["Cause", "Nets"], cause_body)
    pair_table = table(["Routed on", "Guide on", "Direction", "um"], pair_body)
    net_table = table(["Net", "Length", "Loads", "Error", "Global route", "Routed", "Cause"], net_body)

    lines = [
        "Routed wires against route guides, %s" % args.design,
        "",
        "Nets          %d of the %d nets of %s in the %s class" % (len(members), len(nets), args.nets, CLASS),
        "Guides        %s, stage %s, segments longer than %d dbu" % (args.guides, guide_facts["stage"], guide_facts["gcell"]),
        "Wires         %s, stage %s" % (args.wires, wire_facts["stage"]),
        "Tolerance     one gcell, %d dbu, around each guide" % margin,
        "Routed        %.0f um of the class, %.0f um of it above or below another layer's guides, "
        "%.0f um (%.1f%%) of that over a layer of the same direction" % (
            routed / scale, moved / scale, same / scale, 100.0 * same / moved if moved else 0.0),
        "",
    ] + group_table + [""] + cause_table + [""] + pair_table + ["", "Largest delay errors of the class"] + net_table + [
        "",
        "wire_rc_guides %s: %d nets of the %s class, %.1f %% of their routed length on guide segments "
        "of its own layer, %.1f %% above or below another layer's guides, written" % (
            args.design, len(members), CLASS, 100.0 * totals["segment"] / routed, 100.0 * moved / routed),
    ]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("\n".join(group_table + [""] + cause_table + [""] + pair_table + [""] + net_table) + "\n")
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--layer-estimates", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--count", type=int, default=NET_COUNT)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()
    try:
        report(args)
    except InputError as error:
        sys.stderr.write("wire_rc_guides: FAIL %s\n" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
