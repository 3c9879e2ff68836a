#!/usr/bin/env python3
"""Plans a metal-only ECO: the patched netlist's new logic on the routed database's spare cells."""
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_plan as base  # noqa: E402

MASK = base.MASK
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\w+)$")
CLOCK_NET = re.compile(r"^clknet_|^clk|_clk|^scan_clk$")
MAX_LITERALS = 6
MAX_CUBES = 4

# Spare kinds by the function that the mapping asks for
KINDS = {
    "and2": "AND2x2_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "or3": "OR3x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "inv": "INVx2_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}


def popcount(value):
    return value.bit_count()


# PLACEMENT
def read_def(path):
    places = {}
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# COVER
class Cover:
    """Sums of products of routed nets that give a target on every pattern where it is cared for."""

    def __init__(self, pool, places, anchor, banned):
        self.pool = pool
        self.places = places
        self.anchor = anchor
        self.banned = banned

    def distance(self, literal):
        x, y = self.places.get(literal[3], self.anchor)
        return math.hypot(x - self.anchor[0], y - self.anchor[1])

    # The literal that keeps the largest share of the uncovered ones and the smallest share of the zeros.
    def best(self, cube, uncovered, off):
        best = None
        best_key = None
        ones = max(1, popcount(cube & uncovered))
        zeros = max(1, popcount(cube & off))
        for literal in self.pool:
            value, net, _, _ = literal
            if net in self.banned:
                continue
            kept = cube & value
            gain = popcount(kept & uncovered)
            if gain == 0:
                continue
            loss = popcount(kept & off)
            if loss == popcount(cube & off) and cube != MASK:
                continue
            key = (round(gain / ones - loss / zeros, 6), -self.distance(literal))
            if best_key is None or key > best_key:
                best, best_key = literal, key
        return best

    def solve(self, on, off):
        cubes = []
        covered = 0
        while on & ~covered:
            if len(cubes) == MAX_CUBES:
                return None
            cube = MASK
            literals = []
            while cube & off:
                if len(literals) == MAX_LITERALS:
                    return None
                literal = self.best(cube, on & ~covered, off)
                if literal is None:
                    return None
                literals.append(literal)
                cube &= literal[0]
            cubes.append(literals)
            covered |= cube & on
        return cubes


def evaluate(cubes, values):
    total = 0
    for literals in cubes:
        cube = MASK
        for _, net, polarity, _ in literals:
            value = values(net)
            cube &= value if polarity else ~value & MASK
        total |= cube
    return total


# GATES
class Mapper:
    """Maps sums of products onto the spare kinds: AND2, AND3, NOR2, INV and OR3 with idle inputs tied low."""

    def __init__(self):
        self.gates = []
        self.counter = 0
        self.inverted = {}

    def net(self):
        self.counter += 1
        return f"eco14_net_{self.counter}"

    def gate(self, kind, inputs, output=None):
        output = output or self.net()
        self.gates.append({"kind": kind, "inputs": inputs, "output": output})
        return output

    def literal(self, literal):
        _, net, polarity, _ = literal
        if polarity:
            return net
        if net not in self.inverted:
            self.inverted[net] = self.gate("inv", [net])
        return self.inverted[net]

    # Products that share all literals but one are factored: C & !a + C & !b is C & NAND2(a, b).
    def sum_of_cubes(self, cubes, extra=()):
        terms = []
        remaining = list(cubes)
        while remaining:
            cube = remaining.pop(0)
            partner = None
            for other in remaining:
                if len(other) == len(cube) and len(cube) > 1:
                    mine = {(literal[1], literal[2]) for literal in cube}
                    theirs = {(literal[1], literal[2]) for literal in other}
                    if len(mine & theirs) == len(cube) - 1:
                        partner = other
                        break
            if partner is None:
                terms.append(self.cube(cube))
                continue
            remaining.remove(partner)
            theirs = {(literal[1], literal[2]) for literal in partner}
            common = [literal for literal in cube if (literal[1], literal[2]) in theirs]
            first = [literal for literal in cube if (literal[1], literal[2]) not in theirs][0]
            mine = {(literal[1], literal[2]) for literal in cube}
            second = [literal for literal in partner if (literal[1], literal[2]) not in mine][0]
            if not first[2] and not second[2]:
                either = self.gate("nand2", [first[1], second[1]])
            elif first[2] and second[2]:
                either = self.gate("or3", [first[1], second[1]])
            else:
                either = self.gate("or3", [self.literal(first), self.literal(second)])
            terms.append(self.cube(common, [either]))
        return self.sum(terms + list(extra))

    def cube(self, literals, nets=()):
        positive = [literal for literal in literals if literal[2]]
        negative = [literal for literal in literals if not literal[2]]
        if len(literals) == 1 and not nets:
            return self.literal(literals[0])
        if len(negative) == 2 and not positive and not nets:
            return self.gate("nor2", [negative[0][1], negative[1][1]])
        nets = [self.literal(literal) for literal in literals] + list(nets)
        while len(nets) > 3:
            nets = [self.gate("and3", nets[:3])] + nets[3:]
        if len(nets) == 2:
            return self.gate("and2", nets)
        return self.gate("and3", nets)

    def sum(self, terms, output=None):
        while len(terms) > 3:
            terms = [self.gate("or3", terms[:3])] + terms[3:]
        if len(terms) == 1 and output is None:
            return terms[0]
        if len(terms) == 1:
            return self.gate("buf", terms, output)
        return self.gate("or3", terms, output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--used", help="spare cells that earlier ECOs took, one a line")
    parser.add_argument("--out", required=True, help="Tcl plan")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = base.read_functions(arguments.libs)
    patched = base.Netlist(arguments.patched, cells)
    routed = base.Netlist(arguments.routed, cells)
    places = read_def(arguments.def_file)
    missing = sorted({master for netlist in (patched, routed) for master in netlist.masters.values()
                      if master not in cells and not base.MACRO.match(master)})
    if missing:
        print(f"FAIL  spare_eco_plan: no Liberty function for {', '.join(missing)}")
        return 1

    held = {"scan_en": 0, "test_mode": 0}
    simulators = []
    for seed in (base.SEED,) + base.CHECK_SEEDS:
        _, variables, words = base.stimulus(seed)
        sources = base.make_sources(seed, variables, held, words)
        simulators.append((base.Simulator(patched, cells, sources), base.Simulator(routed, cells, sources)))
    patched_sim, routed_sim = simulators[0]

    # SPARES
    used = set()
    if arguments.used:
        used = {line.strip() for line in Path(arguments.used).read_text().splitlines() if line.strip()}
    spares = {}
    for name, master in routed.masters.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie" or name in used:
            continue
        pins = routed.pins[name]
        outputs = [net for pin, net in pins.items() if routed.drivers.get(net) == (name, pin)]
        if any(routed.loads.get(net) for net in outputs):
            continue
        spares[name] = {"master": master, "group": int(match.group(1)), "place": places[name], "pins": pins}
    tie_nets = {net for net, (instance, _) in routed.drivers.items() if instance.startswith("spare_") and
                routed.masters[instance].startswith("TIELO")}

    # CHANGED REGISTERS
    def registers(netlist):
        return {base.register_key(name): name for name, master in netlist.masters.items()
                if base.REGISTER.match(master) and not name.startswith("spare_")}

    patched_registers = registers(patched)
    routed_registers = registers(routed)
    added = sorted(set(patched_registers) - set(routed_registers))
    dropped = sorted(set(routed_registers) - set(patched_registers))
    changed = [key for key in sorted(patched_registers) if key in routed_registers and
               patched_sim.net(patched.pins[patched_registers[key]]["D"]) !=
               routed_sim.net(routed.pins[routed_registers[key]]["D"])]
    changed_outputs = []
    for port, kind in patched.ports.items():
        if kind != "output":
            continue
        for bit in ([port] if port not in patched.widths else patched.expand(port)):
            if bit.startswith("scan_out") or bit not in routed.drivers and bit not in routed.aliases:
                continue
            if patched_sim.net(patched.resolve(bit)) != routed_sim.net(routed.resolve(bit)):
                changed_outputs.append(bit)
    print(f"registers changed {changed}, added {added}")
    if dropped or changed_outputs:
        print(f"FAIL  spare_eco_plan: registers dropped {dropped}, outputs changed {changed_outputs}")
        return 1

    # LITERALS
    # Every routed net that logic drives, at each polarity, and the new registers' outputs. Nets of the
    # same value are one literal, taken from the driver nearest the change.
    new_outputs = {}
    for key in added:
        new_outputs[key] = [patched_sim.net(patched.pins[patched_registers[key]]["QN"])]
        new_outputs[key] += [check.net(patched.pins[patched_registers[key]]["QN"]) for check, _ in simulators[1:]]
    by_value = {}
    for net, (instance, _) in routed.drivers.items():
        if net in tie_nets or CLOCK_NET.search(net) or instance.startswith("spare_"):
            continue
        master = routed.masters[instance]
        if base.REGISTER.match(master) is None and base.MACRO.match(master):
            continue
        value = routed_sim.net(net)
        if value is None or value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    def driver_place(net):
        if net.startswith("new:"):
            return None
        instance = routed.drivers.get(net, (None,))[0]
        return places.get(instance)

    # The pool of a target holds only routed twins of nets in the patched cone of its data, which agree on
    # every seed, so that a cover is made of the logic that the patch itself reads.
    def cone_values(key):
        start = patched.pins[patched_registers[key]]["D"]
        seen = {start}
        queue = [start]
        values = set()
        while queue and len(seen) < 20000:
            net = queue.pop(0)
            value = patched_sim.net(net)
            for candidate in (value, ~value & MASK if value is not None else None):
                if candidate in by_value:
                    values.add(candidate)
            driver = patched.drivers.get(net)
            if driver is None or base.REGISTER.match(patched.masters[driver[0]]) is not None:
                continue
            master = patched.masters[driver[0]]
            if base.MACRO.match(master) or base.SOURCE_ONLY.match(master):
                continue
            names, _ = patched_sim.function(master, driver[1].split("[")[0])
            for name in names:
                source = patched.pins[driver[0]].get(name)
                if source is not None and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return values

    def literal_pool(anchor, allowed):
        pool = []
        for value, nets in by_value.items():
            if value not in allowed:
                continue
            net = min(nets, key=lambda net: (base.BUFFER.match(routed.masters[routed.drivers[net][0]]) is not None,
                                             math.dist(driver_place(net) or anchor, anchor), net))
            instance = routed.drivers[net][0]
            pool.append((value, net, True, instance))
            pool.append((~value & MASK, net, False, instance))
        for key, values in new_outputs.items():
            pool.append((values[0], f"new:{key}", True, None))
            pool.append((~values[0] & MASK, f"new:{key}", False, None))
        return pool

    def check_values(index):
        _, check_routed = simulators[index]

        def values(net):
            if net.startswith("new:"):
                return new_outputs[net[4:]][index]
            return check_routed.net(net)
        return values

    # NEW REGISTERS
    # The data cone of a new register is followed back to nets that have a routed twin of the same value
    # on every seed and the same sources. The function of the frontier is then covered exactly, on every
    # combination of its inputs.
    def twin(net):
        value = patched_sim.net(net)
        if value is None:
            return None
        support = patched_sim.support(net)
        for polarity, candidate in ((True, value), (False, ~value & MASK)):
            nets = [other for other in by_value.get(candidate, []) if routed_sim.support(other) == support]
            good = []
            for other in nets:
                agree = True
                for index in range(1, len(simulators)):
                    check_patched, check_routed = simulators[index]
                    routed_value = check_routed.net(other)
                    if not polarity:
                        routed_value = ~routed_value & MASK
                    if routed_value != check_patched.net(net):
                        agree = False
                        break
                if agree:
                    good.append(other)
            if good:
                return good, polarity
        return None

    def exact_cover(key, anchor):
        register_nets = {patched.pins[patched_registers[other]]["QN"]: other for other in added}
        inputs = []
        cone = []
        seen = {}
        stack = [patched.pins[patched_registers[key]]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            if net in register_nets:
                seen[net] = ("input", len(inputs))
                inputs.append((f"new:{register_nets[net]}", True, None))
                continue
            found = twin(net)
            if found is not None:
                nets, polarity = found
                chosen = min(nets, key=lambda other: (math.dist(driver_place(other) or anchor, anchor), other))
                seen[net] = ("input", len(inputs))
                inputs.append((chosen, polarity, routed.drivers[chosen][0]))
                continue
            driver = patched.drivers.get(net)
            if driver is None or base.REGISTER.match(patched.masters[driver[0]]) or \
                    base.MACRO.match(patched.masters[driver[0]]) or base.SOURCE_ONLY.match(patched.masters[driver[0]]):
                print(f"FAIL  spare_eco_plan: {net} in the cone of {key} has no routed twin")
                return None
            seen[net] = ("cell", driver)
            cone.append(net)
            names, _ = patched_sim.function(patched.masters[driver[0]], driver[1].split("[")[0])
            stack.extend(patched.pins[driver[0]][name] for name in names)
        if len(inputs) > 12:
            print(f"FAIL  spare_eco_plan: the cone of {key} has {len(inputs)} inputs")
            return None
        size = 1 << len(inputs)
        full = (1 << size) - 1
        vectors = [sum(1 << pattern for pattern in range(size) if pattern >> index & 1) for index in range(len(inputs))]
        values = {}

        def value(net):
            if net in values:
                return values[net]
            kind, data = seen[net]
            if kind == "input":
                vector = vectors[data]
                result = vector if inputs[data][1] else ~vector & full
            else:
                instance, pin = data
                names, function = patched_sim.function(patched.masters[instance], pin.split("[")[0])
                result = function({name: value(patched.pins[instance][name]) for name in names}) & full
            values[net] = result
            return result

        table = value(patched.pins[patched_registers[key]]["D"])
        pool = []
        for index, (net, polarity, instance) in enumerate(inputs):
            pool.append((vectors[index], net, True, instance))
            pool.append((~vectors[index] & full, net, False, instance))
        cubes = Cover(pool, places, anchor, set()).solve(table, ~table & full)
        if cubes is None:
            print(f"FAIL  spare_eco_plan: no exact cover of {key} over {len(inputs)} inputs")
        summary_cones.append(f"cone of {key}: {len(cone)} patched cells down to {len(inputs)} routed nets")
        return cubes

    summary_cones = []

    # TARGETS
    # A changed register keeps its data net where the new function only adds ones (OR) or only removes
    # them (AND); otherwise, and for a new register, the whole function is covered.
    targets = []
    for key in changed:
        instance = routed_registers[key]
        new = patched_sim.net(patched.pins[patched_registers[key]]["D"])
        old = routed_sim.net(routed.pins[instance]["D"])
        if old & ~new == 0:
            targets.append((key, instance, "or", new & ~old, ~new & MASK))
        elif new & ~old == 0:
            targets.append((key, instance, "and", ~new & old, new))
        else:
            targets.append((key, instance, "full", new, ~new & MASK))
    for key in added:
        targets.append((key, None, "new", None, None))

    mapper = Mapper()
    endpoints = []
    link_places = [places[routed_registers[key]] for key in routed_registers if key.startswith("u_link_regs.")]
    for key, instance, mode, on, off in targets:
        anchor = places[instance] if instance else (sum(x for x, _ in link_places) / len(link_places),
                                                   sum(y for _, y in link_places) / len(link_places))
        if mode == "new":
            cubes = exact_cover(key, anchor)
            if cubes is None:
                return 1
            endpoints.append((key, instance, mode, cubes, anchor))
            continue
        banned = set()
        allowed = cone_values(key)
        if instance:
            old_value = routed_sim.net(routed.pins[instance]["D"])
            allowed |= {old_value, ~old_value & MASK}
        for attempt in range(6):
            pool = literal_pool(anchor, allowed)
            cubes = Cover(pool, places, anchor, banned).solve(on, off)
            if cubes is None:
                print(f"FAIL  spare_eco_plan: no cover of {key} ({mode}) within {MAX_CUBES} products of {MAX_LITERALS}")
                return 1
            wrong = set()
            for index in range(1, len(simulators)):
                check_patched, check_routed = simulators[index]
                values = check_values(index)
                new = check_patched.net(patched.pins[patched_registers[key]]["D"])
                total = evaluate(cubes, values)
                if mode == "or":
                    total |= check_routed.net(routed.pins[instance]["D"])
                    expected = new
                elif mode == "and":
                    total = check_routed.net(routed.pins[instance]["D"]) & ~total & MASK
                    expected = new
                else:
                    expected = new
                if total != expected:
                    wrong |= {literal[1] for cube in cubes for literal in cube if not literal[1].startswith("new:")}
            if not wrong:
                break
            banned |= wrong
        else:
            print(f"FAIL  spare_eco_plan: the cover of {key} fails the check stimuli")
            return 1
        endpoints.append((key, instance, mode, cubes, anchor))

    # MAPPING
    connections = []
    register_outputs = {}
    for key in added:
        register_outputs[key] = f"eco14_{key.split('.')[-1].replace('[', '_').replace(']', '')}_n"
    for key, instance, mode, cubes, anchor in endpoints:
        if mode == "or":
            data = mapper.sum_of_cubes(cubes, [routed.pins[instance]["D"]])
        elif mode == "and":
            data = mapper.gate("nor2", [mapper.sum_of_cubes(cubes), mapper.gate("inv", [routed.pins[instance]["D"]])])
        else:
            data = mapper.sum_of_cubes(cubes)
        if instance:
            connections.append({"instance": instance, "pin": "D", "net": data})
        else:
            register = {"key": key, "data": data, "output": register_outputs[key], "anchor": anchor}
            connections.append(register)

    def resolve(net):
        if net.startswith("new:"):
            return register_outputs[net[4:]]
        return net

    for gate in mapper.gates:
        gate["inputs"] = [resolve(net) for net in gate["inputs"]]

    # SPARE CHOICE
    # The new register first, on a link_clk spare whose clock pin is on a leaf net of the link tree, then
    # each gate on the nearest free spare of its kind to its inputs and loads.
    plan_lines = ["# Generated by flow/spare_eco_plan.py from the patched and the routed netlist. Do not edit."]
    summary = [f"patterns {base.PATTERNS}, check seeds {len(base.CHECK_SEEDS)}",
               f"registers changed {len(changed)}: {' '.join(changed)}",
               f"registers added {len(added)}: {' '.join(added)}"]
    summary += summary_cones
    taken = set()
    spare_of = {}
    net_place = {}

    def nearest(master, target, condition=lambda name: True):
        choices = [name for name, spare in spares.items()
                   if spare["master"] == master and name not in taken and condition(name)]
        if not choices:
            return None
        return min(choices, key=lambda name: (math.dist(spares[name]["place"], target), name))

    link_leaf = re.compile(r"^clknet_leaf_\d+__018173_$")
    for entry in connections:
        if "key" not in entry:
            continue
        name = nearest(KINDS["flop"], entry["anchor"], lambda name: link_leaf.match(spares[name]["pins"]["CLK"] or "")
                       and name.endswith("_flop_link"))
        if name is None:
            print(f"FAIL  spare_eco_plan: no free link_clk spare flop on a leaf net for {entry['key']}; "
                  "the plan needs a cell that is not a spare")
            return 1
        taken.add(name)
        entry["spare"] = name
        net_place[entry["output"]] = spares[name]["place"]

    def source_place(net):
        if net in net_place:
            return net_place[net]
        return driver_place(net)

    loads_of = {}
    for gate in mapper.gates:
        for net in gate["inputs"]:
            loads_of.setdefault(net, []).append(gate)
    endpoint_place = {}
    for entry in connections:
        if "key" in entry:
            endpoint_place[entry["data"]] = spares[entry["spare"]]["place"]
        else:
            endpoint_place[entry["net"]] = places[entry["instance"]]

    for gate in mapper.gates:
        points = [source_place(net) for net in gate["inputs"]]
        points = [point for point in points if point is not None]
        if gate["output"] in endpoint_place:
            points.append(endpoint_place[gate["output"]])
        points = points or [next(iter(endpoint_place.values()))]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        name = nearest(KINDS[gate["kind"]], target)
        if name is None:
            print(f"FAIL  spare_eco_plan: no free spare {KINDS[gate['kind']]} for {gate['output']}; "
                  "the plan needs a cell that is not a spare")
            return 1
        taken.add(name)
        gate["spare"] = name
        gate["target"] = target
        net_place[gate["output"]] = spares[name]["place"]

    # PINS
    # Inputs in use leave their tie net; an OR3 with fewer terms keeps its idle inputs tied low.
    pin_order = {"and2": ["A", "B"], "and3": ["A", "B", "C"], "or3": ["A", "B", "C"], "nor2": ["A", "B"],
                 "nand2": ["A", "B"], "inv": ["A"], "buf": ["A"]}
    output_pin = {"and2": "Y", "and3": "Y", "or3": "Y", "nor2": "Y", "nand2": "Y", "inv": "Y", "buf": "Y"}
    rewires = []
    cuts = []
    for gate in mapper.gates:
        spare = spares[gate["spare"]]
        inputs = gate["inputs"]
        pins = pin_order[gate["kind"]]
        if gate["kind"] == "and3" and len(inputs) == 2:
            inputs = inputs + [inputs[1]]
        for pin, net in zip(pins, inputs):
            cuts.append((gate["spare"], pin, spare["pins"].get(pin)))
            rewires.append((gate["spare"], pin, net))
        rewires.append((gate["spare"], output_pin[gate["kind"]], gate["output"]))

    chain_moves = []
    for entry in connections:
        if "key" in entry:
            name = entry["spare"]
            spare = spares[name]
            leaf = spare["pins"]["CLK"]
            # The chain flop on the same leaf nearest the spare hands over its scan input.
            neighbours = [inst for inst, _ in routed.loads.get(leaf, [])
                          if inst in routed.masters and routed.masters[inst].startswith("SDF") and
                          not inst.startswith("spare_") and routed.pins[inst].get("SI")]
            if not neighbours:
                print(f"FAIL  spare_eco_plan: no scan flop on {leaf} to join the chain at")
                return 1
            follower = min(neighbours, key=lambda inst: (math.dist(places[inst], spare["place"]), inst))
            for pin in ("D", "SE", "SI"):
                cuts.append((name, pin, spare["pins"][pin]))
            rewires.append((name, "D", entry["data"]))
            rewires.append((name, "QN", entry["output"]))
            rewires.append((name, "SE", routed.pins[follower]["SE"]))
            rewires.append((name, "SI", routed.pins[follower]["SI"]))
            rewires.append((follower, "SI", entry["output"]))
            chain_moves.append((entry["key"], name, follower))
            summary.append(f"register {entry['key']}: {name} at ({spare['place'][0]:.2f}, {spare['place'][1]:.2f}), "
                           f"clock {leaf}, joins the scan chain ahead of {follower} "
                           f"({math.dist(places[follower], spare['place']):.1f} um)")
        else:
            rewires.append((entry["instance"], "D", entry["net"]))

    for cut in cuts:
        if cut[2] not in tie_nets:
            print(f"FAIL  spare_eco_plan: {cut[0]}/{cut[1]} is on {cut[2]}, not on a tie net")
            return 1

    # CHECK
    # The planned netlist against the patched one at every changed and new register, on every seed.
    for index, (check_patched, check_routed) in enumerate(simulators):
        values = check_values(index)
        computed = {}

        def net_value(net):
            if net in computed:
                return computed[net]
            for key, name in register_outputs.items():
                if net == name:
                    return values(f"new:{key}")
            return values(net)

        functions = {"and2": lambda v: v[0] & v[1], "and3": lambda v: v[0] & v[1] & v[2],
                     "or3": lambda v: v[0] | v[1] | (v[2] if len(v) > 2 else 0),
                     "nor2": lambda v: ~(v[0] | v[1]) & MASK, "nand2": lambda v: ~(v[0] & v[1]) & MASK,
                     "inv": lambda v: ~v[0] & MASK, "buf": lambda v: v[0]}
        for gate in mapper.gates:
            computed[gate["output"]] = functions[gate["kind"]]([net_value(net) for net in gate["inputs"]])
        for entry in connections:
            if "key" in entry:
                key, data = entry["key"], entry["data"]
            else:
                key = base.register_key(entry["instance"])
                data = entry["net"]
            if net_value(data) != check_patched.net(patched.pins[patched_registers[key]]["D"]):
                print(f"FAIL  spare_eco_plan: the planned data of {key} differs from the patched netlist (seed {index})")
                return 1

    # PLAN
    new_nets = sorted({gate["output"] for gate in mapper.gates} | set(register_outputs.values()))
    plan_lines.append(f"set eco_nets {{{' '.join(new_nets)}}}")
    plan_lines.append("set eco_rewires {")
    for instance, pin, net in rewires:
        plan_lines.append(f"  {{{base.braced(instance)} {pin} {base.braced(net)}}}")
    plan_lines.append("}")
    plan_lines.append("set eco_chain_moves {")
    for key, name, follower in chain_moves:
        plan_lines.append(f"  {{{base.braced(key)} {name} {base.braced(follower)}}}")
    plan_lines.append("}")
    Path(arguments.out).write_text("\n".join(plan_lines) + "\n")

    for key, instance, mode, cubes, _ in endpoints:
        text = " + ".join("".join(("" if polarity else "!") + net + " " for _, net, polarity, _ in cube).strip()
                          .replace(" ", " & ") for cube in cubes)
        summary.append(f"endpoint {key} ({mode}{', data net ' + routed.pins[instance]['D'] if instance else ''}): {text}")
    summary.append(f"spares used {len(mapper.gates) + len(chain_moves)}")
    for gate in mapper.gates:
        spare = spares[gate["spare"]]
        distance = math.dist(spare["place"], gate["target"])
        summary.append(f"gate {gate['output']} = {gate['kind']}({', '.join(gate['inputs'])}) on {gate['spare']} "
                       f"at ({spare['place'][0]:.2f}, {spare['place'][1]:.2f}), {distance:.1f} um from its pins' centre")
    # SPARES LEFT
    groups = {spare["group"] for spare in spares.values()}
    touched = {spares[name]["group"] for name in taken}
    summary.append(f"groups left whole {len(groups - touched)} of {len(groups)}")
    register_places = [places[name] for name, master in routed.masters.items()
                       if base.REGISTER.match(master) and not name.startswith("spare_") and name in places]
    for master in sorted({spare["master"] for spare in spares.values()}):
        free = [spare["place"] for name, spare in spares.items() if spare["master"] == master and name not in taken]
        worst = max(min(math.dist(point, other) for other in free) for point in register_places)
        summary.append(f"spares left {master} {len(free)}, farthest register {worst:.1f} um from one")
    summary.append(f"tie cuts {len(cuts)}")
    for instance, pin, net in cuts:
        summary.append(f"tie cut {instance}/{pin} from {net}")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
