#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netsim import Netlist, missing_inputs, report_failure, simulate  # noqa: E402

NAME = "occ_capture"
DOMAINS = ["core", "link", "apb"]
FLOP = re.compile(r"^(DFF|SDF)")
TREE_CELL = re.compile(r"^(BUF|HB|CKBUF)")
TREE_INVERTER = re.compile(r"^(INV|CKINV)")


def find_leaf(netlist, net):
    # Walks down buffers and inverters only, so the register found sees the root's pulses unchanged.
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        net, inversions = queue.popleft()
        for instance, pin in sorted(netlist.loads.get(net, [])):
            master = netlist.masters[instance]
            if FLOP.match(master) and pin == "CLK" and inversions % 2 == 0:
                return instance
            if TREE_CELL.match(master) or TREE_INVERTER.match(master):
                output = netlist.pins[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(TREE_INVERTER.match(master))))
    return None


# The first register of OCC A's start synchronizer: the name that synthesis gives it starts with the
# RTL name, followed by "$" and the cell type it was mapped from.
def find_register(netlist, name):
    found = [instance for instance in netlist.masters
             if (instance == name or instance.startswith(name + "$")) and FLOP.match(netlist.masters[instance])]
    return found


def write_probes(netlist, roots, sync, path):
    lines = ["module occ_probes;"]
    found = {}
    registers = find_register(netlist, sync)
    if len(registers) != 1:
        return None, f"{len(registers)} registers named {sync}, not 1"
    pins = netlist.pins[registers[0]]
    if "D" not in pins or "CLK" not in pins:
        return None, f"synchronizer register {registers[0]} has no D or CLK pin"
    found["sync"] = registers[0]
    lines.append(f"  wire core_sync_d = occ_capture_tb.dut.{netlist.escaped(registers[0])}.D;")
    lines.append(f"  wire core_sync_clk = occ_capture_tb.dut.{netlist.escaped(registers[0])}.CLK;")
    for domain, instance in roots.items():
        if instance not in netlist.pins:
            return None, f"no root cell {instance}"
        pin = next((pin for pin in ("Y", "GCLK") if pin in netlist.pins[instance]), None)
        if pin is None:
            return None, f"root cell {instance} has no output pin Y"
        leaf = find_leaf(netlist, netlist.pins[instance][pin])
        if leaf is None:
            return None, f"no register hangs on the {domain} root through buffers alone"
        found[domain] = (instance, leaf)
        lines.append(f"  wire {domain}_root = occ_capture_tb.dut.{netlist.escaped(instance)}.{pin};")
        lines.append(f"  wire {domain}_leaf = occ_capture_tb.dut.{netlist.escaped(leaf)}.CLK;")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return found, None


# High pulses that rise inside (start, stop], or [start, stop] when closed, and the first time the signal
# was unknown there.
def pulses(events, start, stop, closed=False):
    found = []
    unknown = None
    rise = None
    for time, value in events:
        if time > stop and rise is None:
            break
        inside = (start <= time if closed else start < time) and time <= stop
        if value not in "01" and inside and unknown is None:
            unknown = time
        if value == "1" and inside:
            rise = time
        elif value == "0" and rise is not None:
            found.append((rise, time))
            rise = None
    if rise is not None:
        found.append((rise, float("inf")))
    return found, unknown


def value_at(events, moment):
    value = "x"
    for time, new in events:
        if time > moment:
            break
        value = new
    return value


# A level logged twice counts once.
def levels(events):
    found = []
    for time, value in events:
        if not found or found[-1][1] != value:
            found.append((time, value))
    return found


# The time of the last change of the synchronizer's input in [fall, rise), or None without one to a new,
# known level. Without delays the input changes at the time of the fall.
def sync_arrival(events, fall, rise):
    before = ([value for time, value in events if time < fall] or ["x"])[-1]
    changes = [(time, value) for time, value in events if fall <= time < rise]
    if not changes or changes[-1][1] not in "01" or changes[-1][1] == before:
        return None
    return changes[-1][0]


def even(values, target, tolerance):
    return all(abs(value - target) <= tolerance for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--core-root", default="u_test_ctl.u_occ_core.u_mux.u_out")
    parser.add_argument("--link-root", default="u_test_ctl.u_occ_link.u_mux.u_out")
    parser.add_argument("--apb-root", default="u_test_ctl.u_apb_mux.u_out")
    parser.add_argument("--core-period", type=float, default=0.8889)
    parser.add_argument("--link-period", type=float, default=1.0)
    parser.add_argument("--scan-period", type=float, default=10.0)
    parser.add_argument("--core-sync", default="u_test_ctl.u_occ_core.u_start_sync.meta",
                        help="first register of OCC A's start synchronizer")
    parser.add_argument("--core-edge", type=int, default=4,
                        help="edge of the synchronizer's clock that gives the first pulse, counted from the first "
                             "edge after the fall of scan_en reaches the synchronizer's input")
    parser.add_argument("--captures", type=int, default=4)
    parser.add_argument("--apb-wait", type=int, default=3, help="scan_clk cycles from the fall of scan_en")
    parser.add_argument("--window-limit", type=float, default=11.0, help="ns from the fall of scan_en")
    parser.add_argument("--start", choices=("stopped", "running", "uncleared"), default="stopped",
                        help="the bench's test mode entry; running and uncleared are bad inputs")
    parser.add_argument("--clear-edges", type=int, default=2,
                        help="core_clk and link_clk edges needed with test_mode low before it rises")
    parser.add_argument("--quiet", type=float, default=10.0,
                        help="ns without an edge of any clock on either side of the rise of test_mode")
    parser.add_argument("--period-tolerance", type=float, default=0.002, help="ns")
    parser.add_argument("--width-tolerance", type=float, default=0.002, help="ns")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    missing = missing_inputs([*args.netlist, *args.models, args.bench])
    if missing:
        return report_failure(NAME, f"input missing: {' '.join(missing)}")

    # PROBES
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    roots = {"core": args.core_root, "link": args.link_root, "apb": args.apb_root}
    probes, error = write_probes(netlist, roots, args.core_sync, work / "occ_probes.sv")
    if error:
        return report_failure(NAME, error)
    sync = probes.pop("sync")
    for domain, (root, leaf) in probes.items():
        print(f"{domain:<5} root {root}, leaf {leaf}")
    print(f"sync  {sync}")

    # SIMULATION
    log = work / "edges.log"
    log.unlink(missing_ok=True)
    ok, status, seconds, tail = simulate(
        args.simulate, "occ_capture_tb", [*args.models, *args.netlist, work / "occ_probes.sv", args.bench], work,
        [f"+log={log.resolve()}", f"+captures={args.captures}", f"+apb_wait={args.apb_wait}",
         f"+start={args.start}"], args.timeout)
    if not ok:
        return report_failure(NAME, f"simulation ended with {status} after {seconds:.0f} s", tail)
    if not log.is_file():
        return report_failure(NAME, "the bench wrote no edges", tail)

    events = defaultdict(list)
    ended = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        words = line.split()
        try:
            time = float(words[0])
        except (ValueError, IndexError):
            return report_failure(NAME, f"line {number} of {log} not understood: {line}")
        if words[1] == "end":
            ended = True
        elif words[1] != "start":
            events[words[1]].append((time, words[2]))
    if not ended:
        return report_failure(NAME, "the bench stopped before its end", tail)
    end_time = max(time for series in events.values() for time, _ in series)

    test_mode = levels(events["test_mode"])
    if [value for _, value in test_mode] not in (["0", "1"], ["1"]):
        return report_failure(NAME, f"test_mode went {' '.join(value for _, value in test_mode) or 'unlogged'}, "
                                    f"not up once and then held")
    entry = test_mode[-1][0]
    first_edge = next((time for time, value in events["scan_clk"] if value == "1"), None)
    if first_edge is None:
        return report_failure(NAME, "scan_clk never rose")
    scan_en = levels(events["scan_en"])
    if any(value not in "01" for _, value in scan_en):
        return report_failure(NAME, f"scan_en went {' '.join(value for _, value in scan_en)}")
    falls = [time for time, value in scan_en if value == "0" and time > first_edge]
    rises = [time for time, value in scan_en if value == "1" and time > first_edge]
    if len(falls) != args.captures or len(rises) != args.captures:
        return report_failure(NAME, f"{len(falls)} falls and {len(rises)} rises of scan_en for {args.captures} captures")

    # CHECKS
    problems = []
    rows = []
    periods = {"core": args.core_period, "link": args.link_period}
    shift_pulses = 0

    # The OCC flops clear only on functional edges with test_mode low, and test_mode must reach every mux
    # select and gate before the next clock edge does.
    clock_edges = {clock: [time for time, _ in events[clock]] for clock in ("core_clk", "link_clk", "apb_clk")}
    clock_edges["scan_clk"] = [time for time, _ in levels(events["scan_clk"])[1:]]
    for clock, times in clock_edges.items():
        near = [time for time in times if abs(time - entry) < args.quiet]
        if near:
            problems.append(f"start: test_mode rose at {entry:.3f} ns while {clock} ran (edge at {near[0]:.3f} ns)")
    if test_mode[0][1] == "1":
        problems.append(f"start: test_mode high from {entry:.3f} ns, so the OCC flops were never cleared with it low")
    else:
        for clock in ("core_clk", "link_clk"):
            cleared = sum(1 for time in clock_edges[clock] if time < entry)
            if cleared < args.clear_edges:
                problems.append(f"start: {cleared} {clock} edges with test_mode low, not {args.clear_edges}")

    # The first shift is judged from its first scan_clk edge on.
    follow = {}
    for domain in DOMAINS:
        for point in ("root", "leaf"):
            seen, _ = pulses(events[f"{domain}_{point}"], first_edge, falls[0], closed=True)
            follow[f"{domain} {point}"] = seen[0][0] - first_edge if seen else None
    previous = first_edge
    for capture, (fall, rise) in enumerate(zip(falls, rises)):
        scan_pulses, _ = pulses(events["scan_clk"], previous, fall, closed=capture == 0)
        shift_pulses += len(scan_pulses)
        for domain in DOMAINS:
            for point in ("root", "leaf"):
                seen, unknown = pulses(events[f"{domain}_{point}"], previous, fall, closed=capture == 0)
                if unknown is not None or len(seen) != len(scan_pulses) or \
                        not even([f - r for r, f in seen], args.scan_period / 2, args.width_tolerance):
                    went = "" if unknown is None else f" and went unknown at {unknown:.3f} ns"
                    problems.append(f"shift {capture}: {domain} {point} gave {len(seen)} pulses for "
                                    f"{len(scan_pulses)} of scan_clk{went}")
        previous = rise

        window = {}
        leaves = {}
        for domain in DOMAINS:
            wanted = 1 if domain == "apb" else 2
            for point in ("root", "leaf"):
                seen, unknown = pulses(events[f"{domain}_{point}"], fall, rise)
                if unknown is not None:
                    problems.append(f"capture {capture}: {domain} {point} went unknown at {unknown:.3f} ns")
                if len(seen) != wanted:
                    problems.append(f"capture {capture}: {domain} {point} gave {len(seen)} pulses, not {wanted}")
                    continue
                if domain in periods:
                    widths = [f - r for r, f in seen]
                    if not even(widths, periods[domain] / 2, args.width_tolerance):
                        problems.append(f"capture {capture}: {domain} {point} pulses of "
                                        f"{' and '.join(f'{width:.4f}' for width in widths)} ns, not "
                                        f"{periods[domain] / 2:.4f}")
                    if not even([seen[1][0] - seen[0][0]], periods[domain], args.period_tolerance):
                        problems.append(f"capture {capture}: {domain} {point} pulses {seen[1][0] - seen[0][0]:.4f} ns "
                                        f"apart, not at the functional period {periods[domain]:.4f}")
                if point == "root":
                    window[domain] = seen
                else:
                    leaves[domain] = seen
        if len(window) < len(DOMAINS) or len(leaves) < len(DOMAINS):
            rows.append((capture, None))
            continue
        # The core pulses are the 4th and 5th core_clk edges counted at OCC A's start synchronizer, from the
        # first edge of its clock pin after the fall of scan_en reaches its input (Specification, Capture
        # sequence, step 2). The fall's arrival is the last change of the synchronizer's input from the fall
        # until scan_en rises again. Each core_clk edge at the port from a period before the fall is paired
        # with the one rise at the synchronizer's clock pin less than a period later, and the first pulse at
        # the root belongs to the last port edge before it.
        arrival = sync_arrival(events["core_sync_d"], fall, rise)
        if arrival is None:
            problems.append(f"capture {capture}: the fall of scan_en did not reach the synchronizer's input")
            rows.append((capture, None))
            continue
        port_edges = [time for time, _ in events["core_clk"]
                      if fall - args.core_period < time <= window["core"][0][0] + args.period_tolerance]
        sync_edges = [time for time, value in levels(events["core_sync_clk"]) if value == "1"]
        paired = []
        for edge in port_edges:
            taken = [time for time in sync_edges if edge <= time < edge + args.core_period - args.period_tolerance]
            if len(taken) != 1:
                problems.append(f"capture {capture}: the core_clk edge at {edge:.3f} ns reached the synchronizer's "
                                f"clock pin {len(taken)} times within a period")
                break
            paired.append(taken[0])
        counted = [time for time in paired if time > arrival]
        if len(paired) != len(port_edges) or not counted:
            if len(paired) == len(port_edges):
                problems.append(f"capture {capture}: first core pulse before the synchronizer took the fall of scan_en")
            rows.append((capture, None))
            continue
        if len(counted) != args.core_edge:
            problems.append(f"capture {capture}: first core pulse on core_clk edge {len(counted)} at the "
                            f"synchronizer, not {args.core_edge} (the fall of scan_en reached its input "
                            f"{arrival - fall:.4f} ns after the port, {counted[0] - arrival:.4f} ns ahead of the "
                            f"first edge there)")
        core_end = window["core"][-1][1]
        link_start, link_end = window["link"][0][0], window["link"][-1][1]
        apb_rise = window["apb"][0][0]
        if link_start <= core_end:
            problems.append(f"capture {capture}: link window starts {link_start - core_end:+.3f} ns from the core window's end")
        if apb_rise <= link_end:
            problems.append(f"capture {capture}: APB pulse comes before the link window ends")
        if link_end - fall > args.window_limit:
            problems.append(f"capture {capture}: windows end {link_end - fall:.2f} ns after scan_en falls")
        core_period = leaves["core"][1][0] - leaves["core"][0][0]
        link_period = leaves["link"][1][0] - leaves["link"][0][0]
        core_width = max(f - r for r, f in leaves["core"])
        link_width = max(f - r for r, f in leaves["link"])
        rows.append((capture, (len(counted), arrival - fall, counted[0] - arrival, window["core"][0][0] - fall,
                               core_period, core_width, link_start - core_end, link_period, link_width,
                               link_end - fall, apb_rise - fall)))

    # TABLE
    print(f"first scan_clk edge at {first_edge:.3f} ns, followed after "
          + ", ".join(f"{point} {'none' if delay is None else f'{delay:.4f}'}" for point, delay in follow.items())
          + " ns")
    columns = (("sync input", 10), ("sync edge", 9), ("core from", 10), ("core period", 12), ("core width", 11),
               ("gap", 7), ("link period", 12), ("link width", 11), ("windows end", 12), ("apb pulse", 10))
    print(f"{'capture':>7} {'core edge':>9} " + " ".join(f"{name:>{width}}" for name, width in columns))
    for capture, figures in rows:
        if figures is None:
            print(f"{capture:>7} {'(pulses or synchronizer edges missing)':>40}")
        else:
            print(f"{capture:>7} {figures[0]:>9} " + " ".join(f"{value:>{width}.4f}" for value, (_, width)
                                                             in zip(figures[1:], columns)))
    print("(core edge counted at OCC A's start synchronizer; sync input: the fall's arrival at its input, and sync "
          "edge: the first edge of its clock after that; the rest in ns from the fall of scan_en at the port; "
          "periods and widths at the leaf registers' clock pins; gap at the roots, from the last core fall to the "
          "first link rise)")
    after, _ = pulses(events["scan_clk"], previous, end_time)
    shift_pulses += len(after)
    for domain in DOMAINS:
        seen, unknown = pulses(events[f"{domain}_root"], previous, end_time)
        if unknown is not None or len(seen) != len(after):
            problems.append(f"last shift: {domain} root gave {len(seen)} pulses for {len(after)} of scan_clk")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL  {NAME}: {len(problems)} problems in {args.captures} captures, the first: {problems[0]} "
              f"({seconds:.0f} s)")
        return 1
    latest = max(figures[9] for _, figures in rows)
    print(f"PASS  {NAME}: test mode entered at {entry:.1f} ns with the clocks stopped, {args.captures} captures "
          f"of 2 core, 2 link and 1 APB pulses, the first core pulse on core_clk edge {args.core_edge} at OCC A's "
          f"start synchronizer, windows apart and ended "
          f"{latest:.2f} ns after scan_en fell, APB pulse {args.apb_wait} cycles after, {shift_pulses} shift pulses "
          f"at every root ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
