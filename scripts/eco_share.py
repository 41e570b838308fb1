#!/usr/bin/env python3
import json
import sys

LIMIT_PCT = 4.0
CHANGES = ("cells_added", "cells_resized", "cells_moved")


def figures(path):
    with open(path) as file:
        report = json.load(file)
    found = dict(report.get("figures", {}))
    frozen = report.get("checks", {}).get("frozen", {})
    found.update(frozen.get("figures", {}))
    # a check's own figures stand as {"value": ..., "recorded": ..., "scale": ...}, the run's as numbers
    found = {key: value.get("value") if isinstance(value, dict) else value for key, value in found.items()}
    return report.get("name", path), found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_share.py ECO_REPORT BASE_REPORT")
    try:
        name, eco = figures(sys.argv[1])
        _, base = figures(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL share: {error}")
        return 1
    missing = [key for key in CHANGES if key not in eco]
    if missing or not base.get("placed_cells"):
        print(f"FAIL share/{name}: no {', '.join(missing or ['placed_cells in the base'])}")
        return 1
    changed = sum(int(eco[key]) for key in CHANGES)
    share = 100.0 * changed / base["placed_cells"]
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    detail = ", ".join(f"{eco[key]:.0f} {key[6:]}" for key in CHANGES)
    print(f"{verdict} share/{name}: {share:.2f}% of {base['placed_cells']:.0f} base cells changed "
          f"({detail}), at most {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
