#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

COMPLEMENTS = {"XNOR": "XOR", "XOR": "XNOR", "NAND": "NOR", "NOR": "NAND", "AND": "OR", "OR": "AND",
               "AOI": "OAI", "OAI": "AOI", "AO": "OA", "OA": "AO"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def drop_port(text, port):
    """Returns the netlist without one output port: its declaration goes and its drivers are left open."""
    text = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    text = re.sub(rf"\.(\w+)\(\s*{port}(\[\d+\])?\s*\)", r".\1()", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    return text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]


def library_cells(libraries):
    names = set()
    for library in libraries:
        with (gzip.open if library.endswith(".gz") else open)(library, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M))
    return names


def complement(cell, cells):
    for prefix in sorted(COMPLEMENTS, key=len, reverse=True):
        if cell.startswith(prefix):
            other = COMPLEMENTS[prefix] + cell[len(prefix):]
            return other if other in cells else None
    return None


def change_gate(text, register, cells):
    """Swaps the nearest gate before the data pin of a register for its complement, such as OAI22 for AOI22."""
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[name] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    flops = [name for name in instances if name == register or name.startswith(register + "$")]
    if len(flops) != 1:
        sys.exit(f"expected one flop for {register}, found {len(flops)}")

    # Walk back from the data pin, nearest gate first
    queue = [instances[flops[0]][1]["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        match, pins = instances[name]
        other = complement(match.group(1), cells)
        if other:
            print(f"changed {name} from {match.group(1)} to {other}")
            return text[:match.start(1)] + other + text[match.end(1):]
        queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    sys.exit(f"no gate with a complement before {register}")


def job_lines(golden, candidate, boxes, top, libs, clocks, budget, threads, hints):
    # The reset is left out because the proof holds from any power-up of the netlist.
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{boxes}']",
        f"  - ['{candidate}', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
    ]
    if hints:
        lines.append(f"hints: ['{hints}']")
    return lines + [f"budget_wall_s: {budget}", f"threads: {threads}", "report_json: report.json"]


def hint_keys(path):
    """Returns the keys that the synthesis hints ask for, such as how clock gates are compared."""
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            match = re.match(r"# the job needs (\w+): (.+)$", line)
            if match:
                keys.append((match.group(1), match.group(2)))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--change-gate", metavar="REGISTER")
    args = parser.parse_args()

    # CANDIDATE
    text = drop_port(Path(args.netlist).read_text(), "scan_out")
    if args.change_gate:
        text = change_gate(text, args.change_gate, library_cells(args.libs))
    Path(args.out).parent.joinpath(args.net).write_text(text)

    # JOB
    lines = job_lines(args.ref, args.net, args.boxes, args.top, args.libs, args.clocks, args.budget, args.threads,
                      args.hints)
    lines += [f"{key}: {value}" for key, value in hint_keys(Path(args.out).parent / args.hints / "hints.lec")]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
