# ==============================================================================
# level_settings.py  Reader of a level's floorplan settings
# ==============================================================================

import re
from pathlib import Path


def read(level):
    settings = {}
    text = Path(__file__).with_name(f"{level}.cfg").read_text()
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip("{}")
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value.split() if " " in value else value
    return settings
