#!/usr/bin/env python3
"""What an incremental ECO changed in a routed layout, read from two DEFs.

Compares each signal net's entry (its pins and its wiring) in the NETS
section of the DEF before the ECO with the one after it, and each placed
component. The ECO may change only the nets it names as rerouted; every
other net must come out line for line as it was routed. Fill and taps may
be added after the ECO, and components that the ECO added or changed are
counted.

PASS when no net outside the rerouted list changed, appeared or lost its
wiring. An empty list stands for an ECO that passed the routed layout on
unchanged, and then no net may differ. FAIL otherwise, or when a section cannot be read.

    eco_diff.py --before route.def --after final.def --rerouted rerouted_nets.txt
"""
import argparse
import re
import sys


def section(lines, name):
    """Lines of a DEF section, without its header and END line."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index + 1
        elif start is not None and line.strip() == f"END {name}":
            return lines[start:index]
    raise ValueError(f"no {name} section")


def entries(lines, name):
    """Entries of a section by name, each the text of its lines."""
    found = {}
    current = None
    body = []
    for line in section(lines, name):
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            if current is not None:
                raise ValueError(f"{name}: entry {current} has no end before {match.group(1)}")
            current = match.group(1)
            body = []
        if current is None:
            if line.strip():
                raise ValueError(f"{name}: line outside an entry: {line.strip()}")
            continue
        body.append(line.rstrip())
        if line.rstrip().endswith(";"):
            if current in found:
                raise ValueError(f"{name}: entry {current} twice")
            found[current] = "\n".join(body)
            current = None
    if current is not None:
        raise ValueError(f"{name}: entry {current} has no end")
    return found


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO (the final layout)")
    parser.add_argument("--rerouted", required=True, help="nets the ECO routed again, one a line")
    parser.add_argument("--fill", default="FILLER_", help="name prefix of fill added after the ECO")
    args = parser.parse_args()
    try:
        before_lines = read_def(args.before)
        after_lines = read_def(args.after)
        before = entries(before_lines, "NETS")
        after = entries(after_lines, "NETS")
        before_cells = entries(before_lines, "COMPONENTS")
        after_cells = entries(after_lines, "COMPONENTS")
        with open(args.rerouted) as handle:
            rerouted = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    except (OSError, ValueError) as error:
        print(f"FAIL eco_diff: {error}")
        return 1
    if not before or not after:
        print("FAIL eco_diff: a NETS section is empty")
        return 1

    same = [name for name in before if name in after and before[name] == after[name]]
    changed = [name for name in before if name in after and before[name] != after[name]]
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    unrouted = [name for name in after if name in rerouted and "+ ROUTED" not in after[name]]
    outside = sorted(name for name in changed + added if name not in rerouted)
    missing = sorted(name for name in rerouted if name not in after)

    cells_added = [name for name in after_cells if name not in before_cells and not name.startswith(args.fill)]
    cells_changed = [name for name in before_cells if name in after_cells and before_cells[name] != after_cells[name]]
    cells_removed = [name for name in before_cells if name not in after_cells]

    print(f"eco_diff: {len(before)} nets before, {len(after)} after")
    print(f"  unchanged {len(same)}, changed {len(changed)}, added {len(added)}, removed {len(removed)}; "
          f"{len(rerouted)} listed as rerouted")
    print(f"  components: {len(cells_added)} added (fill aside), {len(cells_changed)} changed, {len(cells_removed)} removed")
    failures = []
    if outside:
        failures.append(f"{len(outside)} nets changed or added outside the rerouted list, first {outside[:5]}")
    if missing:
        failures.append(f"{len(missing)} rerouted nets not in the layout after the ECO, first {missing[:5]}")
    if unrouted:
        failures.append(f"{len(unrouted)} rerouted nets without wiring, first {unrouted[:5]}")
    if failures:
        for failure in failures:
            print(f"FAIL eco_diff: {failure}")
        return 1
    print(f"PASS eco_diff: only the {len(changed) + len(added)} rerouted nets differ; "
          f"the other {len(same)} nets are as routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
