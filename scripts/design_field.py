#!/usr/bin/env python3
"""Print one field of a design description (design.json) as words for make."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_field.py DESIGN.json FIELD")
    path, field = sys.argv[1:]
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"design_field.py: {error}")
    resets = [entry for entry in [design.get("reset")] + (design.get("more_resets") or []) if entry]
    if field == "resets":
        value = [entry["port"] for entry in resets]
    elif field == "period":
        clocks = design.get("clocks") or []
        if not clocks or "period_ns" not in clocks[0]:
            sys.exit(f"design_field.py: {path} gives no period for its first clock")
        value = clocks[0]["period_ns"]
    else:
        value = design
        for part in field.split("."):
            value = value.get(part) if isinstance(value, dict) else None
    if value is None:
        return
    if isinstance(value, dict):
        value = [f"{name}={setting}" for name, setting in value.items()]
    print(" ".join(map(str, value)) if isinstance(value, list) else value)


if __name__ == "__main__":
    main()
