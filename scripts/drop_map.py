#!/usr/bin/env python3
# ============================================================================
# drop_map.py : supply drop map from a sign-off ir run
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

from power_map import draw_box, palette, write_png

NETS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PARTITION_MASTER = "ptw_slice"
SCALE = 3
EMPTY = (48, 48, 48)
DIE_COLOUR = (200, 200, 200)
PARTITION_COLOUR = (110, 200, 255)
KEEP_OUT_COLOUR = (255, 255, 255)
WORST_COLOUR = (0, 255, 0)
OUTSIDE_COLOUR = (0, 200, 255)
MARK_UM = 8.0


def fail(message):
    raise SystemExit(f"drop_map: {message}")


# ----------------------------------------------------------------------------
# Node voltages
# ----------------------------------------------------------------------------
def read_net(path, net, supply, partitions):
    if not path.is_file():
        fail(f"missing {path}")
    instances = []
    xs = []
    ys = []
    volts = []
    with open(path) as source:
        header = source.readline().rstrip("\r\n")
        if header != HEADER:
            fail(f"{path}: header is not '{HEADER}'")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
                if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volt)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path} line {number}: unparsable row ({error}): {line.rstrip()[:80]}")
            instances.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path}: net {net} has no node")

    volts = np.array(volts)
    drop = supply - volts if net == "VDD" else volts
    inside = np.fromiter((name in partitions for name in instances), dtype=bool, count=len(instances))
    return {"net": net, "path": path, "instances": instances, "x": np.array(xs), "y": np.array(ys),
            "drop": drop, "partition": inside}


# ----------------------------------------------------------------------------
# Layout: die, partition copies and keep-out
# ----------------------------------------------------------------------------
def read_layout(path, master):
    if not path.is_file():
        fail(f"missing {path}")
    units = 1000.0
    die = None
    copies = {}
    blockages = []
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    units = float(line.split()[3])
                elif word == "DIEAREA":
                    values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif word in ("COMPONENTS", "BLOCKAGES"):
                    section = word
                elif word in ("SPECIALNETS", "NETS"):
                    break
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS" and not statement and f" {master} " not in line:
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.search(r"-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                  statement, re.S)
                if match:
                    copies[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units,
                                              match.group(4))
            else:
                kind = "placement" if "PLACEMENT" in statement else "layer"
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append((kind, tuple(float(value) / units for value in box)))
            statement = ""
    if die is None:
        fail(f"{path} has no die area")
    if not copies:
        fail(f"{path} places no {master}")
    return die, copies, blockages


def partition_size(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as source:
        head = source.read(1 << 16)
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", head, re.M)
    if match:
        return float(match.group(1)), float(match.group(2))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not (units and area):
        fail(f"{path} gives no partition size (LEF SIZE or DEF DIEAREA)")
    x1, y1, x2, y2 = (float(value) / float(units.group(1)) for value in area.groups())
    return x2 - x1, y2 - y1


def setting(text, name):
    match = re.search(rf"^set\s+{name}\s+([0-9.]+)", text, re.M)
    if not match:
        fail(f"layout settings have no {name}")
    return float(match.group(1))


# The keep-out is the square placement blockage that every routing layer
# also blocks; the corridor to the die edge is blocked alike but is longer
# than it is wide. A DEF without it falls back on the floorplan's own rule:
# the settings' offset from the column's west edge, centred in the widest gap.
def keep_out_box(blockages, partitions, settings_path):
    layer_boxes = {box for kind, box in blockages if kind == "layer"}
    for kind, box in blockages:
        square = abs((box[2] - box[0]) - (box[3] - box[1])) < 0.01
        if kind == "placement" and box in layer_boxes and square:
            return box, "DEF blockage"
    if settings_path is None or not settings_path.is_file():
        fail(f"the DEF has no keep-out and the settings {settings_path} are missing")
    text = settings_path.read_text()
    size = setting(text, "keep_out_size")
    offset = setting(text, "keep_out_offset")
    column = sorted(partitions.values(), key=lambda box: box[1])
    gap, low, high = max((upper[1] - lower[3], lower[3], upper[1]) for lower, upper in zip(column, column[1:]))
    x = min(box[0] for box in column) + offset
    y = (low + high - size) / 2
    return (x, y, x + size, y + size), f"settings ({settings_path})"


# ----------------------------------------------------------------------------
# Grid and picture
# ----------------------------------------------------------------------------
def worst_grid(net, die, pitch):
    columns = int(math.ceil((die[2] - die[0]) / pitch))
    rows = int(math.ceil((die[3] - die[1]) / pitch))
    grid = np.full((rows, columns), -np.inf)
    column = np.clip(((net["x"] - die[0]) / pitch).astype(int), 0, columns - 1)
    row = np.clip(((net["y"] - die[1]) / pitch).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), net["drop"])
    return grid


def mark(x, y, die):
    half = MARK_UM / 2
    return (max(x - half, die[0]), max(y - half, die[1]), min(x + half, die[2]), min(y + half, die[3]))


def panel(grid, scale_top, die, pitch, partitions, keep_out, marks):
    shares = np.clip(np.where(np.isfinite(grid), grid, 0.0) / scale_top, 0.0, 1.0)
    pixels = palette(np.flipud(shares))
    pixels[np.flipud(~np.isfinite(grid))] = EMPTY
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    draw_box(pixels, die, die, pitch, SCALE, DIE_COLOUR)
    for box in partitions.values():
        draw_box(pixels, box, die, pitch, SCALE, PARTITION_COLOUR)
    draw_box(pixels, keep_out, die, pitch, SCALE, KEEP_OUT_COLOUR)
    for box, colour, dashed in marks:
        draw_box(pixels, box, die, pitch, SCALE, colour, dashed=dashed)
    return pixels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--partition-view", type=Path, required=True)
    parser.add_argument("--settings", type=Path)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=2.16)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--picture", type=Path)
    args = parser.parse_args()

    # Layout the run judged
    die, placed, blockages = read_layout(args.def_path, PARTITION_MASTER)
    width, height = partition_size(args.partition_view)
    partitions = {}
    for name, (x, y, orient) in sorted(placed.items()):
        if orient in ("E", "W", "FE", "FW"):
            partitions[name] = (x, y, x + height, y + width)
        else:
            partitions[name] = (x, y, x + width, y + height)
    keep_out, keep_out_source = keep_out_box(blockages, partitions, args.settings)

    # Both nets, then one colour scale
    nets = [read_net(args.ir_dir / f"{net}.voltage.csv", net, args.supply, set(partitions)) for net in NETS]
    grids = [worst_grid(net, die, args.bin) for net in nets]
    scale_top = max(net["drop"].max() for net in nets)
    if scale_top <= 0.0:
        fail("no node has a positive drop, so the colour scale is empty")

    def where(x, y):
        for name, box in partitions.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return f"over {name}"
        if keep_out[0] <= x <= keep_out[2] and keep_out[1] <= y <= keep_out[3]:
            return "in the keep-out"
        return "top level"

    # Worst node of each net, and outside the partition copies
    entries = []
    marks = []
    for net in nets:
        worst = int(np.argmax(net["drop"]))
        entries.append((net, "worst", worst))
        net_marks = [(mark(net["x"][worst], net["y"][worst], die), WORST_COLOUR, False)]
        outside = np.flatnonzero(~net["partition"])
        if len(outside):
            best_outside = int(outside[np.argmax(net["drop"][outside])])
            entries.append((net, "outside", best_outside))
            if best_outside != worst:
                net_marks.append((mark(net["x"][best_outside], net["y"][best_outside], die), OUTSIDE_COLOUR, True))
        else:
            entries.append((net, "outside", None))
        marks.append(net_marks)

    name_width = max(len(net["instances"][index]) for net, _, index in entries if index is not None)
    rows, columns = grids[0].shape
    lines = [
        f"Static drop map, {args.def_path}",
        f"ir results            {args.ir_dir}",
        f"supply                {args.supply} V, drop of VDD is {args.supply} V less the node, of VSS the node",
        f"grid                  {args.bin} um bins, {columns} x {rows}, worst drop per bin",
        f"partitions            {', '.join(partitions)} ({PARTITION_MASTER}, {width:.3f} x {height:.3f} um)",
        f"keep-out              {keep_out[0]:.3f} {keep_out[1]:.3f} {keep_out[2]:.3f} {keep_out[3]:.3f} um, "
        f"from the {keep_out_source}",
        "",
        f"{'Net':4s} {'Nodes':>8s}  {'Node':8s} {'%':>6s}  {'mV':>7s}  {'Instance':{name_width}s} "
        f"{'X um':>8s} {'Y um':>8s}  Place",
    ]
    for net, label, index in entries:
        first = f"{net['net']:4s} {len(net['drop']):8d}" if label == "worst" else " " * 13
        if index is None:
            lines.append(f"{first}  {label:8s} no node outside the partition instances")
            continue
        drop = net["drop"][index]
        x, y = net["x"][index], net["y"][index]
        lines.append(f"{first}  {label:8s} {100.0 * drop / args.supply:6.3f}  {1e3 * drop:7.3f}  "
                     f"{net['instances'][index]:{name_width}s} {x:8.3f} {y:8.3f}  {where(x, y)}")

    # Picture: VDD west, VSS east, shared scale bar
    picture = args.picture or args.out / "drop_map.png"
    panels = [panel(grid, scale_top, die, args.bin, partitions, keep_out, net_marks)
              for grid, net_marks in zip(grids, marks)]
    height_pixels = panels[0].shape[0]
    gap = np.full((height_pixels, 12, 3), 255)
    bar = palette(np.linspace(1.0, 0.0, height_pixels))[:, None, :].repeat(14, axis=1)
    picture.parent.mkdir(parents=True, exist_ok=True)
    write_png(picture, np.concatenate([panels[0], gap, panels[1], gap, bar], axis=1))
    lines += [
        "",
        f"picture               {picture}",
        f"                      VDD west, VSS east, colour 0 to {1e3 * scale_top:.3f} mV linear on both, "
        f"grey where no node",
        "                      green box worst node, dashed cyan worst node outside the partitions, "
        "white keep-out, blue partitions",
    ]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "drop_map.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
