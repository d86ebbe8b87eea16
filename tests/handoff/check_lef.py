#!/usr/bin/env python3
"""Check the hand-off abstract: signal pins on their edges, supply pins on the M9 straps."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Edge of each port group (Kiska-IRC block specification, Physical plan)
SIDES = [
    (r"res_.*", "north"),
    (r"inv_.*", "south"),
    (r"h.*", "west"),
    (r"(clk|rst_n|scan_.*)", "west"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0015


def parse(path):
    """Return the macro size and {pin: {use, shapes: [(layer, x1, y1, x2, y2)]}}."""
    size = None
    pins = {}
    pin = layer = None
    in_macro = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "MACRO":
            if in_macro:
                raise ValueError(f"line {number}: more than one macro")
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = layer = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [float(word) for word in words[1:] if word not in ("MASK", ";") and not word.isalpha()]
            if len(values) != 4 or layer is None:
                raise ValueError(f"line {number}: unreadable RECT: {raw.strip()}")
            pins[pin]["shapes"].append((layer, *values))
        elif pin and words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"line {number}: {words[0]} in pin {pin} is not handled")
    if size is None:
        raise ValueError("no macro SIZE")
    return size, pins


def expected_side(name):
    base = name.split("[")[0]
    for pattern, side in SIDES:
        if re.fullmatch(pattern, base):
            return side
    return None


def sides_touched(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    found = set()
    if x1 <= TOLERANCE:
        found.add("west")
    if x2 >= width - TOLERANCE:
        found.add("east")
    if y1 <= TOLERANCE:
        found.add("south")
    if y2 >= height - TOLERANCE:
        found.add("north")
    return found


def check_signals(size, pins, layers):
    problems = []
    count = defaultdict(int)
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        side = expected_side(name)
        if side is None:
            problems.append(f"{name}: no edge is given for this port")
            continue
        if not pin["shapes"]:
            problems.append(f"{name}: no shape")
            continue
        for shape in pin["shapes"]:
            touched = sides_touched(shape, size)
            if touched != {side}:
                problems.append(f"{name}: shape {shape[1:]} on {'/'.join(sorted(touched)) or 'no edge'}, "
                                f"expected {side}")
            if shape[0] != layers[side]:
                problems.append(f"{name}: on {shape[0]}, expected {layers[side]} on the {side} edge")
        count[side] += 1
    return problems, count


def check_supplies(size, pins, width, pitch):
    problems = []
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"{name}: no pin")
            continue
        if pins[name]["use"] != use:
            problems.append(f"{name}: USE {pins[name]['use']}, expected {use}")
        straps = sorted(shape for shape in pins[name]["shapes"] if shape[0] == "M9")
        if not straps:
            problems.append(f"{name}: no M9 shape")
            continue
        for _, x1, y1, x2, y2 in straps:
            if abs((x2 - x1) - width) > TOLERANCE:
                problems.append(f"{name}: M9 strap at x {x1:.3f} is {x2 - x1:.3f} um wide, expected {width}")
            if y2 - y1 < 0.9 * size[1]:
                problems.append(f"{name}: M9 strap at x {x1:.3f} spans {y2 - y1:.3f} um of {size[1]} um")
        for left, right in zip(straps, straps[1:]):
            if abs((right[1] - left[1]) - pitch) > TOLERANCE:
                problems.append(f"{name}: M9 straps at x {left[1]:.3f} and {right[1]:.3f} are not {pitch} um apart")
        if (len(straps) + 1) * pitch < size[0] - 2 * pitch:
            problems.append(f"{name}: {len(straps)} M9 straps do not cover a {size[0]} um wide block")
        print(f"{name}: {len(straps)} M9 straps, {straps[0][3] - straps[0][1]:.3f} um wide, "
              f"x {straps[0][1]:.3f} to {straps[-1][3]:.3f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--strap-width", type=float, required=True, help="M9 strap width (um)")
    parser.add_argument("--strap-pitch", type=float, required=True, help="M9 strap pitch per net (um)")
    parser.add_argument("--vertical-layer", default="M7", help="pin layer on the north and south edges")
    parser.add_argument("--horizontal-layer", default="M6", help="pin layer on the west and east edges")
    args = parser.parse_args()

    try:
        size, pins = parse(args.lef)
    except (OSError, ValueError) as error:
        print(f"{args.lef}: {error}")
        print("LEF check: FAIL")
        return 1

    layers = {"north": args.vertical_layer, "south": args.vertical_layer,
              "west": args.horizontal_layer, "east": args.horizontal_layer}
    problems, count = check_signals(size, pins, layers)
    problems += check_supplies(size, pins, args.strap_width, args.strap_pitch)
    print(f"outline {size[0]} x {size[1]} um, signal pins: "
          + ", ".join(f"{side} {count[side]}" for side in ("north", "south", "west", "east")))
    for problem in problems[:50]:
        print(problem)
    if len(problems) > 50:
        print(f"... and {len(problems) - 50} more")
    print(f"LEF check: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
