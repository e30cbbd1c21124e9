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


LOOP_REGISTER = re.compile(r"^lanes\[(\d+)\]\.u_lane\.u_accumulator\.(accumulator|running_sum)\[")


def lef_pins(paths):
    """Pins of each LEF macro: {macro: {pin: (direction, use)}}."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            macros[macro.group(1)] = pins
    if not macros:
        raise ParseError(f"no MACRO in {', '.join(paths)}")
    return macros


def def_nets(text):
    """Connections of each regular net: {net: [(instance, pin)]}, ports left out."""
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise ParseError("no NETS section")
    nets = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name, _, rest = entry.partition(" ")
        head = re.split(r"\s\+\s", " " + rest, maxsplit=1)[0]
        nets[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    if len(nets) != int(section.group(1)):
        raise ParseError(f"NETS declares {section.group(1)} and lists {len(nets)}")
    return nets


def loop_cones(components, nets, pins):
    """Cells in the fan-in of each lane's accumulate and running-sum registers.

    From the registers' D pins back through logic, up to and with the first
    register, clock gate or macro on each path (a cell with a clock pin or
    one that the cell LEFs do not hold). Returns {lane: Counter(flavour)}.
    """
    master_of = {name.replace("\\", ""): master for name, master in components}
    net_of = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            inst = inst.replace("\\", "")
            net_of[(inst, pin)] = net
            master = master_of.get(inst)
            if master is None:
                raise ParseError(f"net {net} names unknown instance {inst}")
            if master in pins:
                if pin not in pins[master]:
                    raise ParseError(f"{master} has no pin {pin} (net {net})")
                if pins[master][pin][0] == "OUTPUT":
                    driver[net] = inst
    cones = {}
    for inst in master_of:
        lane = LOOP_REGISTER.match(inst)
        if not lane:
            continue
        if (inst, "D") not in net_of:
            raise ParseError(f"loop register {inst} has no D pin on a net")
        cones.setdefault(int(lane.group(1)), set()).add(inst)
    if sorted(cones) != list(range(8)):
        raise ParseError(f"loop registers found in lanes {sorted(cones)}, not 0 to 7")
    result = {}
    for lane, registers in cones.items():
        members = set(registers)
        queue = [net_of[(inst, "D")] for inst in registers]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            cell = driver.get(net)
            if cell is None or cell in members:
                continue
            members.add(cell)
            master = master_of[cell]
            cell_pins = pins.get(master)
            if cell_pins is None or any(use == "CLOCK" or pin == "CLK" for pin, (_, use) in cell_pins.items()):
                continue
            for pin, (direction, use) in cell_pins.items():
                if direction == "INPUT" and use == "SIGNAL" and (cell, pin) in net_of:
                    queue.append(net_of[(cell, pin)])
        flavours = Counter()
        for cell in members:
            match = STANDARD_CELL.search(master_of[cell])
            flavours[FLAVOURS.get(match.group(1), match.group(1)) if match else "other"] += 1
        result[lane] = flavours
    return result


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
    parser.add_argument("--lef", nargs="+", default=[],
                        help="cell LEFs; with a DEF, the loop cones of each lane are counted too")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
        lanes = {}
        if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
            cells = def_cells(text)
            if args.lef:
                lanes = loop_cones(def_components(text), def_nets(text), lef_pins(args.lef))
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
        print("Loop cones by lane (fan-in of the accumulate and running-sum registers, to the first register):")
        print(f"  {'Lane':4s} {'Cells':>6s} {'SLVT':>6s} {'LVT':>6s} {'RVT':>6s} {'SLVT in cone':>12s} {'of all cells':>12s}")
        for lane in sorted(lanes):
            count = lanes[lane]
            cone = sum(count.values())
            print(f"  {lane:4d} {cone:6d} {count['SLVT']:6d} {count['LVT']:6d} {count['RVT']:6d} "
                  f"{100.0 * count['SLVT'] / cone:11.2f}% {100.0 * count['SLVT'] / total if total else 0:11.2f}%")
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
