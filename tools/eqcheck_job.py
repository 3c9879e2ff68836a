#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def drop_port(source, target, port):
    """Writes the netlist without one output port: its declaration goes and its drivers are left open."""
    text = Path(source).read_text()
    text = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    text = re.sub(rf"\.(\w+)\(\s*{port}(\[\d+\])?\s*\)", r".\1()", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    drop_port(args.netlist, Path(args.out).parent / args.net, "scan_out")
    quoted = ", ".join(f"'{lib}'" for lib in args.libs)
    lines = [
        "input_paths:",
        f"  - ['{args.ref}', '{args.boxes}']",
        f"  - ['{args.net}', '{args.boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clocks)}]",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"reset: {{{', '.join(f'{name}: 0' for name in args.resets)}}}",
        "reset_cycles: 4",
        "unset_registers: chosen_after_reset",
        f"hints: ['{args.hints}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
