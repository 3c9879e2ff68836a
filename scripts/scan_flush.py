#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netsim import Netlist, missing_inputs, report_failure, simulate  # noqa: E402

NAME = "scan_flush"
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 64                           # cycles shifted past the longest chain
MIN_OVERLAP = 32                      # bits that must agree before a length is believed


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) flops (\d+) lockups (\d+) first (\S+) last (\S+)", line.strip())
        if not match:
            raise ValueError(f"line {number} of {path} not understood: {line}")
        index, flops, lockups = (int(value) for value in match.groups()[:3])
        chains[index] = {"flops": flops, "lockups": lockups,
                         "first": match.group(4).replace("\\", ""), "last": match.group(5).replace("\\", "")}
    return chains


def output_gate(netlist, index):
    net = f"scan_out[{index}]"
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        master = netlist.masters[instance]
        if not BUFFER.match(master):
            return None if master.startswith("TIE") else instance
        net = netlist.pins[instance].get("A")
    return None


def next_elements(netlist, net, gate):
    # Buffers and inverters that repair put on the path are walked through, and inverters counted.
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        net, inversions = queue.pop(0)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", instance, inversions))
            elif instance == gate:
                found.append(("out", instance, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = netlist.pins[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTER.match(master))))
    return found


# Follows one chain from its scan_in port to its scan_out gate, and gives the fault where it breaks off.
def trace(netlist, index):
    gate = output_gate(netlist, index)
    if gate is None:
        return [], 0, 0, f"scan_out[{index}] has no output gate"
    flops = []
    lockups = 0
    inversions = 0
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        found = next_elements(netlist, net, gate)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, lockups, inversions, f"{len(found)} successors after {where}"
        kind, instance, path_inversions = found[0]
        inversions += path_inversions
        if kind == "out":
            return flops, lockups, inversions, None
        if instance in visited:
            return flops, lockups, inversions, f"loop at {instance}"
        visited.add(instance)
        if kind == "flop":
            flops.append(instance)
            inversions += 1
            net = netlist.pins[instance].get("QN")
        else:
            lockups += 1
            net = netlist.pins[instance].get("Q")
        if not net:
            return flops, lockups, inversions, f"{instance} drives nothing"


def measure(stream, observed):
    flipped = stream.translate(str.maketrans("01", "10"))
    for delay in range(len(observed) - MIN_OVERLAP + 1):
        tail = observed[delay:]
        if tail == stream[: len(tail)]:
            return delay, 0
        if tail == flipped[: len(tail)]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missing = missing_inputs([*args.netlist, args.chain_list, *args.models, args.bench])
    if missing:
        return report_failure(NAME, f"input missing: {' '.join(missing)}")
    try:
        listed = read_chain_list(args.chain_list)
    except ValueError as error:
        return report_failure(NAME, str(error))
    if not listed:
        return report_failure(NAME, f"no chains in {args.chain_list}")

    # STRUCTURE
    netlist = Netlist(args.netlist)
    traced = {index: trace(netlist, index) for index in range(args.chains)}

    # STREAMS
    # Each chain gets its own pseudo-random stream, so that a slipped pattern or two crossed chains cannot pass.
    longest = max([chain["flops"] for chain in listed.values()] + [len(flops) for flops, *_ in traced.values()])
    cycles = longest + MARGIN
    streams = []
    for index in range(args.chains):
        draw = random.Random(index + 1)
        streams.append("".join(draw.choice("01") for _ in range(cycles)))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stream_file = work / "stream.mem"
    stream_file.write_text("".join("".join(streams[index][cycle] for index in reversed(range(args.chains))).rjust(32, "0")
                                   + "\n" for cycle in range(cycles)))

    # SIMULATION
    log = work / "scan_out.log"
    log.unlink(missing_ok=True)
    ok, status, seconds, tail = simulate(
        args.simulate, "scan_flush_tb", [*args.models, *args.netlist, args.bench], work,
        [f"+stream={stream_file.resolve()}", f"+log={log.resolve()}", f"+cycles={cycles}"], args.timeout)
    if not ok:
        return report_failure(NAME, f"simulation ended with {status} after {seconds:.0f} s", tail)
    if not log.is_file():
        return report_failure(NAME, "the bench wrote no scan outputs", tail)
    observed = [[] for _ in range(args.chains)]
    lines = log.read_text().splitlines()
    if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        return report_failure(NAME, f"the bench wrote {len(lines)} lines for {cycles} cycles", tail)
    for number, line in enumerate(lines[:-1]):
        match = re.fullmatch(rf"{number} ([01xz]{{32}})", line.strip())
        if not match:
            return report_failure(NAME, f"line {number + 1} of {log} not understood: {line}")
        for index in range(args.chains):
            observed[index].append(match.group(1)[31 - index])

    # CHAINS
    print(f"{'chain':>5} {'listed':>7} {'lockups':>8} {'traced':>7} {'inverts':>8} {'shifts':>7}  result")
    faults = []
    for index in range(args.chains):
        flops, lockups, inversions, fault = traced[index]
        chain = listed.get(index)
        found = measure(streams[index], "".join(observed[index]))
        problems = []
        if chain is None:
            problems.append("not in the chain list")
        else:
            if fault is None and (len(flops) != chain["flops"] or lockups != chain["lockups"]):
                problems.append(f"netlist has {len(flops)} flops and {lockups} lockups")
            if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
                problems.append("first or last flop differs from the list")
        if fault:
            problems.append(f"broken: {fault}")
        wanted_length = chain["flops"] if chain else len(flops)
        wanted_inversion = (inversions if fault is None else wanted_length) % 2
        if found is None:
            problems.append("pattern lost")
        elif found[0] != wanted_length:
            problems.append(f"shifts {found[0]} for {wanted_length}")
        elif found[1] != wanted_inversion:
            problems.append("inverted" if found[1] else "not inverted")
        shifts = str(found[0]) if found else "-"
        print(f"{index:>5} {chain['flops'] if chain else '-':>7} {chain['lockups'] if chain else '-':>8} "
              f"{len(flops):>7} {inversions % 2:>8} {shifts:>7}  {'; '.join(problems) or 'ok'}")
        if problems:
            faults.append(f"chain {index} {problems[0]}")
    extra = sorted(set(listed) - set(range(args.chains)))
    if extra:
        faults.append(f"chains {extra} listed beyond {args.chains}")

    total = sum(len(flops) for flops, *_ in traced.values())
    latches = sum(lockups for _, lockups, *_ in traced.values())
    if faults:
        print(f"FAIL  {NAME}: {len(faults)} of {args.chains} chains faulty, the first: {faults[0]} "
              f"({cycles} cycles, {seconds:.0f} s)")
        return 1
    lengths = [len(flops) for flops, *_ in traced.values()]
    print(f"PASS  {NAME}: {args.chains} chains, {total} flops and {latches} lockup latches, lengths {min(lengths)} "
          f"to {max(lengths)}, every stream out whole at the listed length ({cycles} cycles, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
