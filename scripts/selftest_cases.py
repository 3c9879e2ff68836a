#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of cases, each with a file named expect")
    parser.add_argument("--command", required=True, help="shell command with {case} and {work}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Each case's expect file holds "pass", or "fail" or "open" and words that the FAIL or OPEN line must
    # contain. An OPEN verdict, which leaves only listed misses, exits 0. The words of a case's arguments
    # file, where it has one, are added to the end of the command.
    cases = sorted(path.parent for path in Path(args.cases).glob("*/expect"))
    if not cases:
        print(f"FAIL  no cases in {args.cases}")
        return 1
    passed = failed = 0
    for case in cases:
        wanted = (case / "expect").read_text().split()
        work = Path(args.work) / case.name
        work.mkdir(parents=True, exist_ok=True)
        command = args.command.replace("{case}", str(case.resolve())).replace("{work}", str(work.resolve()))
        if (case / "arguments").is_file():
            command += " " + shlex.join((case / "arguments").read_text().split())
        print(f"== {case.name}: expects {' '.join(wanted)}")
        try:
            result = subprocess.run(["bash", "-c", command], capture_output=True, text=True, timeout=args.timeout)
            output, status = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, status = "", "timeout"
        verdicts = re.findall(r"^(PASS|FAIL|OPEN)\s+(.*)$", output, re.M)
        for line in output.splitlines()[-6:]:
            print(f"  | {line}")
        last = verdicts[-1] if verdicts else ("", "")
        if wanted[0] == "pass":
            good = status == 0 and last[0] == "PASS"
        elif wanted[0] == "open":
            good = status == 0 and last[0] == "OPEN" and all(word in last[1] for word in wanted[1:])
        else:
            good = status not in (0, "timeout") and last[0] == "FAIL" and all(word in last[1] for word in wanted[1:])
        print(f"{'PASS' if good else 'FAIL'}  case {case.name}: exit {status}, {last[0] or 'no verdict'}")
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
