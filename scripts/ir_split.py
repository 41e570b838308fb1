#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["drf_top", "drf_slice", "drf_ctrl"]
SHARES = {"drf_top": 2.4, "drf_slice": 0.6, "drf_ctrl": 0.6}
RAIL_LIMIT_PCT = 3.0


class Failure(Exception):
    pass


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


# {net: (percent, text)} from the ir check of one signoff run of the level's current database
def worst_drops(level, folder, outside):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no {path}")
    report = json.loads(path.read_text())
    if report.get("top") != level:
        raise Failure(f"{path} is a run of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} holds no ir check")

    # a run says nothing of inputs that have changed since
    inputs = report.get("inputs", {})
    changed = [name for name, recorded in inputs.items() if not (ROOT / name).is_file() or digest(ROOT / name) != recorded]
    if changed:
        raise Failure(f"{path}: changed since the run: {', '.join(sorted(changed)[:3])}")
    if not any(name.endswith(".odb") for name in inputs):
        if not outside:
            raise Failure(f"{path} records no database of the project, so its age can't be compared (--outside accepts that)")
        print(f"INFO {level}: the run's database lies outside the project and was not compared")

    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = re.match(r"([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not found:
            raise Failure(f"{level} {net}: {item['text']}")
        drops[net] = (float(found[1]), item["text"])
    if not drops:
        missed = [f"{item['name']}: {item['text']}" for item in check["items"] if item["status"] != "pass"]
        raise Failure(f"the ir check in {path} analysed no supply net ({check['status']}: {'; '.join(missed + check['notes'])})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static drop of each level against its share of the rail's limit")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a signoff run folder of that level, instead of build/signoff/LEVEL")
    parser.add_argument("--outside", action="store_true", help="accept runs on a database outside the project")
    args = parser.parse_args()

    folders = {level: ROOT / "build" / "signoff" / level for level in LEVELS}
    for entry in args.run:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--run {entry}: give LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        folders[level] = Path(folder).resolve()

    # a lower share can be given to see the check fail
    scale = float(os.environ.get("IR_SHARE_SCALE", 1.0))
    if scale > 1.0:
        print(f"FAIL ir_split: scale {scale} would loosen the shares")
        return 1

    status = 0
    worst = {}
    for level in args.levels:
        share = SHARES[level] * scale
        try:
            drops = worst_drops(level, folders[level], args.outside)
        except (Failure, OSError, KeyError, ValueError) as error:
            print(f"FAIL ir_split {level}: {error}")
            status = 1
            continue
        for net, (percent, text) in sorted(drops.items()):
            print(f"INFO {level} {net}: {text}")
            print(f"FIGURE ir_drop_pct_{level}_{net} {percent:.4f}")
        net, (percent, _) = max(drops.items(), key=lambda entry: entry[1][0])
        worst[level] = drops
        verdict = "PASS" if percent <= share else "FAIL"
        print(f"{verdict} ir_split {level}: worst {percent:.3f}% on {net}, share {share:g}%")
        status |= verdict == "FAIL"

    # the drops stack from bump to cell, so each rail's worst path is the top's drop plus a partition's own
    if "drf_top" in worst and len(worst) == len(LEVELS):
        for net in sorted(worst["drf_top"]):
            partition = max(worst[level].get(net, (0.0, ""))[0] for level in ("drf_slice", "drf_ctrl"))
            total = worst["drf_top"][net][0] + partition
            print(f"INFO {net}: top {worst['drf_top'][net][0]:.3f}% and partition {partition:.3f}%, {total:.3f}% of {RAIL_LIMIT_PCT:g}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
