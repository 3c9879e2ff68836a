#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_models import VERILOG_SUFFIX, VT_SUFFIXES, kit_verilog, netlist_masters, physical_cells  # noqa: E402

TIMING_CHECK = re.compile(r"^\s*\$\w+\s*\(.*?\)\s*;\s*$", re.M | re.S)


def timed_body(text):
    # The path delays stay for the SDF, and the timing checks go: the delayed copies of the pins that
    # the checks drive are tied to the pins, and a flop that misses setup keeps its data, not X.
    text = TIMING_CHECK.sub("", text)
    delayed = re.findall(r"\bdelayed_(\w+)", text)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in dict.fromkeys(delayed))
    return re.sub(r"^endmodule", ties + "endmodule", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--verilog-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="other models, such as the memories'")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = netlist_masters(args.netlist, args.models)
    primitives, modules = kit_verilog(args.verilog_dir)
    if not modules:
        print(f"FAIL  no cell models in {args.verilog_dir}")
        return 1

    # CELLS WITH THEIR PATHS
    written = {}
    for name in sorted(wanted):
        for suffix in VT_SUFFIXES:
            if name.endswith(suffix):
                source = modules.get(name[: -len(suffix)] + VERILOG_SUFFIX)
                if source:
                    written[name] = timed_body(source).replace(VERILOG_SUFFIX, suffix, 1)

    for name in (wanted - set(written)) & physical_cells(args.lef):
        written[name] = f"module {name};\nendmodule"

    missing = sorted(wanted - set(written))
    if missing:
        print(f"FAIL  no model for {len(missing)} cells: {' '.join(missing[:12])}")
        return 1

    used = {name for name in primitives if any(re.search(rf"\b{name}\b", body) for body in written.values())}
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1fs\n\n")
        for name in sorted(used):
            out.write(primitives[name] + "\n\n")
        for name in sorted(written):
            out.write("`celldefine\n" + written[name] + "\n`endcelldefine\n\n")
    print(f"models {len(written)} cells with path delays, {len(used)} primitives: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
