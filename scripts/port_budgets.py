#!/usr/bin/env python3
"""Partition port budgets from the sign-off configurations, as the share of the period inside."""

import pathlib
import sys
import tomllib


def entries(path, seen):
    """The [[timing.port]] entries of a configuration and the files it includes, in order."""
    path = pathlib.Path(path)
    if path in seen:
        return []
    seen.add(path)
    config = tomllib.loads(path.read_text())
    found = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found += entries(include, seen)
    return found + config.get("timing", {}).get("port", [])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: port_budgets.py MODE signoff/NAME.toml ...")
    mode = sys.argv[1]
    for path in sys.argv[2:]:
        level = pathlib.Path(path).stem
        count = 0

        # The first entry whose name matches binds, so the order is kept
        for entry in entries(path, set()):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            for direction, key in (("input", "input_pct"), ("output", "output_pct")):
                if key in entry:
                    inside = 100.0 - entry[key][1]
                    for name in names:
                        print(f"{level} {direction} {name} {inside:g}")
                        count += 1
        if not count:
            sys.exit(f"port_budgets: no port budget in {path} for mode {mode}")


if __name__ == "__main__":
    main()
