#!/usr/bin/env python3
# ============================================================================
# wire_rc_report.py : wire RC correlation of estimate against extraction
# ============================================================================

import argparse
import csv
import os
import re
import statistics
import sys


def read_spef(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    current = None
    section = None
    cap_scale = 1.0
    res_scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                name = names.get(index, index).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = {"c": float(total) * cap_scale, "r": 0.0}
                section = None
            elif section == "names" and line.strip():
                if re.match(r"\*\d+\s", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                else:
                    section = None
            elif current is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
                if line.startswith("*END"):
                    current = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[current]["r"] += float(fields[3]) * res_scale
    return nets


def read_setup(path):
    """Per-layer (ohm/um, fF/um) and per-cut (ohm) values of a set_layer_rc file."""
    layers = {}
    cuts = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match[1]] = (float(match[2]) * 1000.0, float(match[3]))
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)", line)
            if match:
                cuts[match[1]] = float(match[2]) * 1000.0
    return layers, cuts


def read_nets(path):
    with open(path) as table:
        nets = list(csv.DictReader(table, delimiter="\t"))
    for net in nets:
        net["net"] = net["net"].replace("\\", "")
    return nets


def least_squares(rows, targets):
    """Solves the normal equations by Gauss elimination with pivoting."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        vector[i], vector[pivot] = vector[pivot], vector[i]
        if abs(matrix[i][i]) < 1e-12:
            raise ValueError("singular fit")
        for k in range(i + 1, size):
            factor = matrix[k][i] / matrix[i][i]
            for j in range(i, size):
                matrix[k][j] -= factor * matrix[i][j]
            vector[k] -= factor * vector[i]
    solution = [0.0] * size
    for i in reversed(range(size)):
        solution[i] = (vector[i] - sum(matrix[i][j] * solution[j] for j in range(i + 1, size))) / matrix[i][i]
    return solution


def errors(nets, column):
    return [100.0 * (float(net[column]) - float(net["extracted_ps"])) / float(net["extracted_ps"]) for net in nets]


def mean_abs(values):
    return statistics.mean(abs(value) for value in values) if values else float("nan")


# ----------------------------------------------------------------------------
# Per-layer values implied by extraction
# ----------------------------------------------------------------------------

# Layers and cuts with less than this share of the routed length or cut count
# are not fitted, since the nets give too little to go on.
MIN_SHARE = 0.02


def covered(nets, keys):
    totals = {key: sum(float(net[key]) for net in nets) for key in keys}
    whole = sum(totals.values())
    return [key for key in keys if whole and totals[key] >= MIN_SHARE * whole]


def fit_values(nets, extracted, layers, cuts):
    """Resistance per um and per cut, and capacitance per um, that explain the extracted totals.

    Resistance is a plain least-squares fit over layers and cuts. Capacitance
    is fitted over layers with each net weighted by its extracted total, so
    that the relative error, which the delay inherits, is the one minimised."""
    layers = covered(nets, layers)
    cuts = covered(nets, cuts)
    rows = [[float(net[key]) for key in layers + cuts] for net in nets]
    solution = least_squares(rows, [extracted[net["net"]]["r"] for net in nets])
    resistance = dict(zip(layers + cuts, solution))
    rows = [[float(net[key]) / extracted[net["net"]]["c"] for key in layers] for net in nets]
    capacitance = dict(zip(layers, least_squares(rows, [1.0] * len(nets))))
    return resistance, capacitance


def priced(net, keys, values, prefix=""):
    return sum(values[key] * float(net[prefix + key]) for key in keys if key in values)


# ----------------------------------------------------------------------------
# Global against detailed routes
# ----------------------------------------------------------------------------

# A net is put in the first class that it meets.
LAYER_SHIFT = 0.25
DETOUR = 0.15
PIN_CUTS = 2

CLASSES = (
    ("layer assignment", "over %.0f%% of the length on other layers" % (100 * LAYER_SHIFT)),
    ("detour", "lengths differ by over %.0f%%" % (100 * DETOUR)),
    ("pin access", "%d or more cuts beyond one a sink" % PIN_CUTS),
    ("same shape", "none of these"),
)


def read_layer_estimates(folder, nets, layers, cuts):
    """Adds each net's global-route length by layer and cut count to its row."""
    wanted = {net["net"] for net in nets}
    for layer, cut in zip(layers, cuts + [None]):
        path = os.path.join(folder, layer + ".spef")
        if not os.path.exists(path):
            return "no global-route estimate of layer %s (%s)" % (layer, path)
        estimate = read_spef(path, wanted)
        if wanted - set(estimate):
            return "%s lacks %d nets" % (path, len(wanted - set(estimate)))
        for net in nets:
            net["global_" + layer] = estimate[net["net"]]["c"]
            if cut:
                net["global_" + cut] = estimate[net["net"]]["r"]
    return None


def route_class(net, layers, cuts):
    detailed = [float(net[key]) for key in layers]
    global_route = [float(net["global_" + key]) for key in layers]
    if not sum(detailed) or not sum(global_route):
        return "same shape"
    shift = 0.5 * sum(abs(a / sum(detailed) - b / sum(global_route)) for a, b in zip(detailed, global_route))
    if shift > LAYER_SHIFT:
        return "layer assignment"
    if abs(sum(detailed) / sum(global_route) - 1.0) > DETOUR:
        return "detour"
    extra_cuts = sum(float(net[key]) - float(net["global_" + key]) for key in cuts)
    if extra_cuts >= int(net["loads"]) + PIN_CUTS:
        return "pin access"
    return "same shape"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--layer-estimates", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--report")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    wanted = {net["net"] for net in nets}
    extracted = read_spef(args.extracted, wanted)
    estimated = read_spef(args.estimate, wanted)
    setup_layers, setup_cuts = read_setup(args.setup)
    layers = [layer for layer in setup_layers if layer in nets[0] and any(float(net[layer]) for net in nets)]
    cuts = [cut for cut in setup_cuts if cut in nets[0] and any(float(net[cut]) for net in nets)]
    all_layers = [key for key in nets[0] if key[:1] == "M" and key[1:].isdigit()]
    all_cuts = [key for key in nets[0] if key[:1] == "V" and key[1:].isdigit()]

    problems = []
    missing = sorted(wanted - set(extracted))
    if missing:
        problems.append("%d nets have no extracted parasitics, first %s" % (len(missing), missing[0]))
    missing = sorted(wanted - set(estimated))
    if missing:
        problems.append("%d nets have no estimate, first %s" % (len(missing), missing[0]))
    unusable = [net["net"] for net in nets if float(net["extracted_ps"]) <= 0.0]
    if unusable:
        problems.append("%d nets have no extracted wire delay, first %s" % (len(unusable), unusable[0]))
    top = max(int(layer[1:]) for layer in layers) if layers else 0
    problem = read_layer_estimates(args.layer_estimates, nets, all_layers[:top], all_cuts[:top])
    if problem:
        problems.append(problem)
    if problems:
        lines = ["Wire RC correlation, %s" % args.design, ""] + problems + ["",
                 "wire_rc %s: FAIL inputs incomplete" % args.design]
        finish(lines, args.report)
        return 1

    global_errors = errors(nets, "global_route_ps")
    placement_errors = errors(nets, "placement_ps")
    mae = mean_abs(global_errors)
    lengths = [float(net["length_um"]) for net in nets]
    lines = [
        "Wire RC correlation, %s" % args.design,
        "",
        "Nets                     %d longest routed signal nets, %.1f to %.1f um" % (len(nets), min(lengths), max(lengths)),
        "Delay                    interconnect delay from the driver pin to the worst sink, late, slow corner",
        "Extracted                %s" % args.extracted,
        "Set-up values            %s" % args.setup,
        "",
        "Estimate                 MAE      mean error  median |error|",
        "global routes            %5.1f %%   %+6.1f %%    %5.1f %%" % (
            mae, statistics.mean(global_errors), statistics.median(map(abs, global_errors))),
        "placement                %5.1f %%   %+6.1f %%    %5.1f %%" % (
            mean_abs(placement_errors), statistics.mean(placement_errors), statistics.median(map(abs, placement_errors))),
    ]

    # Set-up values priced on the detailed routes
    setup_res = {key: value[0] for key, value in setup_layers.items()}
    setup_res.update(setup_cuts)
    setup_cap = {key: value[1] for key, value in setup_layers.items()}
    cap_errors = [100.0 * (priced(net, layers, setup_cap) / extracted[net["net"]]["c"] - 1.0) for net in nets]
    res_errors = [100.0 * (priced(net, layers + cuts, setup_res) / extracted[net["net"]]["r"] - 1.0) for net in nets]
    lines += ["", "Set-up values on the detailed routes, net totals against extraction",
              "Quantity   MAE      mean error",
              "C          %5.1f %%  %+6.1f %%" % (mean_abs(cap_errors), statistics.mean(cap_errors)),
              "R          %5.1f %%  %+6.1f %%" % (mean_abs(res_errors), statistics.mean(res_errors))]

    resistance, capacitance = fit_values(nets, extracted, layers, cuts)
    routed = {layer: sum(float(net[layer]) for net in nets) for layer in layers}
    total = sum(routed.values())
    lines += ["", "Per-layer values that the extraction implies at the routed density (least squares over the nets)",
              "Layer   Routed um   Share   Set-up fF/um   Extracted fF/um   Set-up ohm/um   Extracted ohm/um"]
    for layer in layers:
        lines.append("%-7s %9.0f   %5.1f%%  %8.4f       %8.4f          %8.2f        %8.2f" % (
            layer, routed[layer], 100.0 * routed[layer] / total, setup_layers[layer][1],
            capacitance.get(layer, float("nan")), setup_layers[layer][0], resistance.get(layer, float("nan"))))
    lines += ["Cut     Count       Set-up ohm   Extracted ohm"]
    for cut in cuts:
        count = sum(float(net[cut]) for net in nets)
        lines.append("%-7s %9.0f   %8.2f     %8.2f" % (cut, count, setup_cuts[cut], resistance.get(cut, float("nan"))))

    # Route shape
    lines += ["", "Global against detailed routes",
              "Layer   Global um   Detailed um     Cut     Global   Detailed"]
    for index, layer in enumerate(all_layers[:top]):
        row = "%-7s %9.0f   %9.0f" % (layer, sum(net["global_" + layer] for net in nets),
                                      sum(float(net[layer]) for net in nets))
        if index < len(all_cuts) and "global_" + all_cuts[index] in nets[0]:
            cut = all_cuts[index]
            row += "       %-7s %6.0f   %6.0f" % (cut, sum(net["global_" + cut] for net in nets),
                                                sum(float(net[cut]) for net in nets))
        lines.append(row)
    classes = [route_class(net, all_layers[:top], all_cuts[:top]) for net in nets]
    summed = sum(abs(error) for error in global_errors)
    lines += ["", "Nets by how their global route differs from the detailed one (global-route estimate)",
              "Class              Nets   MAE      mean error   share of error   rule"]
    for name, rule in CLASSES:
        group = [error for error, label in zip(global_errors, classes) if label == name]
        if group:
            lines.append("%-17s %5d  %5.1f %%  %+7.1f %%     %5.1f %%          %s" % (
                name, len(group), mean_abs(group), statistics.mean(group),
                100.0 * sum(abs(error) for error in group) / summed, rule))

    # Fanout
    lines += ["", "By fanout (global-route estimate)",
              "Loads     Nets   MAE      mean error"]
    for low, high in ((1, 1), (2, 3), (4, 7), (8, 31), (32, 10 ** 6)):
        group = [error for net, error in zip(nets, global_errors) if low <= int(net["loads"]) <= high]
        if group:
            label = "%d" % low if low == high else ("%d+" % low if high >= 10 ** 6 else "%d-%d" % (low, high))
            lines.append("%-9s %5d  %5.1f %%  %+7.1f %%" % (label, len(group), mean_abs(group), statistics.mean(group)))

    ranked = sorted(zip(nets, global_errors, classes), key=lambda item: -abs(item[1]))
    lines += ["", "Worst nets (global-route estimate)",
              "Net                                   um      Loads   Estimate ps   Extracted ps   Error      Class"]
    for net, error, label in ranked[:args.worst]:
        lines.append("%-36s %7.1f   %5s   %8.2f      %8.2f       %+7.1f %%  %s" % (
            net["net"][:36], float(net["length_um"]), net["loads"], float(net["global_route_ps"]),
            float(net["extracted_ps"]), error, label))

    verdict = "PASS" if mae <= args.limit else "FAIL"
    lines += ["", "wire_rc %s: %s mean absolute error %.1f %% over %d nets, limit %.0f %%" % (
        args.design, verdict, mae, len(nets), args.limit)]
    finish(lines, args.report)
    return 0 if verdict == "PASS" else 1


def finish(lines, report):
    text = "\n".join(lines) + "\n"
    if report:
        with open(report, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    sys.exit(main())
