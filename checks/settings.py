"""Read the flow's margins and bounds, written as plain Tcl set lines."""

import re
import sys
from pathlib import Path

SET_LINE = re.compile(r"^set (\w+)\((\w+)\) (-?\d+(?:\.\d+)?)$")


def read_settings(path, tag):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        print(f"{tag}: FAIL cannot read {path}: {error}")
        sys.exit(1)
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = SET_LINE.match(line)
        if not match:
            print(f"{tag}: FAIL cannot parse line of {path}: {line!r}")
            sys.exit(1)
        settings[f"{match.group(1)}({match.group(2)})"] = float(match.group(3))
    return settings


def setting(settings, name, path, tag):
    if name not in settings:
        print(f"{tag}: FAIL {path} does not set {name}")
        sys.exit(1)
    return settings[name]
