#!/usr/bin/env python3
"""Drop map and worst bins of a static IR analysis, from the solver's voltage file"""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import CheckError  # noqa: E402

NAME = "ir_map"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (64, 64, 64)
GRID = (255, 255, 255)


def read_voltages(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    names, points, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not that of a voltage file")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise CheckError(f"{path}:{number}: value out of range {row[3:]}")
            names.append(row[0])
            points.append((x, y))
            volts.append(volt)
    if not volts:
        raise CheckError(f"{path}: no terminals")
    return names, numpy.array(points), numpy.array(volts)


def worst_bins(names, points, drops, bin_size):
    bins = {}
    for index, (x, y) in enumerate(points):
        key = (int(x // bin_size[0]), int(y // bin_size[1]))
        entry = bins.setdefault(key, [0, 0.0, -1.0, None])
        entry[0] += 1
        entry[1] += drops[index]
        if drops[index] > entry[2]:
            entry[2], entry[3] = drops[index], index
    rows = []
    for (column, row), (count, total, worst, index) in bins.items():
        rows.append({
            "x": column * bin_size[0], "y": row * bin_size[1], "worst": worst, "mean": total / count,
            "count": count, "instance": names[index], "at": points[index],
        })
    return sorted(rows, key=lambda entry: -entry["worst"])


def table(rows, bin_size, nominal):
    lines = [
        "| rank | x (um) | y (um) | worst drop (mV) | % of supply | mean drop (mV) | terminals | worst instance |",
        "|---:|---|---|---:|---:|---:|---:|---|",
    ]
    for rank, entry in enumerate(rows, start=1):
        x, y = entry["x"], entry["y"]
        lines.append(
            f"| {rank} | {x:g}-{x + bin_size[0]:g} | {y:g}-{y + bin_size[1]:g} "
            f"| {1e3 * entry['worst']:.2f} | {100 * entry['worst'] / nominal:.2f} "
            f"| {1e3 * entry['mean']:.2f} | {entry['count']} "
            f"| {entry['instance']} ({entry['at'][0]:.3f}, {entry['at'][1]:.3f}) |")
    return "\n".join(lines)


def colours(fraction):
    # blue, cyan, green, yellow, red
    stops = numpy.array([[0, 0, 255], [0, 255, 255], [0, 255, 0], [255, 255, 0], [255, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(points, drops, pixel, zoom, bin_size, full_scale):
    columns = int(points[:, 0].max() // pixel) + 1
    rows = int(points[:, 1].max() // pixel) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((points[:, 1] // pixel).astype(int), (points[:, 0] // pixel).astype(int)), drops)
    image = colours(worst / full_scale)
    image[worst < 0] = EMPTY
    image = image[::-1].repeat(zoom, axis=0).repeat(zoom, axis=1)

    # bin grid
    height, width = rows * zoom, columns * zoom
    for x in numpy.arange(bin_size[0], columns * pixel, bin_size[0]):
        image[:, min(int(round(x / pixel * zoom)), width - 1)] = GRID
    for y in numpy.arange(bin_size[1], rows * pixel, bin_size[1]):
        image[height - 1 - min(int(round(y / pixel * zoom)), height - 1), :] = GRID

    # colour bar on the right, full scale at the top
    bar = colours(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(4 * zoom, axis=1)
    gap = numpy.zeros((height, 2 * zoom, 3), numpy.uint8)
    return numpy.concatenate([image, gap, bar], axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage", type=Path, help="voltage file of analyze_power_grid")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the file is of a ground net")
    parser.add_argument("--bin", type=float, nargs=2, default=(20.0, 25.0), metavar=("X", "Y"))
    parser.add_argument("--worst", type=int, default=10, help="bins listed")
    parser.add_argument("--png", type=Path, help="drop map to write")
    parser.add_argument("--pixel", type=float, default=1.0, help="map pixel (um)")
    parser.add_argument("--zoom", type=int, default=3)
    parser.add_argument("--scale", type=float, help="drop at full colour (mV), default the worst")
    parser.add_argument("--table", type=Path, help="worst-bins table to write")
    arguments = parser.parse_args()
    if arguments.nominal <= 0:
        raise CheckError("--nominal must be above 0 V")

    names, points, volts = read_voltages(arguments.voltage)
    drops = volts if arguments.ground else arguments.nominal - volts
    worst = int(numpy.argmax(drops))
    print(f"{arguments.voltage}: {len(volts)} terminals, worst drop {1e3 * drops[worst]:.2f} mV "
          f"({100 * drops[worst] / arguments.nominal:.2f}%) at {names[worst]} "
          f"({points[worst][0]:.3f}, {points[worst][1]:.3f}), mean {1e3 * drops.mean():.2f} mV")

    rows = worst_bins(names, points, drops, arguments.bin)
    text = table(rows[:arguments.worst], arguments.bin, arguments.nominal)
    print(text)
    if arguments.table:
        arguments.table.write_text(text + "\n")

    if arguments.png:
        full_scale = 1e-3 * arguments.scale if arguments.scale else float(drops.max())
        if full_scale <= 0:
            raise CheckError("no drop to draw")
        write_png(arguments.png, drop_map(points, drops, arguments.pixel, arguments.zoom, arguments.bin, full_scale))
        print(f"map {arguments.png}: 0 (blue) to {1e3 * full_scale:.2f} mV (red), {arguments.pixel:g} um pixels, "
              f"bins of {arguments.bin[0]:g} x {arguments.bin[1]:g} um in white")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"PASS {NAME}")
