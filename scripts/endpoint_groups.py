#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off run, by path group: count, worst and total slack, worst path's start."""
import argparse
import re
import sys
from pathlib import Path

# First match wins. Each group names the endpoints (and, for the streams, the
# start points) that make it up.
GROUPS = [
    ("bank address", re.compile(r"^u_bank_(\d)\.u_ram/(addr_in|ce_in|we_in)"), None),
    ("accumulate", re.compile(r"^lanes\[(\d)\]\.u_lane\.u_accumulator\.accumulator\[\d+\]"), None),
    ("running sum", re.compile(r"^lanes\[(\d)\]\.u_lane\.u_accumulator\.running_sum\[\d+\]"), None),
    ("crossings", re.compile(r"(stage_first|^u_start_cdc\.|^u_status_cdc\.|^u_reset_sync\.)"), None),
    ("streams, from a port", None, re.compile(r"^(echo|dly|pix|scan)_")),
    ("streams, to a port", re.compile(r"^(echo|dly|pix|scan)_\w+(\[\d+\])?$"), None),
]


def group_of(end, start):
    for name, end_pattern, start_pattern in GROUPS:
        if end_pattern is not None:
            match = end_pattern.search(end)
            if match:
                lane = match.group(1) if match.groups() and match.group(1) and match.group(1).isdigit() else None
                return f"{name} {'lane' if name in ('accumulate', 'running sum') else 'bank'} {lane}" if lane else name
        elif start_pattern.search(start):
            return name
    unit = re.sub(r"\[\d+\]", "[*]", end.split(".")[0] if "." in end else end)
    return f"other, in {unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a signoff run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()
    path = Path(args.run) / "timing" / args.mode / args.corner / "sta.tsv"
    if not path.exists():
        sys.exit(f"ENDPOINT GROUPS FAIL: {path} is missing")
    groups = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) < 7:
            sys.exit(f"ENDPOINT GROUPS FAIL: unparsed line in {path}: {line}")
        rows += 1
        slack = float(fields[4]) * 1000.0
        if slack >= 0:
            continue
        end, start = fields[5], fields[6]
        name = group_of(end, start)
        count, worst, total, worst_end, worst_start = groups.get(name, (0, 0.0, 0.0, "", ""))
        if slack < worst:
            worst, worst_end, worst_start = slack, end, start
        groups[name] = (count + 1, worst, total + slack, worst_end, worst_start)
    if rows == 0:
        sys.exit(f"ENDPOINT GROUPS FAIL: no setup slack rows in {path}")
    print(f"Failing setup endpoints by path group, {args.mode} at {args.corner}, of {rows} endpoints")
    print(f"{'group':34} {'count':>5} {'worst ps':>9} {'total ps':>9}  worst path")
    for name, (count, worst, total, end, start) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{name:34} {count:5d} {worst:9.1f} {total:9.1f}  {start} -> {end}")
    print(f"{'all':34} {sum(g[0] for g in groups.values()):5d}")


if __name__ == "__main__":
    main()
