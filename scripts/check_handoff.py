#!/usr/bin/env python3
"""Check the hand-off views (abstract LEF, SS and FF models) as the top level reads them."""
import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Half the LEF database unit, in um
TOLERANCE = 0.0005

INTERFACES = [
    ("echo", ["echo_*"]),
    ("delay", ["dly_*"]),
    ("pixel", ["pix_*"]),
    ("AHB-Lite", ["ahb_*", "hresetn"]),
]
CORNERS = ["SS", "FF"]


class ViewError(Exception):
    pass


def glob_pattern(pattern):
    """A get_ports style pattern, in which only * is special."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def matches(name, patterns):
    return any(glob_pattern(pattern).match(name) for pattern in patterns)


# Flow settings and pin placement

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting_number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise ViewError(f"the settings give no number for {name}")


def setting_list(settings, name):
    match = re.fullmatch(r"\{([^{}]*)\}", settings.get(name, ""))
    if not match or not match.group(1).split():
        raise ViewError(f"the settings give no list for {name}")
    return match.group(1).split()


def read_outline(settings):
    """Die width and height, keep-out fraction and row height."""
    names = ("die_width", "die_height", "keepout_fraction", "row_height")
    return tuple(setting_number(settings, name) for name in names)


def read_pin_groups(path, settings):
    """(patterns, edge, layers) for each place_pin_group call of the floorplan script."""
    groups = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*place_pin_group\s+(\{[^}]*\}|\S+)\s+(\w+)\s+\$(\w+)", line)
        if match:
            patterns = match.group(1).strip("{}").split()
            groups.append((patterns, match.group(2), setting_list(settings, match.group(3))))
    if not groups:
        raise ViewError(f"{path} places no pin group")
    return groups


# Abstract LEF

def read_lef(path):
    """Size, pins and obstructions of the one macro in an abstract LEF."""
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macros = []
    state = "top"
    index = 0

    def statement_end(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise ViewError(f"statement {tokens[start]} has no end")
        return end

    while index < len(tokens):
        word = tokens[index]
        if state == "top":
            if word == "MACRO":
                macro = {"name": tokens[index + 1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
                macros.append(macro)
                state = "macro"
                index += 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while index < len(tokens) - 1 and not (tokens[index] == "END" and tokens[index + 1] == word):
                    index += 1
                index += 2
            elif word == "END":
                index += 2
            else:
                index = statement_end(index) + 1
        elif state == "macro":
            if word == "SIZE":
                end = statement_end(index)
                fields = tokens[index + 1:end]
                if len(fields) != 3 or fields[1] != "BY":
                    raise ViewError(f"SIZE of {macro['name']} not read: {' '.join(fields)}")
                macro["size"] = (float(fields[0]), float(fields[2]))
                index = end + 1
            elif word == "ORIGIN":
                end = statement_end(index)
                macro["origin"] = tuple(float(value) for value in tokens[index + 1:end])
                index = end + 1
            elif word == "PIN":
                pin = {"name": tokens[index + 1], "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
                state = "pin"
                index += 2
            elif word == "OBS":
                state = "obs"
                layer = None
                index += 1
            elif word == "END":
                state = "top"
                index += 2
            else:
                index = statement_end(index) + 1
        elif state == "pin":
            if word == "PORT":
                state = "port"
                layer = None
                index += 1
            elif word == "END":
                state = "macro"
                index += 2
            else:
                end = statement_end(index)
                if word == "USE":
                    pin["use"] = tokens[index + 1]
                index = end + 1
        else:
            if word == "END":
                state = "pin" if state == "port" else "macro"
                index += 1
                continue
            end = statement_end(index)
            if word == "LAYER":
                layer = tokens[index + 1]
            elif word == "RECT":
                fields = tokens[index + 1:end]
                if fields and fields[0] == "MASK":
                    fields = fields[2:]
                if len(fields) != 4 or layer is None:
                    raise ViewError(f"RECT not read: {' '.join(tokens[index:end])}")
                x0, y0, x1, y1 = (float(value) for value in fields)
                origin_x, origin_y = macro["origin"]
                shape = (layer, min(x0, x1) + origin_x, min(y0, y1) + origin_y,
                         max(x0, x1) + origin_x, max(y0, y1) + origin_y)
                if state == "port":
                    pin["shapes"].append(shape)
                else:
                    macro["obstructions"].append(shape)
            elif word in ("POLYGON", "VIA"):
                owner = f"pin {pin['name']}" if state == "port" else "the obstructions"
                raise ViewError(f"{word} in {owner} is not read by this check")
            index = end + 1

    if len(macros) != 1:
        raise ViewError(f"expected one MACRO, found {len(macros)}")
    if macros[0]["size"] is None:
        raise ViewError(f"MACRO {macros[0]['name']} has no SIZE")
    return macros[0]


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"[^"]*"|\n|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    """The library group of a Liberty file, as nested dicts."""
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def body(kind, arguments):
        nonlocal position
        group = {"kind": kind, "arguments": arguments, "attributes": {}, "complex": {}, "groups": []}
        while True:
            skip_newlines()
            if position == len(tokens):
                raise ViewError(f"group {kind}({', '.join(arguments)}) is not closed")
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            position += 1
            skip_newlines()
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["attributes"][word] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group["groups"].append(body(word, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group["complex"].setdefault(word, []).append(values)
            else:
                raise ViewError(f"unexpected '{word}' in group {kind}")

    skip_newlines()
    if tokens[position:position + 2] != ["library", "("]:
        raise ViewError("no library group")
    position += 2
    name = tokens[position].strip('"')
    position += 2
    skip_newlines()
    if tokens[position] != "{":
        raise ViewError("library group has no body")
    position += 1
    return body("library", [name])


def liberty_cell(library, name):
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [name]]
    if len(cells) != 1:
        raise ViewError(f"library {library['arguments'][0]} has no cell {name}")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["arguments"][0]] = pin
    return pins


def liberty_units(library):
    """Scale factors to ps and fF."""
    time = library["attributes"].get("time_unit", "1ns")
    time_scale = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}.get(time)
    load = library["complex"].get("capacitive_load_unit", [[]])[0]
    load_scale = {"ff": 1.0, "pf": 1000.0}.get(load[1].lower()) if len(load) == 2 else None
    if time_scale is None or load_scale is None:
        raise ViewError(f"units not read (time_unit {time}, capacitive_load_unit {load})")
    return time_scale, load_scale * float(load[0])


def table_templates(library):
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            keys = ("variable_1", "variable_2", "variable_3")
            templates[group["arguments"][0]] = [group["attributes"][key] for key in keys if key in group["attributes"]]
    return templates


def numbers(rows):
    return [[float(value) for value in row.split(",") if value.strip()] for row in rows]


class Model:
    """One corner's timing model of the block, with tables read in ps at a given load."""

    def __init__(self, path, cell, load):
        library = read_liberty(path)
        self.pins = liberty_cell(library, cell)
        self.time_scale, self.load_scale = liberty_units(library)
        self.templates = table_templates(library)
        self.load = load / self.load_scale
        self.worst_entry_tables = 0

    def table(self, group, worst, load=0.0):
        """The value at a load on a load axis, else the worst entry."""
        template = group["arguments"][0] if group["arguments"] else "scalar"
        rows = numbers(group["complex"].get("values", [[]])[0])
        if not rows or not rows[0]:
            raise ViewError(f"table {group['kind']} has no values")
        if template == "scalar":
            return rows[0][0] * self.time_scale
        if template not in self.templates:
            raise ViewError(f"table template {template} not defined")
        variables = self.templates[template]
        index = group["complex"].get("index_1")
        if variables == ["total_output_net_capacitance"] and index and len(rows) == 1:
            axis = numbers(index[0])[0]
            values = rows[0]
            if len(axis) != len(values):
                raise ViewError(f"table {group['kind']} has {len(values)} values on {len(axis)} loads")
            if len(axis) == 1:
                return values[0] * self.time_scale
            upper = next((i for i in range(1, len(axis)) if axis[i] >= load), len(axis) - 1)
            lower = upper - 1
            fraction = (load - axis[lower]) / (axis[upper] - axis[lower])
            return (values[lower] + fraction * (values[upper] - values[lower])) * self.time_scale
        self.worst_entry_tables += 1
        entries = [value for row in rows for value in row]
        return (max(entries) if worst == "max" else min(entries)) * self.time_scale

    def arcs(self, pin, clock, timing_type):
        return [group for group in self.pins[pin]["groups"]
                if group["kind"] == "timing"
                and group["attributes"].get("related_pin") == clock
                and group["attributes"].get("timing_type") == timing_type]

    def value(self, pin, clock, timing_type, tables, worst):
        """Worst over rise and fall of an arc's tables, or None without the arc."""
        # The output pin's own capacitance is the block's wire to it, which
        # the tables count in their load as the top's timer does.
        load = self.load + float(self.pins[pin]["attributes"].get("capacitance", 0.0))
        found = []
        for arc in self.arcs(pin, clock, timing_type):
            for group in arc["groups"]:
                if group["kind"] in tables:
                    found.append(self.table(group, worst, load))
        if not found:
            return None
        return max(found) if worst == "max" else min(found)

    def clock_tree(self, clock):
        """min_clock_tree_path and max_clock_tree_path of a clock pin, rise, or None."""
        if clock not in self.pins:
            return None
        figures = {}
        for group in self.pins[clock]["groups"]:
            timing_type = group["attributes"].get("timing_type", "")
            if group["kind"] == "timing" and timing_type.endswith("_clock_tree_path"):
                for table in group["groups"]:
                    if table["kind"] == "cell_rise":
                        figures[timing_type] = self.table(table, "max")
        if set(figures) != {"min_clock_tree_path", "max_clock_tree_path"}:
            return None
        return figures["min_clock_tree_path"], figures["max_clock_tree_path"]


# Constraints

def tcl_words(line):
    """Words of one Tcl command, keeping [...] and {...} whole."""
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def port_patterns(word, variables):
    if word.startswith("$"):
        return variables.get(word[1:])
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", word, re.S)
    if match:
        return match.group(1).strip().strip("{}").split()
    return None


def read_sdc(path):
    """Clocks, output load and the port delays of the functional SDC."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    clocks = {}
    load = None
    reference_clocks = {}
    port_variables = {}
    values = {}
    delays = []

    def number(word):
        """A figure, or a variable that holds one (set from a figure or the environment)."""
        if word.startswith("$"):
            if word[1:] not in values:
                raise ViewError(f"variable {word} has no value")
            return values[word[1:]]
        return float(word)

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            clocks.setdefault(name, {})["period"] = number(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty" and not {"-from", "-to", "-rise_from", "-fall_from"} & set(words):
            clock = re.fullmatch(r"\[get_clocks\s+(\S+)\]", words[-1])
            if not clock:
                raise ViewError(f"not read: {line}")
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            for side in sides:
                clocks.setdefault(clock.group(1), {})[side] = float(words[-2])
        elif command == "set_load" and words[-1] == "[all_outputs]":
            load = float(words[1])
        elif command == "set" and len(words) == 3 and re.fullmatch(r"\$::env\((\w+)\)", words[2]):
            name = words[2][7:-1]
            if name not in os.environ:
                raise ViewError(f"{name} is not set in the environment (make exports the grade's)")
            values[words[1]] = float(os.environ[name])
        elif command == "set" and len(words) == 3 and re.fullmatch(r"-?[0-9.]+", words[2]):
            values[words[1]] = float(words[2])
        elif command == "set" and len(words) == 3:
            reference = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", words[2])
            if reference:
                reference_clocks[words[1]] = reference.group(1)
            patterns = port_patterns(words[2], {})
            if patterns:
                port_variables[words[1]] = patterns
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            sides = ["max", "min"]
            value = None
            patterns = None
            index = 1
            while index < len(words):
                word = words[index]
                if word.startswith("{*}$"):
                    clock = reference_clocks.get(word[4:])
                elif word == "-clock":
                    index += 1
                    clock = words[index]
                elif word in ("-max", "-min"):
                    sides = [word[1:]]
                elif word == "-reference_pin":
                    index += 1
                elif re.fullmatch(r"-?[0-9.]+", word):
                    value = float(word)
                elif not word.startswith("-"):
                    patterns = port_patterns(word, port_variables)
                index += 1
            if clock is None or value is None or patterns is None:
                raise ViewError(f"not read: {line}")
            direction = "input" if command == "set_input_delay" else "output"
            for side in sides:
                delays.append((direction, side, clock, value, patterns))
    for name, figures in clocks.items():
        missing = {"period", "setup", "hold"} - set(figures)
        if missing:
            raise ViewError(f"clock {name} has no {', '.join(sorted(missing))} figure")
    if load is None:
        raise ViewError("no set_load on the outputs")
    return clocks, load, delays


def port_budgets(port, direction, delays):
    """{side: (clock, delay)} for one port, the last matching command winning."""
    budgets = {}
    for delay_direction, side, clock, value, patterns in delays:
        if delay_direction == direction and matches(port, patterns):
            budgets[side] = (clock, value)
    return budgets


# Mean register arrival

def read_arrivals(paths):
    """Mean register arrival in ps by (clock, corner), from the sign-off report's figures."""
    arrivals = {}
    for path in paths:
        data = json.loads(Path(path).read_text())
        figures = data.get("figures", data) if isinstance(data, dict) else None
        if not isinstance(figures, dict):
            raise ViewError(f"{path} holds no figures")
        for key, value in figures.items():
            match = re.fullmatch(r"clock_arrival_(\w+?)_func_([A-Za-z0-9]+)_ns", key)
            if match:
                arrivals[(match.group(1), match.group(2))] = 1000.0 * float(value)
    return arrivals


# Unread and constant ports

def read_allowed(path):
    with open(path, "rb") as file:
        configuration = tomllib.load(file)
    allowed = {}
    for entry in configuration.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"].replace("_", " ")
    return allowed


# Checks

class Verdicts:
    def __init__(self):
        self.failed = 0
        self.total = 0

    def __call__(self, passed, text):
        self.total += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")


def listed(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def overlaps(box, area):
    return (box[0] < area[2] - TOLERANCE and box[2] > area[0] + TOLERANCE
            and box[1] < area[3] - TOLERANCE and box[3] > area[1] + TOLERANCE)


def check_outline(verdict, lef, die_width, die_height):
    width, height = lef["size"]
    passed = abs(width - die_width) <= TOLERANCE and abs(height - die_height) <= TOLERANCE
    verdict(passed, f"outline: LEF SIZE {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")


def check_pins(verdict, lef, groups, die_width, die_height):
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    counts = {}
    misplaced = []
    unplaced = []
    for name, pin in sorted(signal_pins.items()):
        group = next((group for group in groups if matches(name, group[0])), None)
        if group is None:
            unplaced.append(name)
            continue
        _, edge, layers = group
        touching = {
            "west": lambda shape: abs(shape[1]) <= TOLERANCE,
            "east": lambda shape: abs(shape[3] - die_width) <= TOLERANCE,
            "south": lambda shape: abs(shape[2]) <= TOLERANCE,
            "north": lambda shape: abs(shape[4] - die_height) <= TOLERANCE,
        }[edge]
        shapes = pin["shapes"]
        on_layers = all(shape[0] in layers for shape in shapes)
        if not shapes or not on_layers or not any(touching(shape) for shape in shapes):
            where = ", ".join(f"{shape[0]} ({shape[1]:.3f}, {shape[2]:.3f})" for shape in shapes) or "no shape"
            misplaced.append(f"{name} at {where}, wanted {edge} on {'/'.join(layers)}")
            continue
        key = f"{edge} on {'/'.join(layers)}"
        counts[key] = counts.get(key, 0) + 1
    summary = ", ".join(f"{count} {key}" for key, count in counts.items())
    if unplaced:
        verdict(False, f"pins: {len(unplaced)} signal pins match no pin group of the floorplan: {listed(unplaced)}")
    if misplaced:
        verdict(False, f"pins: {len(misplaced)} off their edge or layers: {'; '.join(misplaced[:4])}")
    if not unplaced and not misplaced:
        verdict(True, f"pins: {summary}")


def box_text(shape):
    return f"{shape[0]} ({shape[1]:.3f}, {shape[2]:.3f}) to ({shape[3]:.3f}, {shape[4]:.3f})"


def check_keepout(verdict, lef, die_width, die_height, side):
    area = (die_width - side, die_height - side, die_width, die_height)
    inside = []
    pin_shapes = 0
    for name, pin in lef["pins"].items():
        for shape in pin["shapes"]:
            pin_shapes += 1
            if overlaps(shape[1:], area):
                inside.append(f"pin {name} on {box_text(shape)}")
    for shape in lef["obstructions"]:
        if overlaps(shape[1:], area):
            inside.append(f"obstruction on {box_text(shape)}")
    text = (f"keep-out: {side:.3f} um square from ({area[0]:.3f}, {area[1]:.3f}), "
            f"{pin_shapes} pin shapes and {len(lef['obstructions'])} obstructions read")
    if inside:
        verdict(False, f"{text}, {len(inside)} inside: {'; '.join(inside[:4])}")
    else:
        verdict(True, f"{text}, none inside")


def check_insertion(verdict, models, clocks, arrivals):
    for clock in clocks:
        for corner, model in models.items():
            tree = model.clock_tree(clock)
            arrival = arrivals.get((clock, corner))
            if tree is None:
                verdict(False, f"insertion {clock} {corner}: the model has no min and max clock tree path on {clock}")
                continue
            low, high = tree
            text = f"insertion {clock} {corner}: model clock tree path {low:.1f} to {high:.1f} ps (rise)"
            if arrival is None:
                verdict(False, f"{text}, no mean register arrival given (--arrivals)")
                continue
            verdict(low - TOLERANCE <= arrival <= high + TOLERANCE, f"{text}, mean register arrival {arrival:.1f} ps")


def port_slack(model, port, direction, check, budgets, arrival, clock_figures):
    """Slack of one port and check with the figures behind it, or the reason it has none."""
    clock, maximum = budgets["max"]
    minimum = budgets["min"][1]
    limit = clock_figures["period"] - clock_figures["setup"]
    hold_margin = clock_figures["hold"]
    if direction == "input":
        timing_type = f"{check}_rising"
        figure = model.value(port, clock, timing_type, ("rise_constraint", "fall_constraint"), "max")
        if figure is None:
            return None, f"no {timing_type} arc to {clock}"
        if check == "setup":
            return limit - (figure + maximum + arrival), \
                f"{figure:.1f} constraint + {maximum:g} budget + {arrival:.1f} arrival <= {limit:g}"
        return arrival + minimum - (figure + hold_margin), \
            f"{figure:.1f} constraint + {hold_margin:g} uncertainty <= {arrival:.1f} arrival + {minimum:g}"
    figure = model.value(port, clock, "rising_edge", ("cell_rise", "cell_fall"), "max" if check == "setup" else "min")
    if figure is None:
        return None, f"no rising_edge arc from {clock}"
    if check == "setup":
        return limit - (figure + maximum - arrival), \
            f"{figure:.1f} clock to output + {maximum:g} budget - {arrival:.1f} arrival <= {limit:g}"
    return figure + minimum - arrival - hold_margin, \
        f"{figure:.1f} clock to output + {minimum:g} - {arrival:.1f} arrival >= {hold_margin:g}"


def check_interface(verdict, corner, model, interface, ports, clocks, delays, arrivals, allowed):
    """Worst setup and hold slack of each direction of one interface at one corner."""
    allowed_kind = {"input": "unread inputs", "output": "constant outputs"}
    others = [name for name, direction in ports if direction not in allowed_kind]
    if others:
        verdict(False, f"{corner} {interface}: {len(others)} ports neither input nor output: {listed(others)}")
    for check in ("setup", "hold"):
        for direction in ("input", "output"):
            slacks = []
            untimed = {}
            excused = 0
            for port in sorted(name for name, port_direction in ports if port_direction == direction):
                budgets = port_budgets(port, direction, delays)
                if set(budgets) != {"max", "min"} or budgets["max"][0] != budgets["min"][0]:
                    untimed.setdefault("no -max and -min delay on one clock", []).append(port)
                    continue
                clock = budgets["max"][0]
                if (clock, corner) not in arrivals:
                    untimed.setdefault(f"no mean arrival of {clock} at {corner}", []).append(port)
                    continue
                arrival = arrivals[(clock, corner)]
                slack, detail = port_slack(model, port, direction, check, budgets, arrival, clocks[clock])
                if slack is None and port in allowed:
                    excused += 1
                elif slack is None:
                    untimed.setdefault(detail, []).append(port)
                else:
                    slacks.append((slack, port, detail))
            label = f"{corner} {check:5s} {interface:8s} {direction + 's':7s}"
            unused = f", {excused} {allowed_kind[direction]} without arcs" if excused else ""
            if untimed:
                reasons = "; ".join(f"{reason} on {listed(names, 3)}" for reason, names in untimed.items())
                verdict(False, f"{label} {sum(len(names) for names in untimed.values())} ports not timed, {reasons}")
            elif slacks:
                slack, port, detail = min(slacks)
                verdict(slack >= 0,
                        f"{label} worst of {len(slacks):3d} {port:16s} slack {slack:7.1f} ps: {detail}{unused}")
            elif excused:
                verdict(True, f"{label} none timed{unused}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--ss", required=True, help="Liberty model at SS")
    parser.add_argument("--ff", required=True, help="Liberty model at FF")
    parser.add_argument("--arrivals", action="append", default=[],
                        help="JSON with clock_arrival_CLOCK_func_CORNER_ns figures, such as the sign-off report.json")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--floorplan", default=str(ROOT / "flow/floorplan.tcl"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
    parser.add_argument("--signoff", default=str(ROOT / "signoff/dmas_slice.toml"),
                        help="sign-off configuration, for the ports allowed to be unread or constant")
    args = parser.parse_args()

    print(f"Hand-off views: {args.lef}, {args.ss}, {args.ff}")
    verdict = Verdicts()

    def attempt(what, function, *arguments):
        try:
            return function(*arguments)
        except ViewError as error:
            verdict(False, f"{what}: {error}")
        except Exception as error:
            verdict(False, f"{what}: {type(error).__name__} {error}")
        return None

    # Inputs
    settings = attempt(f"settings {args.settings}", read_settings, args.settings)
    outline = None
    groups = None
    if settings is not None:
        outline = attempt("settings", read_outline, settings)
        groups = attempt(f"floorplan {args.floorplan}", read_pin_groups, args.floorplan, settings)
    constraints = attempt(f"constraints {args.sdc}", read_sdc, args.sdc)
    arrivals = attempt("arrivals", read_arrivals, args.arrivals) or {}
    allowed = attempt(f"allowances {args.signoff}", read_allowed, args.signoff)
    lef = attempt(f"LEF {args.lef}", read_lef, args.lef)
    models = {}
    if lef is not None and constraints is not None:
        for corner, path in zip(CORNERS, (args.ss, args.ff)):
            model = attempt(f"{corner} model {path}", Model, path, lef["name"], constraints[1])
            if model is not None:
                models[corner] = model

    # Outline, pins and keep-out
    if lef is not None and outline is not None:
        die_width, die_height, keepout_fraction, row_height = outline
        attempt("outline", check_outline, verdict, lef, die_width, die_height)
        if groups is not None:
            attempt("pins", check_pins, verdict, lef, groups, die_width, die_height)
        side = math.ceil(die_height * keepout_fraction / row_height - 1e-6) * row_height
        attempt("keep-out", check_keepout, verdict, lef, die_width, die_height, side)

    # Ports alike in every view
    if lef is not None and len(models) == len(CORNERS):
        names = set(lef["pins"])
        differing = [f"{corner} model ({listed(set(model.pins) ^ names, 3)})"
                     for corner, model in models.items() if set(model.pins) != names]
        verdict(not differing, f"ports: {len(names)} in the LEF, "
                + (f"differing in the {'; '.join(differing)}" if differing else "the same in both models"))

    if constraints is None or allowed is None or len(models) != len(CORNERS):
        verdict(False, "port timing: not checked, the constraints, the allowances or a model were not read")
    else:
        clocks, load, delays = constraints

        # Insertion delay
        # Every port check adds the mean register arrival, because the models
        # count from the clock pin with the block's own tree inside, while the
        # budgets count from that arrival. The models hold only the earliest
        # and the latest register, so the figure comes from the caller.
        attempt("insertion", check_insertion, verdict, models, clocks, arrivals)

        # Port timing
        print(f"Output delays are read at the {load:g} fF load of the constraints, which the budgets assume, "
              f"plus each pin's own capacitance, rather than at the worst entry of their tables")
        for corner, model in models.items():
            for interface, patterns in INTERFACES:
                ports = [(name, pin["attributes"].get("direction")) for name, pin in model.pins.items()
                         if matches(name, patterns)]
                if not ports:
                    verdict(False, f"{corner} {interface}: no port in the model")
                    continue
                attempt(f"{corner} {interface}", check_interface, verdict, corner, model, interface, ports,
                        clocks, delays, arrivals, allowed)
            if model.worst_entry_tables:
                print(f"{corner}: {model.worst_entry_tables} tables on other axes taken at their worst entry")
        print("Not timed here: scan_*, test_mode (shift mode) and core_rst_n (asynchronous)")

    if verdict.failed:
        print(f"HANDOFF FAIL {verdict.failed} of {verdict.total} checks")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
