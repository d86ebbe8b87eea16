# Hold-buffer count on small databases built from the ASAP7 LEFs
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "hold_buffers.py"
BUILDER = Path(__file__).with_name("make_hold_cases.py")

COUNTS = "hold buffers at cts: 18 in 12 chains (scan input 7 (4 with other loads), sram input 4, register d 4, other 3)"
ADDED = "hold buffers added at cts: 6 in 4 chains (scan input 4 (3 with other loads), sram input 0, register d 2, other 0)"


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    settings = (ROOT / "flow" / "settings.mk").read_text()
    return re.search(r"^PLATFORM_DIR\s*:=\s*(\S+)", settings, re.MULTILINE).group(1)


def openroad(*arguments):
    command = ["openroad", "-python", "-no_splash", "-exit", *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def summary_lines(run):
    return [line for line in run.stdout.splitlines() if line.startswith("hold buffers ")]


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("hold_cases")
    run = openroad(BUILDER, platform_dir(), folder)
    assert run.returncode == 0, run.stdout + run.stderr
    return folder


def test_counts_by_chain_end(cases, tmp_path):
    summary = tmp_path / "cts.txt"
    summary.write_text("cells: 16 standard cells\n")
    run = openroad(SCRIPT, cases / "good.odb", "--stage", "cts",
                   "--previous", cases / "previous.odb", "--output", summary)
    assert run.returncode == 0, run.stdout + run.stderr
    assert summary_lines(run) == [COUNTS, ADDED]
    assert summary.read_text().splitlines() == ["cells: 16 standard cells", COUNTS, ADDED]


def test_counts_without_previous(cases):
    run = openroad(SCRIPT, cases / "good.odb", "--stage", "cts")
    assert run.returncode == 0, run.stdout + run.stderr
    assert summary_lines(run) == [COUNTS]


@pytest.mark.parametrize("database, options, reason", [
    ("missing.odb", ["--stage", "cts"], "cannot read"),
    ("not_a_database.odb", ["--stage", "cts"], "is not an OpenDB database"),
    ("no_block.odb", ["--stage", "cts"], "holds no block"),
    ("dangling.odb", ["--stage", "grt"], "hold17 drives n"),
    ("unconnected.odb", ["--stage", "eco"], "hold17 has an unconnected input or output"),
    ("good.odb", ["--stage", "place"], "unknown stage place"),
    ("good.odb", ["--stage", "cts", "--previous", "missing.odb"], "cannot read"),
])
def test_fails_on_bad_input(cases, tmp_path, database, options, reason):
    summary = tmp_path / "summary.txt"
    options = [cases / option if option.endswith(".odb") else option for option in options]
    run = openroad(SCRIPT, cases / database, *options, "--output", summary)
    assert run.returncode != 0
    failures = [line for line in run.stdout.splitlines() if line.startswith("hold_buffers: FAIL: ")]
    assert len(failures) == 1 and reason in failures[0], run.stdout + run.stderr
    assert summary_lines(run) == []
    assert not summary.exists()
