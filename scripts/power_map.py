#!/usr/bin/env python3
# ============================================================================
# power_map.py : top-level power map and keep-out search
# ============================================================================

import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SRAM_POWER_W = {"fakeram_256x128": 3.0e-3, "fakeram_256x64": 1.5e-3}
PARTITION_MASTER = "ptw_slice"
KEEP_OUT_UM = 25.0
GRID_UM = 0.432


# ----------------------------------------------------------------------------
# Placement tables
# ----------------------------------------------------------------------------
def read_level(table_path):
    power_path = table_path.with_name(table_path.stem + "_instances.json")
    power = {entry["name"]: entry["total"] for entry in json.loads(power_path.read_text())}
    level = {"die": None, "blockages": [], "macros": [], "cells": [], "unpowered": 0}
    with open(table_path, newline="") as source:
        for row in csv.DictReader(source):
            box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            if row["kind"] == "die":
                level["die"] = box
            elif row["kind"] == "blockage":
                level["blockages"].append(box)
            elif row["kind"] == "macro":
                level["macros"].append((row["name"], row["master"], box, row["orient"]))
            else:
                if row["name"] not in power:
                    level["unpowered"] += 1
                level["cells"].append((box, power.get(row["name"], 0.0)))
    return level


def place_box(box, die, origin, orient):
    """Map a box in the partition's frame to the top's, for the copy at origin."""
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    if orient in ("MY", "R180"):
        x1, x2 = dx2 - x2 + dx1, dx2 - x1 + dx1
    if orient in ("MX", "R180"):
        y1, y2 = dy2 - y2 + dy1, dy2 - y1 + dy1
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"power_map: orientation {orient} not handled")
    return (origin[0] + x1 - dx1, origin[1] + y1 - dy1, origin[0] + x2 - dx1, origin[1] + y2 - dy1)


# ----------------------------------------------------------------------------
# Sources of power: cells as points, SRAMs spread over their area
# ----------------------------------------------------------------------------
def collect_sources(top, partition):
    points = []
    srams = []
    copies = []
    for box, watts in top["cells"]:
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, watts, "top"))
    for name, master, box, orient in top["macros"]:
        if master in SRAM_POWER_W:
            srams.append((box, SRAM_POWER_W[master], name))
        elif master == PARTITION_MASTER:
            copies.append((name, box, orient))
        else:
            raise SystemExit(f"power_map: macro {name} of master {master} has no power figure")

    for copy_name, copy_box, orient in copies:
        origin = copy_box[:2]
        for box, watts in partition["cells"]:
            placed = place_box(box, partition["die"], origin, orient)
            points.append(((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2, watts, copy_name))
        for name, master, box, _ in partition["macros"]:
            if master not in SRAM_POWER_W:
                raise SystemExit(f"power_map: partition macro {name} of master {master} has no power figure")
            srams.append((place_box(box, partition["die"], origin, orient), SRAM_POWER_W[master], f"{copy_name}.{name}"))

    xs = np.array([point[0] for point in points])
    ys = np.array([point[1] for point in points])
    watts = np.array([point[2] for point in points])
    return xs, ys, watts, srams, copies


def overlap(low, high, box_low, box_high):
    return np.clip(np.minimum(high, box_high) - np.maximum(low, box_low), 0.0, None)


# Power in every window [x0, x0 + width) x [y0, y0 + height), rows by y0
def window_power(xs, ys, watts, srams, x0s, y0s, width, height):
    edges_x = np.unique(np.concatenate([x0s, x0s + width]))
    edges_y = np.unique(np.concatenate([y0s, y0s + height]))
    column = np.searchsorted(edges_x, xs, side="right")
    row = np.searchsorted(edges_y, ys, side="right")
    counts = np.zeros((edges_y.size + 1, edges_x.size + 1))
    np.add.at(counts, (row, column), watts)
    below = counts.cumsum(axis=0).cumsum(axis=1)

    def below_at(x, y):
        return below[np.searchsorted(edges_y, y)[:, None], np.searchsorted(edges_x, x)[None, :]]

    total = below_at(x0s + width, y0s + height) - below_at(x0s, y0s + height) \
        - below_at(x0s + width, y0s) + below_at(x0s, y0s)
    for (bx1, by1, bx2, by2), sram_watts, _ in srams:
        density = sram_watts / ((bx2 - bx1) * (by2 - by1))
        total += density * np.outer(overlap(y0s, y0s + height, by1, by2), overlap(x0s, x0s + width, bx1, bx2))
    return total


def heat_map(xs, ys, watts, srams, die, pitch):
    columns = int(np.ceil((die[2] - die[0]) / pitch))
    rows = int(np.ceil((die[3] - die[1]) / pitch))
    grid = np.zeros((rows, columns))
    column = np.clip(((xs - die[0]) / pitch).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / pitch).astype(int), 0, rows - 1)
    np.add.at(grid, (row, column), watts)
    lows_x = die[0] + pitch * np.arange(columns)
    lows_y = die[1] + pitch * np.arange(rows)
    for (bx1, by1, bx2, by2), sram_watts, _ in srams:
        density = sram_watts / ((bx2 - bx1) * (by2 - by1))
        grid += density * np.outer(overlap(lows_y, lows_y + pitch, by1, by2), overlap(lows_x, lows_x + pitch, bx1, bx2))
    return grid


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
PALETTE_STOPS = np.array([
    [0.00, 0, 0, 4], [0.25, 87, 16, 110], [0.50, 188, 55, 84],
    [0.75, 249, 142, 9], [1.00, 252, 255, 164]])


def palette(shares):
    return np.stack([np.interp(shares, PALETTE_STOPS[:, 0], PALETTE_STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[line].astype(np.uint8).tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_box(pixels, box, die, pitch, scale, colour, dashed=False):
    height = pixels.shape[0]
    x1, y1, x2, y2 = [int(round((value - origin) / pitch * scale))
                      for value, origin in zip(box, (die[0], die[1], die[0], die[1]))]
    x2 = min(x2, pixels.shape[1] - 1)
    y2 = min(y2, height - 1)
    top, bottom = height - 1 - y2, height - 1 - y1
    for thickness in range(2):
        for x in range(x1, x2 + 1):
            if not dashed or (x // 4) % 2 == 0:
                pixels[top + thickness, x] = colour
                pixels[bottom - thickness, x] = colour
        for y in range(top, bottom + 1):
            if not dashed or (y // 4) % 2 == 0:
                pixels[y, x1 + thickness] = colour
                pixels[y, x2 - thickness] = colour


def picture(path, grid, die, pitch, outlines, peak, present, proposed):
    scale = 3
    shares = np.sqrt(grid / grid.max())
    pixels = palette(np.flipud(shares)).repeat(scale, axis=0).repeat(scale, axis=1)
    for box in outlines:
        draw_box(pixels, box, die, pitch, scale, (128, 128, 128))
    draw_box(pixels, peak, die, pitch, scale, (0, 255, 0), dashed=True)
    draw_box(pixels, present, die, pitch, scale, (0, 200, 255), dashed=True)
    draw_box(pixels, proposed, die, pitch, scale, (255, 255, 255))

    # Colour bar on the east side, zero at the bottom
    bar = palette(np.linspace(1.0, 0.0, pixels.shape[0]))[:, None, :].repeat(12, axis=1)
    gap = np.zeros((pixels.shape[0], 6, 3))
    write_png(path, np.concatenate([pixels, gap, bar], axis=1))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def snap(value):
    return round(value / GRID_UM) * GRID_UM


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--partition", type=Path, required=True)
    parser.add_argument("--bin", type=float, default=2.16)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    top = read_level(args.top)
    partition = read_level(args.partition)
    for name, level in (("top", top), ("partition", partition)):
        if level["unpowered"]:
            print(f"power_map: {level['unpowered']} {name} cells have no power figure and count as 0")
    xs, ys, watts, srams, copies = collect_sources(top, partition)
    die = top["die"]

    # Wide channel: the largest gap in the partition column
    column = sorted(copies, key=lambda copy: copy[1][1])
    gaps = [(upper[1][1] - lower[1][3], lower, upper) for lower, upper in zip(column, column[1:])]
    _, south, north = max(gaps)
    channel_low, channel_high = south[1][3], north[1][1]
    column_x1, column_x2 = north[1][0], north[1][2]
    present = next((box for box in top["blockages"]
                    if abs(box[2] - box[0] - KEEP_OUT_UM) < 0.1 and abs(box[3] - box[1] - KEEP_OUT_UM) < 0.1), None)
    if present is None:
        raise SystemExit("power_map: the top has no 25 x 25 um keep-out")

    # Neighbourhood of the channel: its own height and the SRAM rows that
    # border it, down to the far edge of each row.
    bordering = [box for box, _, name in srams if name.split(".")[0] in (south[0], north[0])]
    strip_low = min(box[1] for box in bordering if box[3] <= channel_low + 1e-6)
    strip_high = max(box[3] for box in bordering if box[1] >= channel_high - 1e-6)

    # Keep-out candidates: every grid step along the channel, centred in its
    # height. The two bordering partitions are mirror copies of one layout,
    # so the map is symmetric about the channel's centre line.
    keep_out_y = snap((channel_low + channel_high - KEEP_OUT_UM) / 2)
    first = np.ceil(column_x1 / GRID_UM - 1e-9)
    last = np.floor((column_x2 - KEEP_OUT_UM) / GRID_UM + 1e-9)
    candidates = GRID_UM * np.arange(first, last + 1)
    strip = window_power(xs, ys, watts, srams, candidates, np.array([strip_low]),
                         KEEP_OUT_UM, strip_high - strip_low)[0]
    best = int(np.argmax(strip))
    proposed = (candidates[best], keep_out_y, candidates[best] + KEEP_OUT_UM, keep_out_y + KEEP_OUT_UM)
    if not (column_x1 <= proposed[0] and proposed[2] <= column_x2 and channel_low <= proposed[1]
            and proposed[3] <= channel_high and proposed[1] + KEEP_OUT_UM / 2 > (die[1] + die[3]) / 2):
        raise SystemExit(f"power_map: keep-out at {proposed[0]:.3f}, {proposed[1]:.3f} um leaves the wide channel")
    present_strip = window_power(xs, ys, watts, srams, np.array([present[0]]), np.array([strip_low]),
                                 KEEP_OUT_UM, strip_high - strip_low)[0, 0]

    # Die peak over every 25 um window on the grid
    x0s = GRID_UM * np.arange(0, np.floor((die[2] - KEEP_OUT_UM) / GRID_UM) + 1)
    y0s = GRID_UM * np.arange(0, np.floor((die[3] - KEEP_OUT_UM) / GRID_UM) + 1)
    windows = window_power(xs, ys, watts, srams, x0s, y0s, KEEP_OUT_UM, KEEP_OUT_UM)
    peak_row, peak_column = np.unravel_index(np.argmax(windows), windows.shape)
    peak = (x0s[peak_column], y0s[peak_row])
    in_column = x0s >= column_x1 - 1e-9
    column_windows = windows[:, in_column]
    column_row, column_column = np.unravel_index(np.argmax(column_windows), column_windows.shape)
    column_peak = (x0s[in_column][column_column], y0s[column_row])

    # Cross-check with a strip that reaches one keep-out size into each
    # bordering partition
    shallow_low, shallow_high = channel_low - KEEP_OUT_UM, channel_high + KEEP_OUT_UM
    shallow = window_power(xs, ys, watts, srams, candidates, np.array([shallow_low]),
                           KEEP_OUT_UM, shallow_high - shallow_low)[0]
    shallow_present = window_power(xs, ys, watts, srams, np.array([present[0]]), np.array([shallow_low]),
                                   KEEP_OUT_UM, shallow_high - shallow_low)[0, 0]

    grid = heat_map(xs, ys, watts, srams, die, args.bin)
    bin_row, bin_column = np.unravel_index(np.argmax(grid), grid.shape)

    # Report
    area = KEEP_OUT_UM * KEEP_OUT_UM
    strip_area = KEEP_OUT_UM * (strip_high - strip_low)
    sram_total = sum(sram[1] for sram in srams)
    top_cells = sum(watts_ for _, watts_ in top["cells"])
    partition_cells = sum(watts_ for _, watts_ in partition["cells"])

    def density(watts_, area_um2):
        return f"{1e6 * watts_ / area_um2:.3f} mW per 1,000 um2 ({1e8 * watts_ / area_um2:.1f} W/cm2)"

    lines = [
        f"cells of the top               {len(top['cells']):7d}  {1e3 * top_cells:8.3f} mW",
        f"cells of one partition         {len(partition['cells']):7d}  {1e3 * partition_cells:8.3f} mW  (x {len(copies)})",
        f"SRAMs                          {len(srams):7d}  {1e3 * sram_total:8.3f} mW",
        f"die                            {1e3 * watts.sum() + 1e3 * sram_total:16.3f} mW  "
        f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
        f"peak bin ({args.bin} um)           at {die[0] + args.bin * bin_column:.2f}, {die[1] + args.bin * bin_row:.2f} um"
        f"  {density(grid.max(), args.bin * args.bin)}",
        f"peak 25 x 25 um window         at {peak[0]:.3f}, {peak[1]:.3f} um (centre "
        f"{peak[0] + KEEP_OUT_UM / 2:.2f}, {peak[1] + KEEP_OUT_UM / 2:.2f})  {1e3 * windows.max():.3f} mW  "
        f"{density(windows.max(), area)}",
        f"peak 25 x 25 um window, column at {column_peak[0]:.3f}, {column_peak[1]:.3f} um  "
        f"{1e3 * column_windows.max():.3f} mW  {density(column_windows.max(), area)}",
        f"wide channel                   y {channel_low:.3f} to {channel_high:.3f} um, x {column_x1:.3f} to {column_x2:.3f} um",
        f"measured strip                 25 um wide, y {strip_low:.3f} to {strip_high:.3f} um "
        f"(channel and both bordering SRAM rows)",
        f"present keep-out               at {present[0]:.3f}, {present[1]:.3f} um  strip {1e3 * present_strip:.3f} mW  "
        f"{density(present_strip, strip_area)}",
        f"proposed keep-out              at {proposed[0]:.3f}, {proposed[1]:.3f} um  strip {1e3 * strip[best]:.3f} mW  "
        f"{density(strip[best], strip_area)}",
        f"proposed against present       {100.0 * (strip[best] / present_strip - 1.0):+.1f}% strip power",
        f"strip along the channel        {1e3 * strip.min():.3f} to {1e3 * strip.max():.3f} mW",
        f"cross-check, 25 um deep strip  best at {candidates[int(np.argmax(shallow))]:.3f} um  "
        f"{1e3 * shallow.max():.3f} mW, {1e3 * shallow[best]:.3f} mW at the proposed keep-out, "
        f"{1e3 * shallow_present:.3f} mW at the present one",
    ]
    args.out.mkdir(parents=True, exist_ok=True)
    profile = args.out / "channel_profile.csv"
    with open(profile, "w") as sink:
        sink.write("x_um,strip_power_mw,shallow_strip_power_mw\n")
        for x, value, near in zip(candidates, strip, shallow):
            sink.write(f"{x:.3f},{1e3 * value:.4f},{1e3 * near:.4f}\n")
    outlines = [copy[1] for copy in copies] + [sram[0] for sram in srams]
    peak_box = (peak[0], peak[1], peak[0] + KEEP_OUT_UM, peak[1] + KEEP_OUT_UM)
    picture(args.out / "power_map.png", grid, die, args.bin, outlines, peak_box, present, proposed)
    lines.append(f"picture                        {args.out / 'power_map.png'}, colour by the square root of "
                 f"power density, full scale {density(grid.max(), args.bin * args.bin)}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
