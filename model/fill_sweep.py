import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fill_cases  # noqa: E402
import gen_cases as cases  # noqa: E402

# Writes the fill workloads of every size from 32 to 272 bytes in 4-byte steps into WORK/tests/cases
# and runs each on the fill bench SIMV from WORK, where the bench finds its vectors.
SIZES = range(32, 273, 4)


def run(simv, work, name):
    log = os.path.join(work, name + ".log")
    with open(log, "w") as out:
        status = subprocess.run([simv, "+test=" + name, "+period_ns=0.8889"], cwd=work, stdout=out,
                                stderr=subprocess.STDOUT, timeout=600).returncode
    figure = None
    with open(log) as text:
        for line in text:
            if line.startswith("FIGURE " + name + " "):
                figure = float(line.split()[2])
    return name, status, figure


def main():
    simv, work = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    cases.OUT_DIR = os.path.join(work, "tests", "cases")
    os.makedirs(cases.OUT_DIR, exist_ok=True)
    names = []
    for size in SIZES:
        for kind in fill_cases.KINDS:
            names.append(fill_cases.run_fill(size, kind)[0])
    with ThreadPoolExecutor(max_workers=int(sys.argv[3]) if len(sys.argv) > 3 else 4) as pool:
        results = list(pool.map(lambda name: run(simv, work, name), names))
    failed = False
    for name, status, figure in results:
        if status != 0 or figure is None:
            print("FAIL  %s: no figure (exit %d)" % (name, status))
            failed = True
        else:
            print("%-6s %s %.2f" % ("PASS" if figure >= 98.0 else "MISS", name, figure))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
