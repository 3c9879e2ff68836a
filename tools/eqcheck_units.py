#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eqcheck_job  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT_PINS_OF_WORD_CELLS = {"Y", "Q"}


# LIBERTY
def read_liberty(paths):
    """Returns each cell's pin directions and kind: comb, flop, latch, gate (ICG) or box."""
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);", text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                group, name = stack[-1]
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "kind": "comb", "functions": 0})
                elif cell is not None and len(stack) == 3 and group in ("ff", "latch"):
                    cell["kind"] = "flop" if group == "ff" else "latch"
            elif match.group(0) == "}":
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
            elif cell is not None:
                attribute, value = match.group(3), match.group(4).strip().strip('"')
                if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif len(stack) == 3 and stack[-1][0] in ("pin", "bus") and attribute == "direction":
                    cell["pins"][stack[-1][1]] = value
                elif len(stack) == 3 and attribute == "function":
                    cell["functions"] += 1
        for cell in cells.values():
            if cell["kind"] == "comb" and cell["functions"] == 0 and "output" in cell["pins"].values():
                cell["kind"] = "box"
    return cells


# NETLIST
class Netlist:
    """One flat module: declarations, assigns and instances, each kept as its text."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S)
        self.top = header.group(1)
        self.ports = [name.strip() for name in header.group(2).split(",") if name.strip()]
        body = text[header.end():text.rindex("endmodule")]
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire", "reg"):
                match = re.match(r"(\w+)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", statement, re.S)
                bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for name in match.group(4).split(","):
                    name = name.strip().lstrip("\\")
                    self.ranges[name] = bounds
                    if match.group(1) in ("input", "output"):
                        self.directions[name] = match.group(1)
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append({"text": statement, "left": left.strip(), "right": right.strip()})
            else:
                match = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*\))?\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    sys.exit(f"cannot read the statement: {statement[:120]}")
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(4)):
                    pins[pin] = expression.strip()
                self.instances.append({"type": match.group(1).lstrip("\\"), "name": match.group(3).lstrip("\\"),
                                       "text": statement, "pins": pins})

    def bits(self, expression):
        """Returns the bits of an expression, most significant first: (name, index) or ('1'b', value)."""
        tokens = TOKEN.findall(expression)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take(expected=None):
            token = tokens[position[0]]
            if expected and token != expected:
                sys.exit(f"expected {expected} in {expression}")
            position[0] += 1
            return token

        def item():
            token = take()
            if token == "{":
                if re.fullmatch(r"\d+", peek()) and tokens[position[0] + 1] == "{":
                    count = int(take())
                    take("{")
                    inner = concatenation()
                    take("}")
                    take("}")
                    return inner * count
                inner = concatenation()
                take("}")
                return inner
            if "'" in token:
                width, value = re.match(r"(\d+)'[sS]?([bBhHdDoO].*)", token).groups()
                return constant_bits(int(width), value)
            if re.fullmatch(r"\d+", token):
                return constant_bits(32, "d" + token)
            name = token.lstrip("\\")
            if peek() == "[":
                take()
                high = int(take())
                low = high
                if peek() == ":":
                    take()
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            return self.whole(name)

        def concatenation():
            out = item()
            while peek() == ",":
                take()
                out += item()
            return out

        result = concatenation()
        if peek() is not None:
            sys.exit(f"cannot read the expression {expression}")
        return result

    def whole(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def split_statements(body):
    statements = []
    depth = 0
    start = 0
    escaped = False
    for position, character in enumerate(body):
        if escaped:
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            statements.append(body[start:position].strip())
            start = position + 1
    return statements


def constant_bits(width, value):
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        per_digit = {2: 1, 16: 4, 8: 3}[base]
        out = []
        for digit in digits:
            if digit in "xXzZ?":
                out += ["x"] * per_digit
            else:
                out += list(format(int(digit, base), f"0{per_digit}b"))
        out = (["0"] * width + out)[-width:]
    else:
        out = list(format(int(digits or "0", base), f"0{width}b"))[-width:]
    return [("1'b", bit) for bit in out]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def bit_text(bit):
    name, index = bit
    if name == "1'b":
        return f"1'b{index}"
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    return written if index is None else f"{written}[{index}]"


def escaped(name):
    return f"\\{name} "


# STATE AND OWNERS
def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "top"


def pin_bits(netlist, instance, pin):
    expression = instance["pins"].get(pin, "")
    return netlist.bits(expression) if expression else []


def classify(netlist, cells, side, record, golden_names):
    """Finds the state of one design: each element's owner and the cut name of each output bit."""
    states = {}
    for number, instance in enumerate(netlist.instances):
        kind = cells.get(instance["type"], {}).get("kind")
        if instance["type"] == "$dff":
            kind = "word"
        if kind not in ("word", "flop", "latch", "box"):
            continue
        outputs = {}
        owners = set()
        if kind == "word":
            for bit in netlist.bits(instance["pins"]["Q"]):
                outputs[bit] = (bit_name(bit), False)
                owners.add(unit_of(bit_name(bit)))
        else:
            entry = record.get(instance["name"]) if side == "candidate" else None
            for pin, direction in cells[instance["type"]]["pins"].items():
                if direction != "output":
                    continue
                for offset, bit in enumerate(reversed(pin_bits(netlist, instance, pin))):
                    if bit[0] == "1'b":
                        continue
                    if entry and pin == entry["pin"]:
                        outputs[bit] = (entry["source"], entry["inverted"])
                    else:
                        width = len(pin_bits(netlist, instance, pin))
                        label = f"{instance['name']}/{pin}" + (f"[{offset}]" if width > 1 else "")
                        outputs[bit] = (label, False)
            if entry:
                owners.add(unit_of(entry["source"]))
            elif side == "golden" or instance["name"] in golden_names:
                owners.add(unit_of(instance["name"]))
            else:
                # State that the RTL lacks, such as lockup latches and spare flops, is cut in every slice
                owners.add(None)
        if len(owners) > 1:
            sys.exit(f"{side}: {instance['name']} holds bits of several units: {sorted(owners)}")
        states[number] = {"kind": kind, "owner": owners.pop() if owners else None, "outputs": outputs}
    return states


def read_record(path):
    """Returns the kept registers by instance, and the names of the registers that synthesis removed."""
    record = {}
    removed = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 5:
            continue
        if fields[1] == "kept":
            record[fields[2]] = {"source": fields[0], "pin": fields[3], "inverted": fields[4] == "inverted"}
        elif fields[1] == "removed":
            removed.add(fields[0])
    return record, removed


# SLICES
def drivers_of(netlist, cells):
    drivers = {}
    for number, instance in enumerate(netlist.instances):
        if instance["type"].startswith("$"):
            outputs = [pin for pin in instance["pins"] if pin in OUTPUT_PINS_OF_WORD_CELLS]
        else:
            library = cells.get(instance["type"])
            if library is None:
                sys.exit(f"no library cell {instance['type']} for {instance['name']}")
            outputs = [pin for pin, direction in library["pins"].items() if direction == "output"]
        for pin in outputs:
            for bit in pin_bits(netlist, instance, pin):
                if bit[0] != "1'b":
                    drivers[bit] = ("cell", number)
    for number, assign in enumerate(netlist.assigns):
        for bit in netlist.bits(assign["left"]):
            drivers[bit] = ("assign", number)
    return drivers


def input_bits(netlist, cells, instance):
    if instance["type"].startswith("$"):
        pins = [pin for pin in instance["pins"] if pin not in OUTPUT_PINS_OF_WORD_CELLS]
    else:
        pins = [pin for pin, direction in cells[instance["type"]]["pins"].items() if direction == "input"]
    return [bit for pin in pins for bit in pin_bits(netlist, instance, pin)]


def cone(netlist, cells, drivers, states, unit, roots):
    """Cells and assigns behind the roots, up to the state of other units, which is cut."""
    kept_cells = set()
    kept_assigns = set()
    cuts = set()
    undriven = set()
    queue = list(roots)
    seen = set()
    while queue:
        bit = queue.pop()
        if bit in seen or bit[0] == "1'b":
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            if netlist.directions.get(bit[0]) != "input":
                undriven.add(bit_name(bit))
            continue
        kind, number = driver
        if kind == "assign":
            if number not in kept_assigns:
                kept_assigns.add(number)
                queue += netlist.bits(netlist.assigns[number]["right"])
            continue
        state = states.get(number)
        if state and state["owner"] != unit:
            cuts.add(bit)
            continue
        if number not in kept_cells:
            kept_cells.add(number)
            queue += input_bits(netlist, cells, netlist.instances[number])
    # A net without a driver would be read as free on one side and hide a difference
    if undriven:
        sys.exit(f"{unit}: nets without a driver: {', '.join(sorted(undriven)[:8])} ({len(undriven)})")
    return kept_cells, kept_assigns, cuts


def write_slice(path, netlist, states, cut_names, exported, kept_cells, kept_assigns, cuts, outputs):
    """Writes the slice of one design: its own state, the cut inputs and the exported registers."""
    lines = []
    body = []
    used = set()

    def note(expression):
        for bit in netlist.bits(expression):
            if bit[0] != "1'b":
                used.add(bit[0])

    for number in sorted(kept_cells):
        instance = netlist.instances[number]
        text = instance["text"]
        for pin, expression in instance["pins"].items():
            if expression:
                note(expression)
        body.append(f"  {text} ;")
    for number in sorted(kept_assigns):
        assign = netlist.assigns[number]
        note(assign["left"])
        note(assign["right"])
        body.append(f"  {assign['text']} ;")

    # Cut state of other units
    cut_of = {bit: output for state in states.values() for bit, output in state["outputs"].items()}
    for bit in sorted(cuts, key=bit_name):
        label, inverted = cut_of[bit]
        body.append(f"  assign {bit_text(bit)} = {'~' if inverted else ''}{escaped('cut.' + label)};")

    # Exported registers of this unit
    for label, (bit, inverted) in sorted(exported.items()):
        body.append(f"  assign {escaped('reg.' + label)} = {'~' if inverted else ''}{bit_text(bit)};")

    inputs = [name for name in netlist.ports if netlist.directions.get(name.lstrip("\\")) == "input"]
    header = [name.lstrip("\\") for name in inputs] + [f"cut.{label}" for label in cut_names] \
        + [f"reg.{label}" for label in sorted(exported)] + outputs
    lines.append(f"module {netlist.top} (" + ",\n    ".join(written_name(name) for name in header) + ");")
    for name in inputs:
        name = name.lstrip("\\")
        lines.append(f"  input {range_text(netlist.ranges.get(name))}{written_name(name)};")
    for label in cut_names:
        lines.append(f"  input {escaped('cut.' + label)};")
    for label in sorted(exported):
        lines.append(f"  output {escaped('reg.' + label)};")
    for name in outputs:
        lines.append(f"  output {range_text(netlist.ranges.get(name))}{written_name(name)};")
    declared = set(name.lstrip("\\") for name in inputs) | set(outputs)
    for name in sorted(used - declared):
        lines.append(f"  wire {range_text(netlist.ranges.get(name))}{written_name(name)};")
    Path(path).write_text("\n".join(lines + body + ["endmodule", ""]))


def written_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else escaped(name)


def range_text(bounds):
    return f"[{bounds[0]}:{bounds[1]}] " if bounds else ""


def slice_design(netlist, cells, states, drivers, unit, outputs):
    """Roots of a unit: the inputs of its state, with its registers exported; or the given top outputs."""
    roots = []
    exported = {}
    for number, state in states.items():
        if state["owner"] != unit:
            continue
        roots += input_bits(netlist, cells, netlist.instances[number])
        for bit, (label, inverted) in state["outputs"].items():
            if state["kind"] != "box":
                exported[label] = (bit, inverted)
    for name in outputs:
        roots += netlist.whole(name)
    kept_cells, kept_assigns, cuts = cone(netlist, cells, drivers, states, unit, roots)
    kept_cells |= {number for number, state in states.items() if state["owner"] == unit}
    return kept_cells, kept_assigns, cuts, exported


# SPLIT
def split(args):
    source = Path(args.folder)
    cells = read_liberty(args.libs)
    golden = Netlist(source / "in" / "ref.v")
    text = eqcheck_job.drop_port((source / "placed_with_scan.v").read_text(), "scan_out")
    if args.change_gate:
        text = eqcheck_job.change_gate(text, args.change_gate, set(cells))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "candidate.v").write_text(text)
    candidate = Netlist(out / "candidate.v")
    (out / "candidate.v").unlink()
    record, removed = read_record(args.record)

    designs = {"golden": golden, "candidate": candidate}
    golden_names = {instance["name"] for instance in golden.instances}
    states = {side: classify(design, cells, side, record, golden_names) for side, design in designs.items()}
    drivers = {side: drivers_of(design, cells) for side, design in designs.items()}
    labels = {side: {bit: label for state in states[side].values() for bit, (label, _) in state["outputs"].items()}
              for side in designs}

    # One job for each unit that owns state, and one for the top outputs
    units = sorted({state["owner"] for side in states.values() for state in side.values()} - {None})
    top_outputs = [name.lstrip("\\") for name in golden.ports if golden.directions.get(name.lstrip("\\")) == "output"]
    jobs = [(unit, []) for unit in units] + [("outputs", top_outputs)]
    if args.units:
        jobs = [job for job in jobs if job[0] in args.units]

    summary = []
    for unit, outputs in jobs:
        folder = out / unit
        (folder / "in").mkdir(parents=True, exist_ok=True)
        slices = {side: slice_design(design, cells, states[side], drivers[side], unit, outputs)
                  for side, design in designs.items()}
        cut_names = sorted({labels[side][bit] for side in designs for bit in slices[side][2]})
        exported = {side: set(slices[side][3]) for side in designs}
        unmatched = sorted((exported["golden"] - removed) ^ exported["candidate"])
        if unmatched:
            sys.exit(f"{unit}: registers on one side only: {', '.join(unmatched[:8])} ({len(unmatched)})")
        for side, design in designs.items():
            kept_cells, kept_assigns, cuts, exported_bits = slices[side]
            exported_bits = {label: bit for label, bit in exported_bits.items() if label in exported["candidate"]}
            write_slice(folder / "in" / f"{side}.v", design, states[side], cut_names, exported_bits, kept_cells,
                        kept_assigns, cuts, outputs)
        (folder / "in" / "boxes").write_text((source / "in" / "ref.v.boxes").read_text())
        job = eqcheck_job.job_lines("in/golden.v", "in/candidate.v", "in/boxes", golden.top.lstrip("\\"), args.libs,
                                    args.clocks, args.budget, args.threads, None)
        job += [f"{key}: {value}" for key, value in eqcheck_job.hint_keys(source / "in" / "stages" / "hints.lec")]
        (folder / "job.yml").write_text("\n".join(job) + "\n")
        summary.append({"unit": unit, "registers": len(exported["candidate"]), "cuts": len(cut_names),
                        "golden_cells": len(slices["golden"][0]), "candidate_cells": len(slices["candidate"][0])})

    (out / "units.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{'unit':<16} {'registers':>9} {'cut inputs':>10} {'golden cells':>12} {'netlist cells':>13}")
    for row in summary:
        print(f"{row['unit']:<16} {row['registers']:>9} {row['cuts']:>10} {row['golden_cells']:>12} "
              f"{row['candidate_cells']:>13}")


# RUN
VERDICTS = {0: "PROVED", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}


def run(args):
    """Runs the jobs one after another, largest first, within the budget of each and that of all."""
    out = Path(args.out).resolve()
    rows = sorted(json.loads((out / "units.json").read_text()), key=lambda row: -row["candidate_cells"])
    start = time.monotonic()
    results = []
    for row in rows:
        unit = row["unit"]
        left = int(args.total_budget - (time.monotonic() - start))
        budget = min(args.budget, left)
        if budget < 10:
            results.append((unit, None, "NOT RUN", 0.0, 0))
            continue
        job = out / unit / "job.yml"
        job.write_text(re.sub(r"^budget_wall_s: .*$", f"budget_wall_s: {budget}", job.read_text(), flags=re.M))
        began = time.monotonic()
        try:
            with open(out / unit / "eqcheck.log", "w") as log:
                status = subprocess.run([args.tool, "--config", "job.yml"], cwd=out / unit, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=budget + 120).returncode
        except subprocess.TimeoutExpired:
            status, verdict = None, "TIMED OUT"
        except OSError as error:
            status, verdict = None, f"FAILED ({error.strerror})"
        else:
            verdict = VERDICTS.get(status, f"FAILED (exit {status})")
        seconds = time.monotonic() - began
        results.append((unit, status, verdict, seconds, budget))
        print(f"{unit:<16} {verdict:<16} {seconds:7.1f} s of {budget} s", flush=True)

    lines = ["unit\texit\tverdict\tseconds\tbudget"]
    lines += [f"{unit}\t{'-' if status is None else status}\t{verdict}\t{seconds:.1f}\t{budget}"
              for unit, status, verdict, seconds, budget in results]
    (out / "verdicts.tsv").write_text("\n".join(lines) + "\n")
    proved = [unit for unit, status, *_ in results if status == 0]
    print(f"{len(proved)} of {len(results)} units proved in {time.monotonic() - start:.0f} s")
    for unit, status, verdict, seconds, budget in results:
        if status != 0:
            print(f"  {unit}: {verdict} after {seconds:.0f} s (budget {budget} s)")
    return 0 if len(proved) == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["split", "run"])
    parser.add_argument("--out", required=True, help="folder of the unit jobs")
    parser.add_argument("--folder", help="folder of the whole job: in/ref.v, in/stages and placed_with_scan.v")
    parser.add_argument("--record", help="register record of synthesis")
    parser.add_argument("--libs", nargs="+")
    parser.add_argument("--clocks", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--units", nargs="*", help="only these jobs")
    parser.add_argument("--change-gate", metavar="REGISTER")
    parser.add_argument("--budget", type=int, default=300, help="seconds for one unit")
    parser.add_argument("--total-budget", type=int, default=1500, help="seconds for all units")
    parser.add_argument("--tool", default="eqcheck")
    args = parser.parse_args()
    if args.step == "split":
        split(args)
    else:
        sys.exit(run(args))


if __name__ == "__main__":
    main()
