#!/usr/bin/env python3
"""Check of the scan mode's hold exceptions on the crossing captures.

The scan-mode constraints drop the hold checks into the D pins of the
synchronizers' first stages and of the handshakes' held-word captures, from
the other clock only. In shift that holds because each of those pins belongs
to a scan flip-flop whose scan enable is the scan_en port through buffers
alone, so the flop takes SI and D is never sampled. This check reads both
capture lists from the SDC and verifies both facts on a netlist written by
write_verilog.
"""

import argparse
import fnmatch
import re
import sys


def capture_patterns(sdc_path):
    text = open(sdc_path).read()
    blocks = re.findall(r"set (clk|hclk)_crossing_captures \[get_pins \{(.*?)\}\]", text, re.S)
    if sorted(name for name, _ in blocks) != ["clk", "hclk"]:
        raise SystemExit(f"check_shift_exceptions: no clk_crossing_captures and hclk_crossing_captures lists in {sdc_path}")
    patterns = " ".join(body for _, body in blocks).split()
    if not patterns:
        raise SystemExit("check_shift_exceptions: empty crossing_captures list")
    for pattern in patterns:
        if not pattern.endswith("/D"):
            raise SystemExit(f"check_shift_exceptions: capture {pattern} is not a D pin")
    return [pattern[:-2] for pattern in patterns]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"check_shift_exceptions: no module in {path}")
    body = module.group(3)

    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise SystemExit(f"check_shift_exceptions: unparsed line: {statement[:80]}")
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"check_shift_exceptions: unparsed line: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = unescape(net) if net else ""
        instances[unescape(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise SystemExit(f"check_shift_exceptions: no instances in {path}")
    return instances, aliases


def buffer_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("BUF") and "Y" in pins:
            drivers[pins["Y"]] = (name, pins.get("A", ""))
    return drivers


def reaches_port(net, port, drivers, aliases):
    path = []
    for _ in range(64):
        net = aliases.get(net, net)
        if net == port:
            return True, path
        if net not in drivers:
            return False, path + [net]
        name, net = drivers[net]
        path.append(name)
    return False, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    patterns = capture_patterns(args.sdc)
    instances, aliases = read_netlist(args.netlist)
    drivers = buffer_drivers(instances)

    problems = []
    checked = 0
    for pattern in patterns:
        names = [name for name in instances if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
        if not names:
            problems.append(f"{pattern}: no instance")
        for name in sorted(names):
            cell, pins = instances[name]
            checked += 1
            if not cell.startswith("SDFH"):
                problems.append(f"{name}: {cell} is not a scan flip-flop")
                continue
            ok, path = reaches_port(pins.get("SE", ""), args.port, drivers, aliases)
            if not ok:
                problems.append(f"{name}: SE does not reach {args.port} through buffers ({' -> '.join(path)})")

    for problem in problems:
        print(f"check_shift_exceptions: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"SHIFT EXCEPTIONS {verdict}: {checked} captures of {len(patterns)} patterns, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
