#!/usr/bin/env python3
"""Standard cells by threshold flavour in a netlist or DEF, and the SLVT share against its limit."""
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "endspecify", "tri", "wand", "wor"}


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as text:
        return text.read()


def def_components(text):
    """(instance, master) of each of the DEF's components."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ParseError(f"COMPONENTS declares {section.group(1)} and lists {len(components)}")
    return components


def def_cells(text):
    """Masters of the DEF's components, one entry per instance."""
    return Counter(master for _, master in def_components(text))


LANE = re.compile(r"^lanes\\?\[(\d+)\\?\]\.")


def lane_shares(components):
    """SLVT cells and logic cells of each lane, by instance name."""
    lanes = {}
    for name, master in components:
        lane = LANE.match(name)
        flavour = STANDARD_CELL.search(master)
        if not lane or not flavour or PHYSICAL_ONLY.match(master):
            continue
        slvt, total = lanes.get(int(lane.group(1)), (0, 0))
        lanes[int(lane.group(1))] = (slvt + (flavour.group(1) == "SL"), total + 1)
    return lanes


def verilog_cells(text, top):
    """Leaf cells of a structural netlist, expanded through its own modules."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        header_end = body.find(";")
        instances = Counter()
        for statement in body[header_end + 1:].split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*"
                             r"(\[[^\]]*\]\s*)?\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1).lstrip("\\")] += 1
        modules[match.group(1).lstrip("\\")] = instances
    if not modules:
        raise ParseError("no module")

    if top is None:
        used = {cell for instances in modules.values() for cell in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"top module unclear ({', '.join(tops[:4]) or 'none'}), give --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"no module {top}")

    def expand(name, depth=0):
        if depth > 64:
            raise ParseError(f"module {name} instantiates itself")
        leaves = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell, depth + 1).items():
                    leaves[leaf] += count * leaf_count
            else:
                leaves[cell] += count
        return leaves

    return expand(top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        lanes = {}
        if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
            cells = def_cells(text)
            lanes = lane_shares(def_components(text))
        elif re.search(r"^\s*module\s", text, re.M):
            cells = verilog_cells(text, args.top)
        else:
            raise ParseError("neither a DEF nor a Verilog netlist")
    except (OSError, ParseError, UnicodeError) as error:
        print(f"SLVT SHARE FAIL: {args.design}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    others = Counter()
    for cell, count in cells.items():
        match = STANDARD_CELL.search(cell)
        if not match:
            others[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical += count
        else:
            flavours[FLAVOURS.get(match.group(1), match.group(1))] += count

    total = sum(flavours.values())
    print(f"{'Flavour':8s} {'Cells':>8s} {'Share':>7s}")
    for flavour in ["SLVT", "LVT", "RVT"] + sorted(set(flavours) - {"SLVT", "LVT", "RVT"}):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{flavour:8s} {flavours[flavour]:8d} {share:6.2f}%")
    print(f"{'Total':8s} {total:8d}")
    print(f"Not counted: {physical} physical-only cells, "
          f"{sum(others.values())} others ({', '.join(f'{cell} x{count}' for cell, count in sorted(others.items())) or 'none'})")

    if lanes:
        print("SLVT by lane (cells named lanes[N].*):")
        for lane in sorted(lanes):
            slvt, count = lanes[lane]
            print(f"  lane {lane}: {slvt:6d} of {count:6d} cells, {100.0 * slvt / count:6.2f}%")
    if total == 0:
        print(f"SLVT SHARE FAIL: {args.design}: no standard cell found")
        return 1
    share = 100.0 * flavours["SLVT"] / total
    if share > args.limit:
        print(f"SLVT SHARE FAIL: {share:.2f}% SLVT, limit {args.limit:g}%")
        return 1
    print(f"SLVT SHARE PASS: {share:.2f}% SLVT, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
