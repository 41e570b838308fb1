#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (SDF\w+) (\S+(?: )?) \((.*?)\);", re.S | re.M)


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="copy the netlists of a run with one scan chain broken")
    parser.add_argument("mode", choices=["swap", "cut", "unclock"],
                        help="swap the SI nets of the first and last scan flop, cut the SI of the middle one, "
                             "or leave the middle one's clock pin open")
    parser.add_argument("source", help="folder with drf_slice.v, drf_ctrl.v and drf_top.v")
    parser.add_argument("target", help="folder for the copies")
    parser.add_argument("--level", default="drf_top")
    arguments = parser.parse_args()

    source, target = Path(arguments.source), Path(arguments.target)
    target.mkdir(parents=True, exist_ok=True)
    for netlist in source.glob("*.v"):
        shutil.copy(netlist, target / netlist.name)
    path = target / f"{arguments.level}.v"
    text = path.read_text()
    flops = list(INSTANCE.finditer(text))
    if len(flops) < 2:
        sys.exit(f"{path}: fewer than two scan flops")

    edits = []
    if arguments.mode == "swap":
        first, last = flops[0], flops[-1]
        nets = [pin_pattern("SI").search(flop.group(3)).group(1) for flop in (first, last)]
        edits = [(first, "SI", nets[1]), (last, "SI", nets[0])]
        print(f"{arguments.level}: SI of {first.group(2).strip()} ({nets[0]}) and {last.group(2).strip()} ({nets[1]}) swapped")
    else:
        middle = flops[len(flops) // 2]
        pin = "SI" if arguments.mode == "cut" else "CLK"
        edits = [(middle, pin, "")]
        print(f"{arguments.level}: {pin} of {middle.group(2).strip()} left open")

    for flop, pin, net in sorted(edits, key=lambda edit: -edit[0].start()):
        body = pin_pattern(pin).sub(lambda match: f".{pin}({net})", flop.group(3), count=1)
        text = text[:flop.start(3)] + body + text[flop.end(3):]
    path.write_text(text)


if __name__ == "__main__":
    main()
