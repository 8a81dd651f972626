#!/usr/bin/env python3
"""Static IR drop of each level and rail from the whole sign-off runs, their sum, and a map of each level."""

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import numpy

from ir_levels import RAILS, TARGET_PCT, CheckError, level_drops

# The same limit at 1.25 times full-load power, where the static drop scales with the current
SCALE = 1.25
SCALED_TARGET_PCT = 3.0
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP|WELLTAP)")

# Colour scale from no drop to the level's worst drop
RAMP = numpy.array([[0, 0, 96], [0, 64, 255], [0, 224, 224], [255, 224, 0], [224, 0, 0]], dtype=float)
BACKGROUND = (40, 40, 40)


def write_png(path, pixels):
    """An 8-bit RGB image from an array of rows, top row first."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    return RAMP[low] * (1 - weight) + RAMP[low + 1] * weight


def read_voltages(run, rail):
    """Instances with their location and drop in volts, from the run's solver output."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None
    if not rows or "Voltage" not in rows[0]:
        raise CheckError(f"{path}: no instance voltages")
    return path, rows


def supply_volts(run):
    path = os.path.join(run, "ir", "VDD.log")
    try:
        with open(path) as handle:
            match = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+)", handle.read(), re.MULTILINE)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None
    if not match or float(match.group(1)) <= 0:
        raise CheckError(f"{path}: no supply voltage")
    return float(match.group(1))


def same_database(run, handoff, name):
    """The run judged the database that is handed off."""
    with open(os.path.join(run, "report.json")) as handle:
        inputs = json.load(handle).get("inputs", {})
    judged = [digest for path, digest in inputs.items() if path.endswith(".odb")]
    database = os.path.join(handoff, name, f"{name}.odb")
    if not os.path.isfile(database):
        raise CheckError(f"{database}: no such file")
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() not in judged:
        raise CheckError(f"{run} judged another database than {database}")
    return database


def level_map(drops_by_rail, image):
    """One panel a rail, stacked, each pixel the worst drop of the instances in it."""
    points = [(float(row["X location"]), float(row["Y location"])) for rows in drops_by_rail.values() for row, _ in rows]
    width_um = max(x for x, _ in points) + 1.0
    height_um = max(y for _, y in points) + 1.0
    step = max(1.0, max(width_um, height_um) / 400.0)
    columns = int(width_um / step) + 1
    rows_per_panel = int(height_um / step) + 1
    gap = 6
    panels = []
    worst_mv = max(drop for rows in drops_by_rail.values() for _, drop in rows) * 1e3
    for rail in RAILS:
        grid = numpy.full((rows_per_panel, columns), -1.0)
        for row, drop in drops_by_rail[rail]:
            column = int(float(row["X location"]) / step)
            line = rows_per_panel - 1 - int(float(row["Y location"]) / step)
            grid[line, column] = max(grid[line, column], drop * 1e3)
        panel = numpy.empty((rows_per_panel, columns, 3))
        panel[:] = BACKGROUND
        filled = grid >= 0
        panel[filled] = colours(grid[filled] / worst_mv if worst_mv > 0 else grid[filled])
        panels.append(panel)
        panels.append(numpy.full((gap, columns, 3), 255.0))
    # Each bin is drawn as a square of pixels, so that the picture is about 800 wide
    zoom = max(1, 800 // columns)
    pixels = numpy.concatenate(panels[:-1]).repeat(zoom, axis=0).repeat(zoom, axis=1)
    bar = colours(numpy.linspace(1.0, 0.0, pixels.shape[0]))[:, None, :].repeat(16, axis=1)
    pixels = numpy.concatenate([pixels, numpy.full((pixels.shape[0], gap, 3), 255.0), bar], axis=1)
    write_png(image, pixels)
    return worst_mv, step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="each level's whole sign-off folder")
    parser.add_argument("--handoff", required=True, help="hand-off folder, with NAME/NAME.odb of each level; maps go here")
    parser.add_argument("--max", type=float, default=TARGET_PCT, help="highest passing sum on a rail at full load, in percent")
    args = parser.parse_args()

    levels = {}
    failures = []
    for run in args.runs:
        try:
            if not os.path.isdir(run):
                raise CheckError(f"{run}: no sign-off run folder, so this level has no IR figures")
            name, drops = level_drops(run)
            database = same_database(run, args.handoff, name)
            volts = supply_volts(run)
            by_rail = {}
            worst = {}
            for rail in RAILS:
                path, rows = read_voltages(run, rail)
                ground = rail != "VDD"
                measured = [(row, float(row["Voltage"]) if ground else volts - float(row["Voltage"])) for row in rows]
                by_rail[rail] = measured
                row, drop = max(measured, key=lambda item: (item[1], not PHYSICAL.match(item[0]["Instance"])))
                worst[rail] = (row["Instance"], float(row["X location"]), float(row["Y location"]), drop)
            image = os.path.join(args.handoff, f"ir_{name}.png")
            scale_mv, step = level_map(by_rail, image)
        except (CheckError, OSError) as error:
            failures.append(str(error))
            continue
        except (KeyError, ValueError) as error:
            failures.append(f"{run}: unreadable solver output ({error})")
            continue
        levels[name] = drops
        print(f"{name}: {run}, database {database}, supply {volts:.3f} V")
        for rail in RAILS:
            instance, x, y, drop = worst[rail]
            print(f"  {rail}: {drops[rail]:.3f}% ({drop * 1e3:.2f} mV), worst at {instance} ({x:.2f}, {y:.2f})")
        print(f"  map {image}: VDD above VSS, worst drop in each {step:.2f} um square, dark blue none to red {scale_mv:.2f} mV")

    if levels:
        names = list(levels)
        print("rail   " + "".join(f"{name:>12s}" for name in names) + "         sum   x 1.25")
        for rail in RAILS:
            total = sum(levels[name][rail] for name in names)
            print(f"{rail:5s}  " + "".join(f"{levels[name][rail]:11.3f}%" for name in names)
                  + f"  {total:9.3f}%  {total * SCALE:6.3f}%")
            print(f"ir_drop_pct {'+'.join(names)}/{rail} {total:.3f}")
            if len(levels) == len(args.runs) and total > args.max:
                failures.append(f"the {rail} drops add up to {total:.3f}% at full load, above {args.max:g}% "
                                f"({total * SCALE:.3f}% at {SCALE:g} times full load, against {SCALED_TARGET_PCT:g}%)")
    if len(levels) != len(args.runs):
        for line in failures:
            print(f"ir_report: FAIL: {line}")
        print(f"ir_report: FAIL: {len(args.runs) - len(levels)} of {len(args.runs)} levels could not be read, so there is no sum")
        return 2
    if failures:
        for line in failures:
            print(f"ir_report: FAIL: {line}")
        return 1
    print("ir_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
