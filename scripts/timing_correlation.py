#!/usr/bin/env python3
"""Side-by-side table of the flow's and sign-off's timing on one layout."""
import argparse
import re
import sys
from pathlib import Path


def signoff_slacks(run, mode, corner):
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    slacks = {"setup": {}, "hold": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in slacks:
            continue
        value = float(fields[4]) * 1000.0
        end = fields[5]
        slacks[fields[2]][end] = min(value, slacks[fields[2]].get(end, value))
    if not slacks["setup"] or not slacks["hold"]:
        raise SystemExit(f"no slack lines in {path}")
    return slacks


def signoff_slews(run, mode, corner):
    path = Path(run) / "timing" / mode / corner / "max_slew.rpt"
    slews = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)", line)
        if match:
            slews[match.group(1)] = float(match.group(3)) * 1000.0
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="TSV files of scripts/flow_timing.tcl")
    parser.add_argument("--signoff", required=True, help="a signoff run folder")
    args = parser.parse_args()

    rows = []
    for name in args.flow:
        for line in Path(name).read_text().splitlines():
            mode, corner, check, value, pin = line.split("\t")
            rows.append((mode, corner, check, value, pin))
    if not rows:
        sys.exit("no rows in the flow's tables")

    print(f"{'mode':6} {'corner':6} {'check':10} {'flow ps':>9} {'sign-off ps':>11} {'diff':>6}  endpoint")
    cache = {}
    worst = {}
    for mode, corner, check, value, pin in rows:
        key = (mode, corner)
        if key not in cache:
            cache[key] = (signoff_slacks(args.signoff, mode, corner), signoff_slews(args.signoff, mode, corner))
        slacks, slews = cache[key]
        if check == "slew_count":
            print(f"{mode:6} {corner:6} {'slew pins':10} {int(value):>9} {len(slews):>11}")
            continue
        table = slews if check == "slew" else slacks[check]
        theirs = table.get(pin)
        ours = float(value)
        if theirs is None:
            print(f"{mode:6} {corner:6} {check:10} {ours:9.1f} {'-':>11} {'-':>6}  {pin}")
            continue
        difference = ours - theirs
        if check != "slew":
            worst[(mode, corner, check)] = max(worst.get((mode, corner, check), 0.0), abs(difference))
        print(f"{mode:6} {corner:6} {check:10} {ours:9.1f} {theirs:11.1f} {difference:6.1f}  {pin}")
    for (mode, corner, check), difference in sorted(worst.items()):
        print(f"largest difference {mode} {corner} {check}: {difference:.1f} ps")
    for (mode, corner), (slacks, _) in sorted(cache.items()):
        for check in ("setup", "hold"):
            end, value = min(slacks[check].items(), key=lambda item: item[1])
            print(f"sign-off worst {mode} {corner} {check}: {value:.1f} ps at {end}")


if __name__ == "__main__":
    main()
