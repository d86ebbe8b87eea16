"""Values from the flow's settings.mk, as make expands them"""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class CheckError(Exception):
    pass


def read(names, extra=None, root=ROOT):
    """Expand the named variables of flow/settings.mk, and extra {name: make expression}"""
    settings = root / "flow" / "settings.mk"
    if not settings.is_file():
        raise CheckError(f"{settings} not found")
    if shutil.which("make") is None:
        raise CheckError("make not found")
    extra = extra or {}
    lines = [f"{name} = {expression}" for name, expression in extra.items()]
    wanted = list(names) + list(extra)
    echo = " ".join(f'echo "{name}=$({name})";' for name in wanted)
    lines.append(f"print_settings: ; @{echo}")
    command = ["make", "-s", "--no-print-directory", "-f", str(settings), f"ROOT={root}"]
    for line in lines:
        command += ["--eval", line]
    command.append("print_settings")
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0:
        raise CheckError(f"make could not read {settings}: {done.stderr.strip()}")
    values = {}
    for line in done.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals or name not in wanted:
            raise CheckError(f"unexpected line from make: {line!r}")
        values[name] = value.strip()
    missing = [name for name in wanted if not values.get(name)]
    if missing:
        raise CheckError(f"settings.mk gives no value for {', '.join(missing)}")
    return values


def words(value):
    return value.split()


def require_files(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
