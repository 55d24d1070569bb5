#!/usr/bin/env python3
# ============================================================================
# wire_rc_report.py : wire RC correlation of estimate against extraction
# ============================================================================

import argparse
import csv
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
# Per-layer fit
# ----------------------------------------------------------------------------

# Layers and cuts with less than this share of the routed length or cut count
# keep the set-up's value, since the fit has too little to go on.
MIN_SHARE = 0.02


def fit_layers(nets, extracted, layers, cuts):
    total_length = sum(float(net["length_um"]) for net in nets)
    total_cuts = sum(float(net[cut]) for net in nets for cut in cuts)
    fitted_layers = [layer for layer in layers
                     if sum(float(net[layer]) for net in nets) >= MIN_SHARE * total_length]
    fitted_cuts = [cut for cut in cuts
                   if total_cuts and sum(float(net[cut]) for net in nets) >= MIN_SHARE * total_cuts]
    fixed_layers = [layer for layer in layers if layer not in fitted_layers]
    fixed_cuts = [cut for cut in cuts if cut not in fitted_cuts]
    return fitted_layers, fitted_cuts, fixed_layers, fixed_cuts


def fit_values(nets, extracted, setup_layers, setup_cuts, fitted_layers, fitted_cuts, fixed_layers, fixed_cuts):
    """Capacitance and resistance per unit that best explain the extracted totals."""
    cap_rows, cap_targets, res_rows, res_targets = [], [], [], []
    for net in nets:
        name = net["net"]
        fixed_cap = sum(setup_layers[layer][1] * float(net[layer]) for layer in fixed_layers)
        fixed_res = (sum(setup_layers[layer][0] * float(net[layer]) for layer in fixed_layers)
                     + sum(setup_cuts.get(cut, 0.0) * float(net[cut]) for cut in fixed_cuts))
        cap_rows.append([float(net[layer]) for layer in fitted_layers])
        cap_targets.append(extracted[name]["c"] - fixed_cap)
        res_rows.append([float(net[layer]) for layer in fitted_layers] + [float(net[cut]) for cut in fitted_cuts])
        res_targets.append(extracted[name]["r"] - fixed_res)
    capacitance = dict(zip(fitted_layers, least_squares(cap_rows, cap_targets)))
    resistance = least_squares(res_rows, res_targets)
    layer_resistance = dict(zip(fitted_layers, resistance[:len(fitted_layers)]))
    cut_resistance = dict(zip(fitted_cuts, resistance[len(fitted_layers):]))
    return capacitance, layer_resistance, cut_resistance


def write_proposal(path, setup_layers, setup_cuts, capacitance, layer_resistance, cut_resistance, signal_wire):
    lines = ["# Generated by scripts/wire_rc_report.py: per-layer values fitted to extraction",
             "", "# Layers, kilohm and fF per um"]
    for layer, (res, cap) in setup_layers.items():
        res = layer_resistance.get(layer, res)
        cap = capacitance.get(layer, cap)
        lines.append("set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E" % (layer, res / 1000.0, cap))
    lines += ["", "# Vias, kilohm a cut"]
    for cut, res in setup_cuts.items():
        lines.append("set_layer_rc -via %-3s -resistance %.5E" % (cut, cut_resistance.get(cut, res) / 1000.0))
    lines += ["", "# Signal and clock wires ahead of routing"]
    lines += signal_wire
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def wire_lines(path):
    with open(path) as setup:
        return [line.rstrip() for line in setup if line.startswith("set_wire_rc")]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--proposal", required=True)
    parser.add_argument("--proposal-nets")
    parser.add_argument("--report")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    wanted = {net["net"] for net in nets}
    extracted = read_spef(args.extracted, wanted)
    estimated = read_spef(args.estimate, wanted)
    setup_layers, setup_cuts = read_setup(args.setup)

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
    if problems:
        lines = ["Wire RC correlation, %s" % args.design, ""] + problems + ["",
                 "wire_rc %s: FAIL inputs incomplete" % args.design]
        finish(lines, args.report)
        return 1

    layers = [layer for layer in setup_layers if layer in nets[0] and any(float(net[layer]) for net in nets)]
    cuts = [cut for cut in setup_cuts if cut in nets[0] and any(float(net[cut]) for net in nets)]
    global_errors = errors(nets, "global_route_ps")
    placement_errors = errors(nets, "placement_ps")
    mae = mean_abs(global_errors)

    fitted_layers, fitted_cuts, fixed_layers, fixed_cuts = fit_layers(nets, extracted, layers, cuts)
    capacitance, layer_resistance, cut_resistance = fit_values(
        nets, extracted, setup_layers, setup_cuts, fitted_layers, fitted_cuts, fixed_layers, fixed_cuts)
    write_proposal(args.proposal, setup_layers, setup_cuts, capacitance, layer_resistance, cut_resistance,
                   wire_lines(args.setup))

    lengths = [float(net["length_um"]) for net in nets]
    lines = [
        "Wire RC correlation, %s" % args.design,
        "",
        "Nets                     %d longest routed signal nets, %.1f to %.1f um" % (len(nets), min(lengths), max(lengths)),
        "Delay                    wire delay from the driver to the worst sink, slow corner, late",
        "Extracted                %s" % args.extracted,
        "Set-up values            %s" % args.setup,
        "",
        "Estimate                 MAE      mean error  median |error|",
        "global routes            %5.1f %%   %+6.1f %%    %5.1f %%" % (
            mae, statistics.mean(global_errors), statistics.median(map(abs, global_errors))),
        "placement                %5.1f %%   %+6.1f %%    %5.1f %%" % (
            mean_abs(placement_errors), statistics.mean(placement_errors), statistics.median(map(abs, placement_errors))),
    ]

    # Nets grouped by the layer that carries most of their length
    lines += ["", "By main layer (global-route estimate; C and R are estimate over extraction, per net)",
              "Layer   Nets   MAE      mean error   C ratio   R ratio   extracted fF/um   ohm/um"]
    for layer in layers:
        group = [(net, error) for net, error in zip(nets, global_errors)
                 if max(layers, key=lambda name: float(net[name])) == layer]
        if not group:
            continue
        names = [net["net"] for net, _ in group]
        lines.append("%-7s %5d  %5.1f %%  %+7.1f %%    %6.3f    %6.3f    %7.4f           %6.1f" % (
            layer, len(group), mean_abs([error for _, error in group]), statistics.mean(error for _, error in group),
            statistics.mean(estimated[name]["c"] / extracted[name]["c"] for name in names),
            statistics.mean(estimated[name]["r"] / extracted[name]["r"] for name in names),
            statistics.mean(extracted[net["net"]]["c"] / float(net["length_um"]) for net, _ in group),
            statistics.mean(extracted[net["net"]]["r"] / float(net["length_um"]) for net, _ in group)))

    # Nets grouped by fanout, with the fitted values where they were timed
    fitted_errors = dict(zip((net["net"] for net in read_nets(args.proposal_nets)),
                             errors(read_nets(args.proposal_nets), "global_route_ps"))) if args.proposal_nets else {}
    lines += ["", "By fanout (global-route estimate)",
              "Loads     Nets   MAE      mean error   MAE fitted   mean error fitted"]
    for low, high in ((1, 1), (2, 3), (4, 7), (8, 31), (32, 10 ** 6)):
        group = [(net["net"], error) for net, error in zip(nets, global_errors) if low <= int(net["loads"]) <= high]
        if group:
            label = "%d" % low if low == high else ("%d+" % low if high >= 10 ** 6 else "%d-%d" % (low, high))
            line = "%-9s %5d  %5.1f %%  %+7.1f %%" % (label, len(group), mean_abs([error for _, error in group]),
                                                       statistics.mean(error for _, error in group))
            fitted = [fitted_errors[name] for name, _ in group if name in fitted_errors]
            if fitted:
                line += "    %5.1f %%      %+7.1f %%" % (mean_abs(fitted), statistics.mean(fitted))
            lines.append(line)

    # Scatter of the wire totals, which per-unit values cannot remove
    cap_ratio = [estimated[net["net"]]["c"] / extracted[net["net"]]["c"] for net in nets]
    res_ratio = [estimated[net["net"]]["r"] / extracted[net["net"]]["r"] for net in nets]
    predicted_cap = [sum(setup_layers[layer][1] * float(net[layer]) for layer in layers) / extracted[net["net"]]["c"]
                     for net in nets]
    predicted_res = [(sum(setup_layers[layer][0] * float(net[layer]) for layer in layers)
                      + sum(setup_cuts[cut] * float(net[cut]) for cut in cuts)) / extracted[net["net"]]["r"]
                     for net in nets]
    fitted_cap = [(sum(capacitance.get(layer, setup_layers[layer][1]) * float(net[layer]) for layer in layers))
                  / extracted[net["net"]]["c"] for net in nets]
    fitted_res = [(sum(layer_resistance.get(layer, setup_layers[layer][0]) * float(net[layer]) for layer in layers)
                   + sum(cut_resistance.get(cut, setup_cuts[cut]) * float(net[cut]) for cut in cuts))
                  / extracted[net["net"]]["r"] for net in nets]
    lines += ["", "Net totals, estimate or set-up values on the routed wires, over extraction",
              "Quantity                               C mean   C spread   R mean   R spread",
              "estimate on global routes              %6.3f   %6.3f     %6.3f   %6.3f" % (
                  statistics.mean(cap_ratio), statistics.pstdev(cap_ratio),
                  statistics.mean(res_ratio), statistics.pstdev(res_ratio)),
              "set-up values on routed lengths        %6.3f   %6.3f     %6.3f   %6.3f" % (
                  statistics.mean(predicted_cap), statistics.pstdev(predicted_cap),
                  statistics.mean(predicted_res), statistics.pstdev(predicted_res)),
              "fitted values on routed lengths        %6.3f   %6.3f     %6.3f   %6.3f" % (
                  statistics.mean(fitted_cap), statistics.pstdev(fitted_cap),
                  statistics.mean(fitted_res), statistics.pstdev(fitted_res))]

    routed = {layer: sum(float(net[layer]) for net in nets) for layer in layers}
    total = sum(routed.values())
    lines += ["", "Per-layer values fitted to extraction (least squares over the %d nets on routed lengths and cuts)" % len(nets),
              "Layer   Routed um   Share   Set-up fF/um   Fitted fF/um   Set-up ohm/um   Fitted ohm/um"]
    for layer in layers:
        lines.append("%-7s %9.0f   %5.1f%%  %8.4f       %8.4f       %8.2f        %8.2f%s" % (
            layer, routed[layer], 100.0 * routed[layer] / total, setup_layers[layer][1],
            capacitance.get(layer, setup_layers[layer][1]), setup_layers[layer][0],
            layer_resistance.get(layer, setup_layers[layer][0]), "" if layer in fitted_layers else "   (kept)"))
    lines += ["Cut     Count       Set-up ohm   Fitted ohm"]
    for cut in cuts:
        count = sum(float(net[cut]) for net in nets)
        lines.append("%-7s %9.0f   %8.2f     %8.2f%s" % (
            cut, count, setup_cuts[cut], cut_resistance.get(cut, setup_cuts[cut]),
            "" if cut in fitted_cuts else "   (kept)"))
    lines.append("Proposed set-up file     %s" % args.proposal)

    if args.proposal_nets:
        proposed = read_nets(args.proposal_nets)
        proposed_errors = errors(proposed, "global_route_ps")
        lines += ["", "Global-route estimate with the fitted values, same nets: MAE %.1f %%, mean error %+.1f %%" % (
            mean_abs(proposed_errors), statistics.mean(proposed_errors))]

    ranked = sorted(zip(nets, global_errors), key=lambda item: -abs(item[1]))
    lines += ["", "Worst nets (global-route estimate)",
              "Net                                   um      Loads   Estimate ps   Extracted ps   Error"]
    for net, error in ranked[:args.worst]:
        lines.append("%-36s %7.1f   %5s   %8.2f      %8.2f       %+7.1f %%" % (
            net["net"][:36], float(net["length_um"]), net["loads"], float(net["global_route_ps"]),
            float(net["extracted_ps"]), error))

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
