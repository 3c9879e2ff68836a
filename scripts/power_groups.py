#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SUM_TOLERANCE = 0.005
STILL_TOLERANCE = 0.05
MAX_LEAVES = 16
MAX_DEPTH = 4


class Failure(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def plain(name):
    return name.replace("\\", "")


# BOOLEAN EXPRESSIONS
def parse_expression(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"unreadable Liberty expression {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"unreadable Liberty expression {text!r}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternatives()
            if take() != ")":
                raise Failure(f"unbalanced Liberty expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"unreadable Liberty expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if position != len(tokens):
        raise Failure(f"unreadable Liberty expression {text!r}")
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(node) for node in tree[1:]))


def duty_of(tree, duties):
    # Independent signals, as the sign-off's timer assumes.
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in duties:
            raise Failure(f"no duty for pin {tree[1]}")
        return duties[tree[1]]
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - duty_of(tree[1], duties)
    left, right = duty_of(tree[1], duties), duty_of(tree[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


def evaluate_bits(tree, values, full):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate_bits(tree[1], values, full)
    left, right = evaluate_bits(tree[1], values, full), evaluate_bits(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# LIBERTY
class Group:
    def __init__(self, name, args):
        self.name, self.args, self.attributes, self.groups = name, args, {}, []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


def parse_groups(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"unbalanced braces in {where}")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 3
        elif following == "(":
            close = tokens.index(")", index + 2)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, args)
        else:
            raise Failure(f"unreadable Liberty near {token!r} in {where}")
    if len(stack) != 1:
        raise Failure(f"unbalanced braces in {where}")
    return root


def numbers(group, name):
    return [float(item) for item in ",".join(group.attributes.get(name, [])).split(",") if item.strip()]


def interpolate(index, position):
    if len(index) < 2 or position <= index[0]:
        return 0, 0.0
    for left in range(len(index) - 1):
        if position <= index[left + 1]:
            return left, (position - index[left]) / (index[left + 1] - index[left])
    return len(index) - 2, 1.0


def table_energy(group, slew, load=0.0):
    values = numbers(group, "values") or [0.0]
    first, second = numbers(group, "index_1"), numbers(group, "index_2")
    if len(values) == 1 or not first:
        return values[0]
    columns = len(second) if second and len(values) == len(first) * len(second) else 1
    row, row_share = interpolate(first, slew)
    column, column_share = interpolate(second, load) if columns > 1 else (0, 0.0)

    def at(i, j):
        return values[min(i, len(first) - 1) * columns + min(j, columns - 1)]
    low = at(row, column) + column_share * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_share * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_share * (high - low)


def middle_value(group):
    values = numbers(group, "values") or [0.0]
    rows = max(len(numbers(group, "index_1")), 1)
    columns = len(values) // rows
    return values[rows // 2 * columns + columns // 2]


class Cell:
    def __init__(self, group, units):
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", "0"))
        self.kind = "logic"
        if group.find("ff"):
            self.kind = "flop"
        elif group.find("latch"):
            self.kind = "latch"
        elif "clock_gating_integrated_cell" in group.attributes:
            self.kind = "gate"
        elif group.find("memory"):
            self.kind = "memory"
        leakages = [float(item.attributes.get("value", "0")) for item in group.find("leakage_power")
                    if item.attributes.get("related_pg_pin", "VDD") != "VSS"]
        self.leakage = units["leakage"] * (sum(leakages) / len(leakages) if leakages else
                                           float(group.attributes.get("cell_leakage_power", "0")))
        self.directions, self.functions, self.clock_pins, self.capacitance = {}, {}, set(), {}
        self.voltage = units["voltage"]
        self.input_powers = defaultdict(list)
        self.output_energy = []
        for pin in group.find("pin"):
            for name in pin.args:
                self.directions[name] = pin.attributes.get("direction", "")
                self.capacitance[name] = float(pin.attributes.get("capacitance", "0")) * units["farads"]
                if pin.attributes.get("clock") == "true":
                    self.clock_pins.add(name)
                if "function" in pin.attributes and self.directions[name] == "output":
                    self.functions[name] = parse_expression(pin.attributes["function"])
                for power in pin.find("internal_power"):
                    tables = power.find("rise_power") + power.find("fall_power")
                    if "related_pin" in power.attributes:
                        self.output_energy += [middle_value(table) for table in tables]
                        continue
                    when = power.attributes.get("when")
                    self.input_powers[name].append((parse_expression(when) if when else None,
                                                    power.find("rise_power"), power.find("fall_power")))
        self.energy_scale = units["energy"]

    def pin_energy(self, pin, slew, duties):
        # Energy a transition on an input pin, in joules: each power group's mean of rise and fall,
        # weighted by the duty of its condition, summed over the groups as the sign-off's timer does.
        total = 0.0
        for when, rise, fall in self.input_powers.get(pin, []):
            energies = [table_energy(table, slew) for table in rise + fall]
            if not energies:
                continue
            duty = duty_of(when, duties) if when else 1.0
            total += sum(energies) / len(energies) * duty
        return total * self.energy_scale


def library_units(text):
    def unit(name, default):
        found = re.search(name + r'\s*:\s*"?\s*([\d.]+)\s*([a-zA-Z]+)"?', text)
        if not found:
            return default
        scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
        prefix = found.group(2)[:-1]
        if prefix not in scale:
            raise Failure(f"unknown unit {found.group(0)}")
        return float(found.group(1)) * scale[prefix]
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if capacitance and capacitance.group(2).lower() not in ("ff", "pf"):
        raise Failure(f"unknown unit {capacitance.group(0)}")
    farads = 1e-12
    if capacitance:
        farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volts = unit("voltage_unit", 1.0)
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return {"leakage": unit("leakage_power_unit", 1e-9), "energy": farads * volts * volts, "farads": farads,
            "voltage": float(nominal.group(1)) * volts if nominal else volts}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        header, block, depth, name = [], None, 0, None
        with open_text(path) as handle:
            for line in handle:
                if block is None:
                    found = CELL_LINE.match(line) if "cell" in line else None
                    if found:
                        name, block, depth = found.group(1), [], 0
                    else:
                        if len(header) < 400:
                            header.append(line)
                        continue
                depth += line.count("{") - line.count("}")
                if name in wanted:
                    block.append(line)
                if depth <= 0 and ("}" in line):
                    if name in wanted and name not in cells:
                        units = library_units("".join(header))
                        cells[name] = Cell(parse_groups("".join(block), path).groups[0], units)
                    block = None
        if block is not None:
            raise Failure(f"{path}: cell {name} is not closed")
    return cells


# DEF
class Design:
    def __init__(self):
        self.cells, self.nets, self.clock_nets, self.ports = {}, {}, set(), {}
        self.pin_net = {}


def read_def(path):
    design = Design()
    section, net, port, pins = None, None, None, False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                design.cells[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    design.ports[port] = "INPUT"
                if "DIRECTION" in words:
                    design.ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                # A net's pins come before its first '+', and its wires after it.
                if words[0] == "-":
                    net, pins = plain(words[1]), True
                    design.nets[net] = []
                if net is None:
                    continue
                if re.search(r"\+\s*USE\s+CLOCK", line):
                    design.clock_nets.add(net)
                if not pins:
                    continue
                text = line.split("+")[0]
                pins = "+" not in line and not line.rstrip().endswith(";")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    design.nets[net].append((plain(instance), pin))
                    design.pin_net[(plain(instance), pin)] = net
    if not design.cells or not design.nets:
        raise Failure(f"{path}: no components or no nets")
    return design


# SIGN-OFF OUTPUTS
def read_table(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"{path}: header is {header}, not {TABLE_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(item) for item in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise Failure(f"{path}:{number}: total is not internal + switching + leakage")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found:
                try:
                    activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line!r}")
            elif line.startswith("foreach"):
                break
            elif line.strip():
                raise Failure(f"{path}:{number}: unparsed line {line!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_signoff_total(path):
    with open_text(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise Failure(f"{path}: no power_mw figure")
    return float(figure)


def read_macro_estimates(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    return settings.get("power", {}).get("macro_mw", {})


# CLASSES
def drivers(design, cells):
    driver = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if design.ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            cell = cells.get(design.cells.get(instance))
            if cell and cell.directions.get(pin) == "output":
                driver[net] = (instance, pin)
    return driver


def is_buffer(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def classify(design, cells, driver):
    classes = {}
    on_clock = {driver[net][0] for net in design.clock_nets if net in driver}
    port_nets = {net for net, pins in design.nets.items() if any(instance == "PIN" for instance, _ in pins)}
    instance_nets = defaultdict(list)
    for (instance, pin), net in design.pin_net.items():
        instance_nets[instance].append(net)
    for instance, master in design.cells.items():
        cell = cells.get(master)
        if cell is None:
            classes[instance] = "physical" if PHYSICAL_CELL.match(master) else "unknown"
        elif cell.kind == "memory":
            classes[instance] = "memory"
        elif cell.kind in ("flop", "latch"):
            classes[instance] = "register"
        elif cell.kind == "gate":
            classes[instance] = "clock gate"
        elif instance in on_clock:
            classes[instance] = "tree" if is_buffer(master) else "mux"
        elif PHYSICAL_CELL.match(master):
            classes[instance] = "physical"
        elif HOLD_BUFFER.match(instance):
            classes[instance] = "hold buffer"
        elif re.match(r"^(BUF|HB)", master) and any(net in port_nets for net in instance_nets[instance]):
            classes[instance] = "port buffer"
        elif re.match(r"^(INV|CKINV)", master):
            classes[instance] = "inverter"
        else:
            classes[instance] = "other logic"
    return classes


def clock_source(design, driver, classes, instance, pin):
    # Walks up through tree buffers to the nearest clock gate, or to a mux or port (ungated).
    net = design.pin_net.get((instance, pin))
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return ("none", None)
        if source[0] == "PIN":
            return ("port", source[1])
        kind = classes.get(source[0])
        if kind == "clock gate":
            return ("gate", source[0])
        if kind != "tree":
            return ("mux", source[0])
        net = design.pin_net.get((source[0], "A"))
    return ("none", None)


def clock_root(design, driver, instance, pin):
    net = design.pin_net.get((instance, pin))
    for _ in range(256):
        source = driver.get(net)
        if source is None:
            return "?"
        if source[0] == "PIN":
            return source[1]
        inputs = [(name, design.pin_net.get((source[0], name))) for name in ("CLK", "A", "B")]
        inputs = [item for item in inputs if item[1] in design.clock_nets]
        if not inputs:
            return "?"
        net = inputs[0][1]
    return "?"


# HOLD FEEDBACK
def leaf_patterns(count):
    total = 1 << count
    full = (1 << total) - 1
    patterns = []
    for index in range(count):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        patterns.append(block * (full // ((1 << period) - 1)))
    return patterns, full


def expansion(design, cells, driver, classes, net, own_output):
    source = driver.get(net)
    if net == own_output or source is None or source[0] == "PIN":
        return None
    if classes.get(source[0]) not in ("inverter", "other logic", "hold buffer", "port buffer"):
        return None
    master = design.cells[source[0]]
    function = cells[master].functions.get(source[1])
    if function is None:
        return None
    inputs = {pin: design.pin_net.get((source[0], pin), f"{source[0]}/{pin}")
              for pin in sorted(expression_pins(function))}
    return source[0], function, inputs, 0 if is_buffer(master) else 1


def paths_to_output(design, cells, driver, classes, start, own_output):
    # Nets between D and the register's own output, within MAX_DEPTH logic levels.
    on_path, seen = set(), {}

    def reaches(net, budget):
        if net == own_output:
            return True
        if (net, budget) in seen:
            return seen[(net, budget)]
        step = expansion(design, cells, driver, classes, net, own_output)
        found = False
        if step is not None and budget - step[3] >= 0:
            for input_net in step[2].values():
                found = reaches(input_net, budget - step[3]) or found
        if found:
            on_path.add(net)
        seen[(net, budget)] = found
        return found

    reaches(start, MAX_DEPTH)
    return on_path


def build_cone(design, cells, driver, classes, start, own_output, expanded):
    nodes, leaves = {}, []

    def visit(net):
        if net in nodes or net in leaves:
            return
        step = expansion(design, cells, driver, classes, net, own_output) if net in expanded else None
        if step is None:
            leaves.append(net)
            return
        nodes[net] = step[:3]
        for input_net in step[2].values():
            visit(input_net)

    visit(start)
    return nodes, leaves


def find_enables(design, cells, driver, classes, instance):
    master = design.cells[instance]
    cell = cells[master]
    if "D" not in cell.directions:
        return None
    if "QN" in cell.directions:
        output, inverted = design.pin_net.get((instance, "QN")), True
    else:
        output, inverted = design.pin_net.get((instance, "Q")), False
    data = design.pin_net.get((instance, "D"))
    if output is None or data is None:
        return None
    expanded = paths_to_output(design, cells, driver, classes, data, output)
    if not expanded:
        return None

    # The paths to the output first, then one more level of the side inputs at a time. Every term found
    # on the way is kept, so that registers of one enable can meet on the same net.
    found = set()
    for _ in range(3):
        nodes, leaves = build_cone(design, cells, driver, classes, data, output, expanded)
        if len(leaves) > MAX_LEAVES:
            break
        patterns, full = leaf_patterns(len(leaves))
        values = dict(zip(leaves, patterns))

        def value(net):
            if net not in values:
                _, function, inputs = nodes[net]
                values[net] = evaluate_bits(function, {pin: value(item) for pin, item in inputs.items()}, full)
            return values[net]

        held = full & ~values[output] if inverted else values[output]
        differs = value(data) ^ held
        others = [leaf for leaf in leaves if leaf != output]
        terms = [((leaf, level),) for leaf in others for level in (0, 1)]
        singles = [term for term in terms if holds(term, values, differs, full)]
        found |= {canonical_term(design, driver, term) for term in singles}
        if not singles:
            pairs = [((first, one), (second, two)) for index, first in enumerate(others)
                     for second in others[index + 1:] for one in (0, 1) for two in (0, 1)]
            found |= {canonical_term(design, driver, term) for term in pairs if holds(term, values, differs, full)}
        if found:
            last = nodes
        grown = {leaf for leaf in leaves if expansion(design, cells, driver, classes, leaf, output)}
        if not grown:
            break
        expanded |= grown
    if found:
        return sorted(found), last, feedback_cells(design, last, data, output, instance)
    return "wide" if len(leaves) > MAX_LEAVES else None


def canonical_term(design, driver, term):
    # Through buffers and inverters to the net that they copy, so that copies of one enable meet.
    result = set()
    for net, level in term:
        for _ in range(32):
            source = driver.get(net)
            if source is None or source[0] == "PIN" or not is_buffer(design.cells[source[0]]):
                break
            if design.cells[source[0]].startswith(("INV", "CKINV")):
                level = 1 - level
            net = design.pin_net.get((source[0], "A"), net)
        result.add((net, level))
    return tuple(sorted(result))


def holds(term, values, differs, full):
    # The register keeps its value wherever the term is true, and loads something else somewhere.
    mask = full
    for leaf, level in term:
        mask &= values[leaf] if level else full & ~values[leaf]
    return differs & mask == 0 and differs & ~mask & full != 0


def feedback_cells(design, nodes, data, output, register):
    # Cells that read the register's own output and serve this register alone, other than the D driver.
    inside = {source for source, _, _ in nodes.values()} | {register}
    chosen = set()
    for net, (source, _, inputs) in nodes.items():
        if net == data or output not in inputs.values():
            continue
        if all(instance in inside for instance, _ in design.nets.get(net, [])):
            chosen.add(source)
    return chosen


# REPORT
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="TT Liberty files")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--activity", help="default: activity/activity.tcl beside the table's folder")
    parser.add_argument("--report", help="default: report.json beside the table's folder")
    parser.add_argument("--clock-slew-ps", type=float, default=25.0)
    parser.add_argument("--savings", action="store_true", help="also print the figures for savings estimates")
    args = parser.parse_args()
    run_dir = Path(args.table).resolve().parent.parent
    try:
        return report(args, Path(args.activity or run_dir / "activity" / "activity.tcl"),
                      Path(args.report or run_dir / "report.json"))
    except Failure as failure:
        print(f"FAIL  power_groups: {failure}")
        return 1


def report(args, activity_path, report_path):
    for path in [args.table, args.def_file, args.limits, activity_path, report_path, *args.lib]:
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
    table = read_table(args.table)
    design = read_def(args.def_file)
    activity = read_activity(activity_path)
    signoff_total = read_signoff_total(report_path) * 1e-3
    macro_estimates = read_macro_estimates(args.limits)

    # Table against layout
    missing = sorted(set(table) - set(design.cells))
    extra = sorted(set(design.cells) - set(table))
    if missing or extra:
        raise Failure(f"{len(missing)} table instances not in the DEF (first {missing[:3]}), "
                      f"{len(extra)} DEF instances not in the table (first {extra[:3]})")
    wrong = [name for name, row in table.items() if row[0] != design.cells[name]]
    if wrong:
        raise Failure(f"{len(wrong)} instances have another cell in the table than in the DEF (first {wrong[:3]})")
    if not design.clock_nets:
        raise Failure(f"{args.def_file}: no net has USE CLOCK")

    masters = set(design.cells.values())
    twins = {re.sub(r"_SL$", "_L", name) for name in masters} | {re.sub(r"_L$", "_SL", name) for name in masters}
    cells = read_liberty(args.lib, masters | twins)
    driver = drivers(design, cells)
    classes = classify(design, cells, driver)
    unknown = sorted({design.cells[name] for name, kind in classes.items() if kind == "unknown"})
    if unknown:
        raise Failure(f"no Liberty for {', '.join(unknown[:5])}")
    powered = [name for name, kind in classes.items() if kind == "physical" and table[name][4] > 0]
    if powered:
        raise Failure(f"{len(powered)} fill, decap or tap cells have power in the table (first {powered[0]})")

    # Register clock pins
    slew = args.clock_slew_ps
    clock_share, missing_activity = {}, []
    registers = [name for name, kind in classes.items() if kind == "register"]
    for name in registers:
        cell = cells[design.cells[name]]
        duties, densities = {}, {}
        for pin in cell.directions:
            figure = activity.get(f"{name}.{pin}")
            if figure is None and design.pin_net.get((name, pin)) is None:
                figure = (0.0, 0.0)
            if figure is None:
                if cell.directions[pin] != "internal":
                    missing_activity.append(f"{name}.{pin}")
                continue
            densities[pin], duties[pin] = figure
        pins = [pin for pin in cell.clock_pins if pin in densities]
        if not pins or any(f"{name}.{pin}" in missing_activity for pin in cell.clock_pins):
            missing_activity.append(f"{name} (clock pin)")
            continue
        for pin in cell.directions:
            duties.setdefault(pin, 0.5)
        clock_share[name] = sum(cell.pin_energy(pin, slew, duties) * densities[pin] for pin in pins)
    if missing_activity:
        raise Failure(f"{len(missing_activity)} register pins have no activity (first {missing_activity[:3]})")

    # Calibration on registers whose data and output stand still
    still = [name for name in registers
             if all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0
                    for pin in cells[design.cells[name]].directions if pin not in cells[design.cells[name]].clock_pins)]
    still_table = sum(table[name][1] for name in still)
    still_estimate = sum(clock_share[name] for name in still)

    # Groups
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    counts = Counter()
    for name, kind in classes.items():
        _, internal, switching, leak, _ = table[name]
        dynamic[kind] += internal + switching
        leakage[kind] += leak
        counts[kind] += 1
    register_clock = sum(clock_share.values())
    macro_counts = Counter(design.cells[name] for name, kind in classes.items() if kind == "memory")
    absent = sorted(set(macro_counts) - set(macro_estimates))
    if absent:
        print(f"note: {args.limits} gives no macro_mw for {', '.join(absent)}, so none is added for them")
    macro_added = sum(float(macro_estimates.get(master, 0.0)) * count for master, count in macro_counts.items()) * 1e-3
    vt_leakage = defaultdict(float)
    for name, kind in classes.items():
        if kind not in ("memory", "physical"):
            vt_leakage["SLVT" if design.cells[name].endswith("_SL") else "LVT"] += table[name][3]

    clock_kinds = ("tree", "clock gate", "mux")
    logic_kinds = ("inverter", "hold buffer", "port buffer", "other logic", "physical")
    clock_total = sum(dynamic[kind] for kind in clock_kinds) + register_clock
    register_total = dynamic["register"] - register_clock
    logic_total = sum(dynamic[kind] for kind in logic_kinds)
    memory_total = dynamic["memory"] + macro_added
    leakage_total = sum(leakage.values())
    groups_total = clock_total + register_total + logic_total + memory_total + leakage_total
    table_total = sum(row[4] for row in table.values())
    difference = (groups_total - signoff_total) / signoff_total

    if register_total < 0:
        raise Failure(f"the register clock pins take {register_clock * 1e3:.3f} mW, more than the registers' "
                      f"{dynamic['register'] * 1e3:.3f} mW")
    over = [name for name in registers if clock_share[name] > 1.1 * table[name][1]]
    flops = sum(1 for name in registers if cells[design.cells[name]].kind == "flop")
    latches = len(registers) - flops
    rows = [
        ("clock network", sum(counts[kind] for kind in clock_kinds), clock_total, ""),
        ("  tree buffers and inverters", counts["tree"], dynamic["tree"], ""),
        ("  clock gates", None, None, ""),
        ("  OCC and clock-mux cells", None, None, ""),
        ("  register clock pins", len(registers), register_clock, ""),
        ("registers, less clock pins", len(registers), register_total, f"{flops} flops, {latches} latches"),
        ("logic", sum(counts[kind] for kind in logic_kinds), logic_total, ""),
        ("  inverters", counts["inverter"], dynamic["inverter"], ""),
        ("  hold buffers", counts["hold buffer"], dynamic["hold buffer"], "instances named hold*"),
        ("  port buffers", counts["port buffer"], dynamic["port buffer"], "buffers on a port's net"),
        ("  other logic", counts["other logic"], dynamic["other logic"], ""),
        ("  fill, decap and tap", counts["physical"], dynamic["physical"], ""),
        ("memories", counts["memory"], memory_total, ""),
        ("  macros in the table", counts["memory"], dynamic["memory"], ""),
        ("  macro_mw added by the sign-off", counts["memory"], macro_added, ""),
        ("leakage, every cell", len(classes), leakage_total, ""),
        ("  clock network", sum(counts[kind] for kind in clock_kinds), sum(leakage[kind] for kind in clock_kinds), ""),
        ("  registers", len(registers), leakage["register"], ""),
        ("  logic", sum(counts[kind] for kind in logic_kinds), sum(leakage[kind] for kind in logic_kinds), ""),
        ("  memories", counts["memory"], leakage["memory"], ""),
        ("  LVT standard cells", None, vt_leakage["LVT"], ""),
        ("  SLVT standard cells", None, vt_leakage["SLVT"], ""),
    ]

    # Gates split into functional gates and the OCC's own
    gated = defaultdict(list)
    ungated = []
    for name in registers:
        kind, source = clock_source(design, driver, classes, name, next(iter(cells[design.cells[name]].clock_pins)))
        if kind == "gate":
            gated[source].append(name)
        else:
            ungated.append(name)
    gates = sorted(name for name, kind in classes.items() if kind == "clock gate")
    memory_gates = {}
    for name in gates:
        output = design.pin_net.get((name, "GCLK"))
        loads = [instance for instance, _ in design.nets.get(output, []) if classes.get(instance) == "memory"]
        if name not in gated and loads:
            memory_gates[name] = loads[0]
    occ_gates = [name for name in gates if name not in gated and name not in memory_gates]
    gate_power = sum(table[name][1] + table[name][2] for name in gates if name in gated)
    mux_power = dynamic["mux"] + sum(table[name][1] + table[name][2] for name in occ_gates)
    rows[2] = ("  clock gates", len(gated), gate_power, "gates with registers behind them")
    rows[3] = ("  OCC and clock-mux cells", counts["mux"] + len(occ_gates), mux_power, "")
    if memory_gates:
        memory_gate_power = sum(table[name][1] + table[name][2] for name in memory_gates)
        rows.insert(3, ("  memory clock gates", len(memory_gates), memory_gate_power, "gates in front of a memory pin"))

    print("POWER BY GROUP")
    print(f"Table {args.table}, layout {args.def_file}.")
    print()
    print("The dynamic groups hold internal and switching power only, and the leakage of every cell is its own")
    print("group. A register's clock-pin share is its cell's Liberty internal energy on the clock pin at TT, each")
    print("power group weighted by the duty of its condition from the sign-off's activity and summed over VDD and")
    print(f"VSS as the sign-off's timer does, at a clock slew of {slew:g} ps (the slew is not in the DEF), times the")
    print("transition density of that clock pin in the same activity. A register behind a clock gate is so counted")
    print("at its gated rate. The share moves from the registers to the clock network. Memories hold the macros'")
    print("table power and the macro_mw figures that the sign-off adds to its total.")
    if still:
        print(f"Check of the method: {len(still)} registers whose other pins stand still have {still_table * 1e3:.3f} mW")
        print(f"of internal power in the table, and {still_estimate * 1e3:.3f} mW by this method.")
    else:
        print("No register stands still, so the method is not checked against the table here.")
    if over:
        print(f"note: {len(over)} registers have a clock-pin share over 1.1 times their internal power "
              f"in the table (first {over[0]})")
    print()
    print(f"{'group':36} {'cells':>8} {'mW':>9} {'share':>7}")
    for label, count, power, note in rows:
        count_text = f"{count:8d}" if count is not None else " " * 8
        print(f"{label:36} {count_text} {milliwatts(power)} {power / groups_total * 100:6.2f}%  {note}".rstrip())
    print(f"{'total of the groups':36} {'':8} {milliwatts(groups_total)}")
    print(f"{'sign-off total (report.json)':36} {'':8} {milliwatts(signoff_total)}")
    print(f"{'table total':36} {'':8} {milliwatts(table_total)}")
    print(f"difference of the groups from the sign-off total: {difference * 100:+.3f}%")
    print()

    # MEMORIES BY UNIT
    # Dynamic power of each unit's macros from the table, the macro_mw that the sign-off adds, and the
    # gates in front of their clock pins.
    print("MEMORIES BY UNIT")
    print(f"{'unit':16} {'macros':>6} {'table mW':>9} {'added mW':>9} {'leakage mW':>10} {'gates':>5} {'gates mW':>9}")
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0])
    for name, kind in classes.items():
        if kind != "memory":
            continue
        figures = units[name.split(".")[0]]
        figures[0] += 1
        figures[1] += table[name][1] + table[name][2]
        figures[2] += float(macro_estimates.get(design.cells[name], 0.0)) * 1e-3
        figures[3] += table[name][3]
    for gate, memory in memory_gates.items():
        figures = units[memory.split(".")[0]]
        figures[4] += 1
        figures[5] += table[gate][1] + table[gate][2]
    for unit, figures in sorted(units.items()):
        print(f"{unit:16} {figures[0]:6d} {milliwatts(figures[1])} {milliwatts(figures[2])} {figures[3] * 1e3:10.3f} "
              f"{figures[4]:5d} {milliwatts(figures[5])}")
    print()

    # FLOPS BY GATING
    print("FLOPS BY GATING")
    behind = [name for items in gated.values() for name in items]
    print(f"{len(registers)} registers: {len(behind)} behind {len(gated)} clock gates, with "
          f"{sum(clock_share[name] for name in behind) * 1e3:.3f} mW on their clock pins, and {len(ungated)} on an "
          f"ungated clock, with {sum(clock_share[name] for name in ungated) * 1e3:.3f} mW. {len(occ_gates)} gates have "
          f"no register behind them ({', '.join(occ_gates) or 'none'})"
          + (f", beside {len(memory_gates)} memory clock gates." if memory_gates else "."))
    print()
    print(f"{'clock gate':52} {'enable net':14} {'duty':>6} {'MHz':>7} {'regs':>5}")
    for gate in sorted(gated, key=lambda item: (-len(gated[item]), item)):
        enable = design.pin_net.get((gate, "ENA"), "?")
        duty = activity.get(f"{gate}.ENA", (None, None))[1]
        rate = activity.get(f"{gate}.GCLK", (None, None))[0]
        duty_text = f"{duty:6.3f}" if duty is not None else "     ?"
        rate_text = f"{rate / 2e6:7.1f}" if rate is not None else "      ?"
        print(f"{gate:52} {enable:14} {duty_text} {rate_text} {len(gated[gate]):5d}")
    print()

    candidates, feedback, wide = {}, {}, 0
    for name in ungated:
        if cells[design.cells[name]].kind != "flop":
            continue
        found = find_enables(design, cells, driver, classes, name)
        if found == "wide":
            wide += 1
        elif found:
            candidates[name], _, feedback[name] = found
    popularity = Counter(option for options in candidates.values() for option in options)
    groups = defaultdict(list)
    for name, options in candidates.items():
        best = max(options, key=lambda option: (len(option) == 1, popularity[option], str(option)))
        domain = clock_root(design, driver, name, next(iter(cells[design.cells[name]].clock_pins)))
        groups[(best, domain)].append(name)
    ungated_flops = sum(1 for name in ungated if cells[design.cells[name]].kind == "flop")
    print(f"Of {ungated_flops} flops on an ungated clock, {len(candidates)} hold their value through their own output")
    print(f"(D is their output, directly or inverted, while the enable below is off), in {len(groups)} enable groups.")
    print("An enable is named by the nets that hold the register when they take the values given. Its duty is the")
    print("share of the workload in which it lets the register load.")
    for size in (4, 8):
        chosen = [items for items in groups.values() if len(items) >= size]
        print(f"  {len(chosen)} groups of {size} bits or more hold {sum(len(items) for items in chosen)} flops")
    print(f"  {wide} flops were left undecided, because the cone between their D input and their output "
          f"has over {MAX_LEAVES} inputs")
    print()
    print(f"{'enable (hold while)':44} {'domain':9} {'duty':>6} {'bits':>5}  first register")
    for (option, domain), items in sorted(groups.items(), key=lambda item: (-len(item[1]), str(item[0]))):
        text = " & ".join(f"{net}={level}" for net, level in option)
        duty = net_duty(design, activity, option)
        duty_text = f"{duty:6.3f}" if duty is not None else "     ?"
        print(f"{text:44} {domain:9} {duty_text} {len(items):5d}  {sorted(items)[0]}")

    if args.savings:
        print_savings(design, cells, table, classes, activity, driver, clock_share, groups, feedback,
                      registers, gated, still)
    if still and abs(still_estimate - still_table) > STILL_TOLERANCE * still_table:
        raise Failure(f"the clock-pin method gives {still_estimate * 1e3:.4g} mW for the registers that stand still, "
                      f"and the table {still_table * 1e3:.4g} mW")
    if abs(difference) > SUM_TOLERANCE:
        raise Failure(f"the groups add up to {groups_total * 1e3:.4g} mW, {difference * 100:+.2f}% from the "
                      f"sign-off's {signoff_total * 1e3:.4g} mW")
    print()
    print(f"PASS  power_groups: {len(table)} instances, groups within {SUM_TOLERANCE * 100:g}% of the sign-off total, "
          f"clock pins of still registers within {STILL_TOLERANCE * 100:g}% of the table")
    return 0


def net_duty(design, activity, option):
    # Probability that the hold condition is off, so the register loads.
    hold = 1.0
    for net, level in option:
        duty = None
        for instance, pin in design.nets.get(net, []):
            key = pin if instance == "PIN" else f"{instance}.{pin}"
            if key in activity:
                duty = activity[key][1]
                break
        if duty is None:
            return None
        hold *= duty if level else 1.0 - duty
    return 1.0 - hold


def print_savings(design, cells, table, classes, activity, driver, clock_share, groups, feedback,
                  registers, gates, still):
    def power(names):
        return sum(table[name][4] for name in names)

    def area(names):
        return sum(cells[design.cells[name]].area for name in names)

    def input_switching(names):
        total = 0.0
        for name in names:
            cell = cells[design.cells[name]]
            for pin, direction in cell.directions.items():
                if direction == "input" and design.pin_net.get((name, pin)) is not None:
                    if f"{name}.{pin}" not in activity:
                        raise Failure(f"no activity for {name}.{pin}")
                    total += 0.5 * cell.capacitance[pin] * cell.voltage ** 2 * activity[f"{name}.{pin}"][0]
        return total

    def split(names):
        return "/".join(f"{sum(table[name][column] for name in names) * 1e3:.3f}" for column in (1, 2, 3))

    print()
    print("FIGURES FOR SAVINGS")

    # Inverters on a register's own output
    # Storing the other polarity removes the inverters of an output whose loads, scan inputs aside, are all
    # inverters. Their output nets stay, driven by the register, so their switching power stays too.
    register_set = set(registers)
    removable, mixed = [], []
    for name in registers:
        net = design.pin_net.get((name, "QN"))
        if net is None:
            continue
        loads = [(instance, pin) for instance, pin in design.nets[net]
                 if instance != name and not (instance in register_set and pin == "SI")]
        inverters = [instance for instance, _ in loads if classes.get(instance) == "inverter"]
        if inverters and len(inverters) == len(loads):
            removable += inverters
        elif inverters:
            mixed += inverters
    for label, names in (("whose other loads are scan inputs only", removable), ("beside other logic loads", mixed)):
        print(f"inverters on a register's QN {label}: {len(names)}, {area(names):.1f} um2, {power(names) * 1e3:.3f} mW "
              f"(internal/switching/leakage {split(names)}), and their input pins take "
              f"{input_switching(names) * 1e3:.3f} mW of switching on the registers' outputs")
    synthesized = [name for name, kind in classes.items() if kind == "inverter" and re.match(r"^_\d+_$", name)]
    print(f"inverters named by synthesis: {len(synthesized)}, {area(synthesized):.1f} um2, "
          f"{power(synthesized) * 1e3:.3f} mW; inverters off the clock in all: "
          f"{sum(1 for kind in classes.values() if kind == 'inverter')}")

    # Hold buffers
    holds = [name for name, kind in classes.items() if kind == "hold buffer"]
    print(f"hold buffers: {len(holds)}, {area(holds):.1f} um2, {power(holds) * 1e3:.3f} mW "
          f"(internal/switching/leakage {split(holds)}); their input pins take {input_switching(holds) * 1e3:.3f} mW "
          f"of switching on the nets that feed them")

    # SLVT against LVT
    swap = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        master = design.cells[name]
        if not master.endswith("_SL") or kind in ("physical", "memory"):
            continue
        twin = cells.get(master[:-3] + "_L")
        cell = cells[master]
        if twin is None:
            continue
        leak_ratio = twin.leakage / cell.leakage if cell.leakage else 1.0
        own = sum(cell.output_energy) / len(cell.output_energy) if cell.output_energy else 0.0
        other = sum(twin.output_energy) / len(twin.output_energy) if twin.output_energy else 0.0
        energy_ratio = other / own if own else 1.0
        group = "clock" if kind in ("tree", "clock gate", "mux") else kind
        figures = swap[group]
        figures[0] += 1
        figures[1] += cell.area
        figures[2] += table[name][3]
        figures[3] += table[name][3] * (1 - leak_ratio)
        figures[4] += table[name][1]
        figures[5] += table[name][1] * (1 - energy_ratio)
    print("SLVT cells by class: count, um2, leakage mW, leakage saved as LVT, internal mW, internal saved as LVT")
    for group, figures in sorted(swap.items(), key=lambda item: -item[1][3]):
        print(f"  {group:14} {figures[0]:6d} {figures[1]:9.1f} {figures[2] * 1e3:8.3f} {figures[3] * 1e3:8.3f} "
              f"{figures[4] * 1e3:8.3f} {figures[5] * 1e3:8.3f}")

    # Clock gating of the hold groups
    # A new gate is costed as the mean internal and leakage power of the functional gates in the table,
    # scaled to its clock's rate. The switching of its gated net is left out, because that net takes the
    # place of the leaf wire, which then toggles at the gated rate too.
    gate_area = area(sorted(gates)[:1])
    rated = [name for name in sorted(gates) if activity.get(f"{name}.CLK", (0.0,))[0] > 0]
    if not rated:
        raise Failure("no clock gate with clock activity to cost new gates from")
    per_hertz = sum((table[name][1] + table[name][3]) / activity[f"{name}.CLK"][0] for name in rated) / len(rated)
    leaf_nets = {design.pin_net.get((name, "CLK")) for name in registers}
    leaf_nets = {net for net in leaf_nets if net in driver and classes[driver[net][0]] == "tree"}
    leaf_switching = sum(table[driver[net][0]][2] for net in leaf_nets)
    leaf_sinks = sum(1 for net in leaf_nets for instance, _ in design.nets[net] if classes.get(instance) == "register")
    print("hold groups as clock gates (one gate a group), at the workload's enable duty:")
    for size in (4, 8):
        chosen = {key: items for key, items in groups.items() if len(items) >= size}
        flops = [name for items in chosen.values() for name in items]
        pin_saving = leaf_saving = gate_cost = 0.0
        unknown = 0
        for (option, domain), items in chosen.items():
            duty = net_duty(design, activity, option)
            if duty is None:
                unknown += len(items)
                duty = 1.0
            pin_saving += sum(clock_share[name] for name in items) * (1 - duty)
            leaf_saving += len(items) * leaf_switching / max(leaf_sinks, 1) * (1 - duty)
            gate_cost += per_hertz * activity.get(f"{items[0]}.CLK", (0.0,))[0]
        removed = {cell for name in flops for cell in feedback[name]}
        muxes = set()
        for name in flops:
            data = design.pin_net.get((name, "D"))
            source = driver.get(data)
            if source and source[0] != "PIN" and len(design.nets[data]) == 2 and classes[source[0]] == "other logic":
                muxes.add(source[0])
        print(f"  {size} bits or more: {len(chosen)} gates, {len(chosen) * gate_area:.1f} um2, for {len(flops)} flops")
        print(f"    clock pins {pin_saving * 1e3:.3f} mW and leaf wires {leaf_saving * 1e3:.3f} mW saved, "
              f"{len(removed)} feedback cells ({area(removed):.1f} um2) {power(removed) * 1e3:.3f} mW saved, "
              f"the gates cost {gate_cost * 1e3:.3f} mW"
              + (f"; {unknown} flops have no enable activity and count as always enabled" if unknown else ""))
        print(f"    cells driving only these flops' D inputs, which hold the rest of each mux: {len(muxes)}, "
              f"{area(muxes):.1f} um2, {power(muxes) * 1e3:.3f} mW")

    # Registers that never change in the workload
    behind = {name for items in gates.values() for name in items}
    free = [name for name in still if name not in behind]
    print(f"registers that never change in the workload: {len(still)}, clock pins "
          f"{sum(clock_share[name] for name in still) * 1e3:.3f} mW; on an ungated clock {len(free)}, "
          f"{sum(clock_share[name] for name in free) * 1e3:.3f} mW, by unit:")
    units = defaultdict(list)
    for name in free:
        units[name.split(".")[0]].append(name)
    for unit, items in sorted(units.items(), key=lambda item: -len(item[1]))[:10]:
        print(f"  {unit:24} {len(items):6d} {sum(clock_share[name] for name in items) * 1e3:8.3f} mW")

    tree = [name for name, kind in classes.items() if kind == "tree"]
    print(f"clock tree buffers: {len(tree)}, {area(tree):.1f} um2, {power(tree) * 1e3:.3f} mW "
          f"(switching {sum(table[name][2] for name in tree) * 1e3:.3f} mW)")


if __name__ == "__main__":
    sys.exit(main())
