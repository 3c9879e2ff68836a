#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netsim import missing_inputs, report_failure, simulate  # noqa: E402

NAME = "reset_xcheck"
PHASES = ["release", "core", "link", "apb"]
FIELDS = {
    "core": ["s_axis_tready"],
    "link": ["tx_valid", "tx_start", "tx_end"],
    "apb": ["apb_pready", "apb_pslverr", "apb_irq", "scan_out"],
}
DATA_FIELDS = {"link": "tx_data", "apb": "apb_prdata"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missing = missing_inputs([*args.netlist, *args.models, args.bench])
    if missing:
        return report_failure(NAME, f"input missing: {' '.join(missing)}")

    work = Path(args.work)
    log = work / "samples.log"
    log.unlink(missing_ok=True)
    ok, status, seconds, tail = simulate(args.simulate, "reset_xcheck_tb", [*args.models, *args.netlist, args.bench],
                                         work, [f"+log={log.resolve()}"], args.timeout)
    if not ok:
        return report_failure(NAME, f"simulation ended with {status} after {seconds:.0f} s", tail)
    if not log.is_file():
        return report_failure(NAME, "the bench wrote no samples", tail)

    # SAMPLES BY PHASE
    samples = Counter()
    unknown = Counter()
    data_unknown = Counter()
    ended = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        words = line.split()
        if words and words[0] == "end":
            ended = True
            continue
        if len(words) < 3 or words[0] not in FIELDS or words[1] not in PHASES \
                or len(words) != 2 + len(FIELDS[words[0]]) + (words[0] in DATA_FIELDS):
            return report_failure(NAME, f"line {number} of {log} not understood: {line}")
        domain, phase = words[0], words[1]
        for field, value in zip(FIELDS[domain], words[2:]):
            samples[phase, field] += 1
            if any(bit not in "01" for bit in value):
                unknown[phase, field] += 1
        if domain in DATA_FIELDS:
            data_unknown[phase, DATA_FIELDS[domain]] += int(words[-1]) > 0
    if not ended:
        return report_failure(NAME, "the bench stopped before its end", tail)

    # TABLE
    outputs = [field for fields in FIELDS.values() for field in fields]
    print(f"{'output':<16}" + "".join(f"{phase:>14}" for phase in PHASES))
    for field in outputs:
        cells = [f"{unknown[phase, field]}/{samples[phase, field]}" for phase in PHASES]
        print(f"{field:<16}" + "".join(f"{cell:>14}" for cell in cells))
    print("(unknown samples / samples, each at the falling edge of the output's clock)")
    for phase, field in sorted(data_unknown):
        if data_unknown[phase, field]:
            print(f"note  {field} unknown in {data_unknown[phase, field]} samples of phase {phase}")

    empty = [f"{phase}/{field}" for phase in PHASES for field in outputs if not samples[phase, field]]
    if empty:
        return report_failure(NAME, f"no samples for {' '.join(empty)}")
    total = sum(samples.values())
    bad = sum(unknown.values())
    if bad:
        names = sorted({field for (_, field), count in unknown.items() if count})
        print(f"FAIL  {NAME}: {bad} of {total} samples unknown after reset, in {' '.join(names)} ({seconds:.0f} s)")
        return 1
    print(f"PASS  {NAME}: {total} samples of {len(outputs)} control outputs in {len(PHASES)} phases, none unknown "
          f"({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
