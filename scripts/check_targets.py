#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ALLOWED_ORIENTATIONS = {"N", "FN"}          # R0 and MY in DEF
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"(tx_|rx_|link_clk$)", "east"),
    (r"(apb_|scan_|test_mode$|core_rst_n$|link_rst_n$|apb_rst_n$|core_clk$)", "south"),
]
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
SCAN_ENABLE_FANOUT = 128
MIN_ROWS = 14.0                       # rows beside a macro that are shorter get no tap


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}        # name -> (master, x, y, orientation, status, halo)
        self.pins = {}              # name -> (net, direction, layer, x, y)
        self.rows = []              # (x, y, sites, step)
        self.nets = {}              # name -> [(component or PIN, pin)]
        self.special_layers = defaultdict(set)
        self.parse(Path(path).read_text())

    def parse(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in box.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, count_x * count_y, step_x / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        for statement in self.section(text, "SPECIALNETS").split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if name:
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement):
                    self.special_layers[name.group(1)].add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for statement in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            x = y = None
            orientation = status = None
            if place:
                status, x, y, orientation = place.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)
            self.components[name] = (master, x, y, orientation, status,
                                     tuple(int(value) / self.units for value in halo.groups()) if halo else None)

    def parse_pins(self, text):
        for statement in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            direction = re.search(r"DIRECTION\s+(\S+)", rest)
            layer = re.search(r"LAYER\s+(\S+)", rest)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            use = re.search(r"USE\s+(\S+)", rest)
            self.pins[name] = (net, direction.group(1) if direction else None, layer.group(1) if layer else None,
                               int(place.group(1)) / self.units if place else None,
                               int(place.group(2)) / self.units if place else None,
                               use.group(1) if use else "SIGNAL")

    def parse_nets(self, text):
        for statement in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])


def unescape(name):
    return name.replace("\\", "")


def lef_library(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, pins


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        # A release's settings include release 1.0's, named from the including file's folder.
        included = re.match(r"\s*include\s+(?:\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\))?(\S+\.mk)\s*$", line)
        if included and "$" not in included.group(1):
            settings.update(make_settings(Path(path).parent / included.group(1)))
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self, inner=False, misses=()):
        self.failures = []
        self.passes = []
        self.missed = []
        self.inner = inner          # a case of the self-test, whose lines are only its evidence
        self.misses = set(misses)   # listed misses, with their rows in signoff/pending

    def check(self, name, problems, figure=""):
        if name in self.misses:
            if problems:
                self.missed.append(name)
                print(f"OPEN  {name}: {'; '.join(problems[:5])} (listed miss)")
                return
            problems = [f"met, but listed as a miss: {figure}"]
        if problems:
            self.failures.append(name)
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            print(f"{'    refused' if self.inner else 'FAIL '} {name}: {shown}")
        else:
            self.passes.append(name)
            if not self.inner:
                print(f"PASS  {name}{': ' + figure if figure else ''}")


def macros_of(design, sizes):
    found = {}
    for name, (master, x, y, orientation, status, halo) in design.components.items():
        if master.startswith("fake"):
            width, height = sizes[master]
            found[name] = (master, x, y, x + width if x is not None else None, y + height if y is not None else None,
                           orientation, status, halo)
    return found


def check_macros(design, sizes, settings, report):
    macros = macros_of(design, sizes)
    halo_wanted = float(settings.get("MACRO_HALO", "0"))
    rows = MIN_ROWS
    core = core_box(design)
    placed, orientations, inside, halos, overlaps, gaps = [], [], [], [], [], []
    for name, (master, x0, y0, x1, y1, orientation, status, halo) in macros.items():
        if status not in ("FIXED", "FIRM", "PLACED") or x0 is None:
            placed.append(unescape(name))
            continue
        if orientation not in ALLOWED_ORIENTATIONS:
            orientations.append(f"{unescape(name)} is {orientation}")
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            inside.append(unescape(name))
        if halo is None or min(halo) < halo_wanted - 1e-3:
            halos.append(f"{unescape(name)} has {halo}")
    names = sorted(name for name in macros if macros[name][1] is not None)
    for index, first in enumerate(names):
        a = macros[first]
        for second in names[index + 1:]:
            b = macros[second]
            if a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3 and a[2] < b[4] - 1e-3 and b[2] < a[4] - 1e-3:
                overlaps.append(f"{unescape(first)} and {unescape(second)}")
    # Pin edges: west in R0, east in MY. The free space in front of them must hold taps and pin buffers.
    for name in names:
        master, x0, y0, x1, y1, orientation = macros[name][:6]
        front = x0 if orientation == "N" else x1
        for other in names:
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = macros[other][1:5]
            if oy0 >= y1 - 1e-3 or oy1 <= y0 + 1e-3:
                continue
            distance = front - ox1 if orientation == "N" and ox1 <= front + 1e-3 else ox0 - front if orientation == "FN" and ox0 >= front - 1e-3 else None
            if distance is not None and distance < rows + 2 * halo_wanted - 1e-3:
                gaps.append(f"{unescape(name)} faces {unescape(other)} at {distance:.1f} um")
        if (orientation == "N" and front - core[0] < rows + halo_wanted - 1e-3) or \
           (orientation == "FN" and core[2] - front < rows + halo_wanted - 1e-3):
            gaps.append(f"{unescape(name)} faces the core edge")
    report.check("macros/placed", placed, f"{len(macros)} macros")
    report.check("macros/orientation", orientations, "R0 or MY")
    report.check("macros/inside", inside)
    report.check("macros/overlap", overlaps)
    report.check("macros/halo", halos, f"at least {halo_wanted:g} um")
    report.check("macros/pin_channels", gaps, f"at least {rows + 2 * halo_wanted:g} um in front of every pin edge")
    short = [f"row at ({x:.1f}, {y:.1f}) is {sites * step:.1f} um" for x, y, sites, step in design.rows if sites * step < rows - 1e-3]
    report.check("rows/length", short, f"every row piece at least {rows:g} um")
    return macros


def core_box(design):
    xs = [x for x, _, _, _ in design.rows] + [x + sites * step for x, _, sites, step in design.rows]
    ys = [y for _, y, _, _ in design.rows]
    height = 0.27
    return (min(xs), min(ys), max(xs), max(ys) + height)


def check_utilization(design, sizes, report):
    core = core_box(design)
    area = 0.0
    for master, *_ in design.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    share = area / ((core[2] - core[0]) * (core[3] - core[1]))
    problems = [] if abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE else [f"{100 * share:.1f}% of the core"]
    report.check("floorplan/utilization", problems, f"{100 * share:.1f}% (target {100 * UTILIZATION:.0f}%)")
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("floorplan/aspect", [] if 1.3 <= width / height <= 1.7 else [f"{width:.0f} x {height:.0f} um"],
                 f"{width:.1f} x {height:.1f} um")


def check_pins(design, report):
    die = design.die
    wrong, layers, loose = [], [], []
    for name, (net, direction, layer, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "M9":
                layers.append(f"{name} on {layer}")
            continue
        if x is None:
            loose.append(name)
            continue
        if layer not in SIGNAL_LAYERS:
            layers.append(f"{name} on {layer}")
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, unescape(name)):
                if side != wanted:
                    wrong.append(f"{unescape(name)} on the {side}")
                break
        else:
            if unescape(name) not in ("apb_clk", "scan_clk"):
                wrong.append(f"{unescape(name)} has no side")
            elif side != "south":
                wrong.append(f"{unescape(name)} on the {side}")
    report.check("pins/placed", loose)
    report.check("pins/sides", wrong, "west AXI, east TX, RX and link_clk, south APB, scan, test, resets and clocks")
    report.check("pins/layers", layers, "signals on M1 to M7, supplies on M9")


def check_layers(design, settings, pdn_path, report):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    pdn = Path(pdn_path).read_text()
    if not re.search(r"define_pdn_grid\s+-name\s+\S+.*-pins\s+M9", pdn):
        problems.append("the core grid has no block pins on M9")
    for layer in ("M8", "M9"):
        if not re.search(rf"add_pdn_stripe\s.*-layer\s+{layer}\b", pdn):
            problems.append(f"the grid has no {layer} straps")
    for net, layers in design.special_layers.items():
        if net not in ("VDD", "VSS"):
            problems.append(f"special net {net}")
    for supply in ("VDD", "VSS"):
        if not {"M8", "M9"} <= design.special_layers.get(supply, set()):
            problems.append(f"{supply} has no M8 and M9 wires")
    for net in design.nets:
        if net in ("VDD", "VSS"):
            problems.append(f"{net} is a signal net")
    report.check("layers", problems, "signals M1 to M7, M8 and M9 for supplies only")


def trace_chains(design, pins, settings, report):
    count = int(settings.get("SCAN_CHAINS", "32"))
    limit = int(settings.get("SCAN_CHAIN_LENGTH", "550"))
    loads = defaultdict(list)
    driver = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                direction = design.pins.get(pin, (None, None))[1]
                (driver.__setitem__(net, ("PIN", pin)) if direction == "INPUT" else loads[net].append(("PIN", pin)))
                continue
            master = design.components[component][0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    port_net = {unescape(name): values[0] for name, values in design.pins.items()}

    def master(component):
        return design.components[component][0]

    def root(net, depth=0):
        """The cell that selects a clock, or a port, through buffers, inverters and clock gates."""
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        component, pin = source
        if component == "PIN":
            return "port"
        if master(component).startswith("ICG"):
            return root(net_of.get((component, "CLK")), depth + 1)
        if re.match(r"(BUF|INV|CKINV|HB)", master(component)):
            return root(net_of.get((component, "A")), depth + 1)
        return component

    def onward_port(net, depth=0):
        """The port that a net reaches through buffers and inverters alone."""
        for component, pin in loads.get(net, []):
            if component == "PIN":
                return unescape(pin)
            if re.match(r"(BUF|HB|INV)", master(component)) and depth < 64:
                return onward_port(net_of.get((component, "Y")), depth + 1)
        return None

    def upward_port(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        if source[0] == "PIN":
            return unescape(source[1])
        if re.match(r"(BUF|HB|INV)", master(source[0])):
            return upward_port(net_of.get((source[0], "A")), depth + 1)
        return None

    def onward(net):
        """The scan cell or port that a chain net reaches, through buffers."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if unescape(pin).startswith("scan_out"):
                    found.append(("PIN", pin))
            elif re.match(r"(BUF|HB|INV)", master(component)):
                found += onward(net_of.get((component, "Y")))
            elif master(component).startswith("SDF") and pin == "SI":
                found.append((component, pin))
            elif master(component).startswith("DLL") and pin == "D":
                found.append((component, pin))
            elif master(component).startswith("AND2") and (onward_port(net_of.get((component, "Y"))) or "").startswith("scan_out"):
                found.append((component, pin))
        return found

    # Spare flops (spare_*) stand outside the chains, with their scan pins tied low, until a fix uses them.
    spares = {name for name, values in design.components.items()
              if values[0].startswith("SDF") and unescape(name).startswith("spare_")}
    scan_flops = {name for name, values in design.components.items() if values[0].startswith("SDF")} - spares
    problems, lengths, lockups, seen = [], [], 0, set()
    for index in range(count):
        start = port_net.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or port_net.get(end) is None:
            problems.append(f"chain {index} has no scan_in or scan_out port")
            continue
        net, flops, previous, last_domain, steps = start, [], None, None, 0
        while True:
            steps += 1
            reached = onward(net)
            if len(reached) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops ({len(reached)} ways)")
                break
            component, pin = reached[0]
            if component == "PIN":
                if unescape(pin) != end:
                    problems.append(f"chain {index} ends at {unescape(pin)}")
                break
            kind = master(component)
            if kind.startswith("AND2"):
                other = "B" if pin == "A" else "A"
                if onward_port(net_of.get((component, "Y"))) != end or upward_port(net_of.get((component, other))) != "scan_en":
                    problems.append(f"chain {index} ends in a gate that is not scan_out[{index}] gated by scan_en")
                break
            if kind.startswith("DLL"):
                if previous is None or root(net_of.get((component, "CLK"))) != last_domain:
                    problems.append(f"lockup latch {unescape(component)} is not clocked by the domain before it")
                lockups += 1
                previous = "latch"
                net = net_of.get((component, "Q"))
                continue
            if component in seen:
                problems.append(f"chain {index} loops at {unescape(component)}")
                break
            seen.add(component)
            domain = root(net_of.get((component, "CLK")))
            if last_domain is not None and domain != last_domain and previous != "latch":
                problems.append(f"chain {index} changes domain at {unescape(component)} without a lockup latch")
            if flops and ".meta" in unescape(flops[-1]) and unescape(component) != unescape(flops[-1]).replace(".meta", ".q"):
                problems.append(f"synchronizer stage {unescape(flops[-1])} feeds the chain")
            flops.append(component)
            last_domain, previous = domain, component
            net = net_of.get((component, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {unescape(component)}")
                break
        if flops and ".meta" in unescape(flops[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {unescape(flops[-1])}")
        if len(flops) > limit:
            problems.append(f"chain {index} holds {len(flops)} flops")
        lengths.append(len(flops))
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")
    plain = sorted(name for name, values in design.components.items()
                   if re.match(r"DFF[HL]QN", values[0]) and root(net_of.get((name, "CLK"))) != "port")
    if plain:
        problems.append(f"{len(plain)} flops on gated or selected clocks are not scan flops, such as {unescape(plain[0])}")
    figure = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {lockups} lockup latches"
    if spares:
        figure += f", {len(spares)} spare flops off the chains"
    report.check("scan/chains", problems, figure)

    # The scan enable reaches every scan flop through a tree of buffers and inverter pairs.
    wide, reached, waiting = [], 0, [(port_net.get("scan_en"), 0)]
    while waiting:
        net, inverted = waiting.pop()
        sinks = loads.get(net, [])
        if len(sinks) > SCAN_ENABLE_FANOUT:
            wide.append(f"{net} drives {len(sinks)} pins")
        for component, pin in sinks:
            if component == "PIN":
                continue
            if re.match(r"(BUF|HB)", master(component)):
                waiting.append((net_of.get((component, "Y")), inverted))
            elif re.match(r"(CK)?INV", master(component)):
                waiting.append((net_of.get((component, "Y")), 1 - inverted))
            elif master(component).startswith("SDF") and pin == "SE":
                reached += 1
                if inverted:
                    wide.append(f"{unescape(component)} gets scan_en inverted")
    if reached != len(scan_flops):
        wide.append(f"scan_en reaches {reached} of {len(scan_flops)} scan enables through buffers and inverters")
    report.check("scan/enable_tree", wide, f"{reached} scan enables, at most {SCAN_ENABLE_FANOUT} pins a net")


def run_floorplan(args, report):
    sizes, pins = lef_library(args.lef)
    settings = make_settings(args.config)
    design = Design(args.def_file)
    check_utilization(design, sizes, report)
    check_macros(design, sizes, settings, report)
    check_pins(design, report)
    check_layers(design, settings, args.pdn, report)


def run_placed(args, report):
    sizes, pins = lef_library(args.lef)
    settings = make_settings(args.config)
    settings.update(getattr(args, "overrides", {}))
    design = Design(args.def_file)
    check_macros(design, sizes, settings, report)
    check_pins(design, report)
    check_layers(design, settings, args.pdn, report)
    unplaced = [unescape(name) for name, values in design.components.items() if values[4] is None]
    report.check("placement/placed", unplaced, f"{len(design.components)} instances")
    trace_chains(design, pins, settings, report)


def run_selftest(args):
    # Each case names in its first line the checks that must fail on it, and may set figures in its second.
    cases = sorted(Path(args.cases).glob("*.def"))
    if not cases:
        print(f"FAIL  no cases in {args.cases}")
        return 1
    passed = failed = 0
    for case in cases:
        head = case.read_text().splitlines()[:2]
        wanted = re.match(r"#\s*(fails|passes):\s*(.*)", head[0])
        overrides = dict(re.findall(r"(\w+)=(\S+)", head[1])) if head[1].startswith("# settings:") else {}
        if not wanted:
            print(f"FAIL  {case.name}: its first line names no expected result")
            failed += 1
            continue
        report = Report(inner=True)
        arguments = argparse.Namespace(def_file=str(case), lef=args.lef, config=args.config, pdn=args.pdn, overrides=overrides)
        (run_floorplan if case.name.startswith("floorplan_") else run_placed)(arguments, report)
        expected = wanted.group(2).split()
        if wanted.group(1) == "fails":
            good = all(any(name == failure or failure.startswith(name + "/") for failure in report.failures) for name in expected)
        else:
            good = not [failure for failure in report.failures if failure not in expected]
        print(f"{'PASS' if good else 'FAIL'}  {case.name} {wanted.group(1)} {' '.join(expected)}")
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["floorplan", "placed", "selftest"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--cases")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--misses", nargs="*", default=[], help="checks listed as misses")
    args = parser.parse_args()
    if args.stage == "selftest":
        return run_selftest(args)
    for path in [args.def_file, args.config, args.pdn, *args.lef]:
        if not path or not Path(path).exists():
            print(f"FAIL  input missing: {path}")
            return 1
    report = Report(misses=args.misses)
    (run_floorplan if args.stage == "floorplan" else run_placed)(args, report)
    print(f"{len(report.passes)} passed, {len(report.failures)} failed"
          + (f", {len(report.missed)} listed misses open" if report.missed else ""))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
