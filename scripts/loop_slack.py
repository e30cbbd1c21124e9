#!/usr/bin/env python3
"""Worst setup or hold slack into each lane's accumulate loops, from a sign-off run.

Reads timing/MODE/CORNER/sta.tsv of the run; fails when a lane's loop has
no slack of that check there.
"""
import argparse
import re
import sys
from pathlib import Path

LOOPS = {"accumulator": "36-bit accumulate", "running_sum": "18-bit running sum"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a signoff run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    args = parser.parse_args()

    path = Path(args.run) / "timing" / args.mode / args.corner / "sta.tsv"
    pattern = re.compile(r"^lanes\[(\d)\]\.u_lane\.u_accumulator\.(accumulator|running_sum)\[\d+\]\S*/D$")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != args.check:
            continue
        match = pattern.match(fields[5])
        if not match:
            continue
        key = (int(match.group(1)), match.group(2))
        slack = float(fields[4]) * 1000.0
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, fields[5], fields[6])
    missing = [(lane, loop) for lane in range(8) for loop in LOOPS if (lane, loop) not in worst]
    if missing:
        sys.exit(f"no {args.check} slack for {missing} in {path}")

    print(f"{args.check.capitalize()} slack into the accumulate loops, {args.mode} at {args.corner} (ps)")
    print(f"{'lane':>4}  {'loop':20} {'slack':>7}  endpoint, from")
    for lane in range(8):
        for loop, title in LOOPS.items():
            slack, end, start = worst[(lane, loop)]
            print(f"{lane:>4}  {title:20} {slack:7.1f}  {end}, from {start}")


if __name__ == "__main__":
    main()
