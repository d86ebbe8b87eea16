#!/usr/bin/env python3
"""Check that the hand-off SDC reads clean in OpenSTA with the hand-off netlist and SPEF."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_sdc.tcl")

# Commands that write_sdc emits; anything else is refused
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units",
}
NUMBER = r"-?\d+(\.\d+)?([eE][-+]?\d+)?"


def lint(sdc):
    problems = []
    command = ""
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = command.split()
        command = ""
        if words[0] not in SDC_COMMANDS:
            problems.append(f"line {number}: command {words[0]} is not plain SDC")
        if "-reference_pin" in words:
            problems.append(f"line {number}: budget against a reference pin, not a number")
        # Object names in braces may hold brackets (word[3]_reg); the rest may not
        bare = re.sub(r"\{[^{}]*\}", "{}", " ".join(words))
        if re.search(r"\$|\[(?!get_|all_)", bare):
            problems.append(f"line {number}: variable or Tcl command in a constraint")
        if words[0] in ("set_input_delay", "set_output_delay") and not re.fullmatch(NUMBER, words[1]):
            problems.append(f"line {number}: delay {words[1]} is not a number")
    # Functional mode: scan shift held off
    if not re.search(r"^set_case_analysis 0 \[get_ports \{?scan_en\}?\]", sdc.read_text(), re.MULTILINE):
        problems.append("scan_en is not held at 0 (set_case_analysis), so this is not the functional mode")
    return problems


def run_sta(handoff, design, corner, liberty, threads):
    env = dict(os.environ, CHECK_HANDOFF=str(handoff), CHECK_DESIGN=design, CHECK_CORNER=corner,
               CHECK_LIBERTY=" ".join(liberty))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)],
                                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return None, ["sta did not finish within 30 minutes"]
    except OSError as error:
        return None, [f"sta did not start: {error}"]
    return result, []


def classify(output, returncode):
    problems = []
    section = None
    sections = []
    for line in output.splitlines():
        if line.startswith("== "):
            section = line[3:].strip()
            sections.append(section)
            continue
        if not re.match(r"\s*(\[?(warning|error)\b)", line, re.IGNORECASE):
            continue
        # The kit's own Liberty warnings are no concern of the hand-off
        if section == "liberty" and re.search(r"\b(WARNING|Warning)\b", line):
            continue
        problems.append(f"{section}: {line.strip()}")
    if returncode != 0:
        problems.append(f"sta exited with {returncode}")
    if not sections or sections[-1] != "done":
        problems.append(f"sta stopped in section {sections[-1] if sections else 'start'}")
    return problems


def check_setup_problems(output):
    # check_setup prints a heading and the objects for each kind of problem
    body = output.split("== timing", 1)[-1].split("== done", 1)[0]
    lines = [line for line in body.splitlines()
             if line.strip() and not re.match(r"(clocks:|worst slack)", line)]
    return [f"check_setup: {line.strip()}" for line in lines[:20]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", default="slow", help="corner of the SPEF and SDC views")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of that corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", type=Path)
    args = parser.parse_args()

    sdc = args.handoff / f"{args.design}_{args.corner}.sdc"
    problems = []
    for view in (sdc, args.handoff / f"{args.design}.v", args.handoff / f"{args.design}_{args.corner}.spef"):
        if not view.is_file():
            problems.append(f"missing {view}")
    if problems:
        print("\n".join(problems))
        print(f"SDC check, {sdc.name}: FAIL")
        return 1

    problems += lint(sdc)
    result, failures = run_sta(args.handoff, args.design, args.corner, args.liberty, args.threads)
    problems += failures
    if result is not None:
        output = result.stdout
        if args.log:
            args.log.write_text(output)
        problems += classify(output, result.returncode)
        problems += check_setup_problems(output)
        for line in output.splitlines():
            if re.match(r"(clocks:|worst slack)", line):
                print(line)

    for problem in problems[:50]:
        print(problem)
    if len(problems) > 50:
        print(f"... and {len(problems) - 50} more")
    print(f"SDC check, {sdc.name}: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
