# ============================================================================
# settings.py : reader of the plain values in settings.tcl
# ============================================================================

import os
import re
from pathlib import Path


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif "$::env(" in value:
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], value)
        values[match.group(1)] = value
    return values
