#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

VERILOG_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]
STATE_PRIMITIVE = re.compile(r"^\s*altos_(dff|latch)\w*\s*\(", re.M)
STATE_OUTPUT = re.compile(r"^(\s*)buf\s*\((\s*\w+\s*,\s*int_fwire_IQN?\s*)\)\s*;", re.M)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def netlist_masters(paths, others):
    masters = set()
    declared = set()
    for path in others:
        declared.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    for path in paths:
        text = read_text(path)
        declared.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            if match.group(1) not in {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}:
                masters.add(match.group(1))
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", text, re.M):
            masters.add(match.group(1))
    return masters - declared


def kit_verilog(directory):
    primitives = {}
    modules = {}
    for path in sorted(Path(directory).glob("asap7sc7p5t_*.v")):
        text = read_text(path)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def simulation_body(text, state_delay):
    # The timing checks are dropped, so the delayed copies of the pins that they drive are tied to the pins.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    delayed = re.findall(r"\bdelayed_(\w+)", text)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed))
    text = re.sub(r"^endmodule", ties + "endmodule", text, flags=re.M)

    # Flops and latches get a small clock-to-output delay, so that their data cannot race a clock that
    # passes through more buffers in a simulation without delays.
    if state_delay and STATE_PRIMITIVE.search(text) and not text.startswith("module ICG"):
        text = STATE_OUTPUT.sub(rf"\1buf #({state_delay}) (\2);", text)
    return text


def physical_cells(paths):
    names = set()
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            pins = re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", body, re.M | re.S)
            if re.search(r"CLASS\s+(CORE\s+(WELLTAP|SPACER|ANTENNACELL)|ENDCAP)", body) or \
                    all(re.search(r"USE\s+(POWER|GROUND)", pin) for pin in pins):
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--verilog-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="other models, such as the memories'")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--state-delay", default="0.02", help="clock to output of flops and latches, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = netlist_masters(args.netlist, args.models)
    primitives, modules = kit_verilog(args.verilog_dir)
    if not modules:
        print(f"FAIL  no cell models in {args.verilog_dir}")
        return 1

    # CELLS FROM THE KIT VERILOG
    # The kit's Verilog holds the RVT cells only, so each model is copied under the LVT and SLVT names.
    written = {}
    for name in sorted(wanted):
        for suffix in VT_SUFFIXES:
            if name.endswith(suffix):
                source = modules.get(name[: -len(suffix)] + VERILOG_SUFFIX)
                if source:
                    body = simulation_body(source, args.state_delay)
                    written[name] = body.replace(VERILOG_SUFFIX, suffix, 1)

    # PHYSICAL CELLS
    for name in (wanted - set(written)) & physical_cells(args.lef):
        written[name] = f"module {name};\nendmodule"

    missing = sorted(wanted - set(written))
    if missing:
        print(f"FAIL  no model for {len(missing)} cells: {' '.join(missing[:12])}")
        return 1

    used = {name for name in primitives if any(re.search(rf"\b{name}\b", body) for body in written.values())}
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10fs\n\n")
        for name in sorted(used):
            out.write(primitives[name] + "\n\n")
        for name in sorted(written):
            out.write(written[name] + "\n\n")
    print(f"models {len(written)} cells, {len(used)} primitives, state delay {args.state_delay} ns: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
