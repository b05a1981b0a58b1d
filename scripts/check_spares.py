#!/usr/bin/env python3
# Spare cell check

import collections
import math
import re
import sys

MIX = collections.Counter({
    "SDFHx1": 2, "INVx1": 2, "BUFx2": 2, "HB1xp67": 1, "NAND2xp5": 2, "NOR2xp33": 2,
    "AND2x2": 1, "OR2x2": 1, "XOR2xp5": 1, "XNOR2xp5": 1, "AO22x1": 1, "AOI22xp5": 1,
    "OAI22xp5": 1, "AO21x1": 1, "HAxp5": 1, "DLLx1": 1, "ICGx1": 1, "TIELOx1": 1, "TIEHIx1": 1,
})
TIES = ("TIELOx1", "TIEHIx1")
TIED_LOW = ("SDFHx1", "DLLx1", "ICGx1")
# The spare gate's clock pin stands on a clk leaf, so that a new flip-flop can take its clock there
GATE_CLOCK = ("ICGx1", "CLK", "clk")
# The grid of about 20 um leaves every cell within about 15 um of a module. The modules along the
# west and east edges stand 8.5 um inside the port strips, which adds about 1.5 um there.
DISTANCE_LIMIT_UM = 16.5
# A new flip-flop takes its clock from an ungated leaf, where the stub runs from the module's spare
# flip-flop to a pin of the leaf, or from the module's spare gate, whose clock pin is on such a leaf. The limit is the spare reach routed on two layers (16.5 um at 45 degrees is 23.3 um along
# the tracks) and a little more. At the clock wire's 0.145 fF and 51 ohm per um, 25 um adds about
# 3.6 fF to the leaf and under 3 ps to the new flip-flop's clock.
LEAF_LIMIT_UM = 25.0
CLOCKS = ("clk", "fab_clk", "tap_tck")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\d+)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set(),
                                     "clocks": set()}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    direction = None
                    use = "SIGNAL"
                elif name and pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK") and direction == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                    elif use in ("SIGNAL", "CLOCK") and direction == "INPUT":
                        masters[name]["inputs"].add(pin)
                    if use == "CLOCK" and direction == "INPUT":
                        masters[name]["clocks"].add(pin)
                    pin = None
    return masters


def read_def(path):
    units = 1000.0
    rows = []
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count_x, step_x = float(words[7]), float(words[11])
                    rows.append((x / units, y / units, (x + count_x * step_x) / units))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        place = (float(statement[index + 2]) / units, float(statement[index + 3]) / units)
                components[name] = (master, place)
            elif section == "NETS" and statement[0] == "-":
                pins = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[statement[1]] = pins
            statement = []
    return units, rows, components, nets


def main():
    if len(sys.argv) < 3:
        print("usage: check_spares.py DEF LEF...")
        print("spares: FAIL no DEF or LEF given")
        return 1
    print(f"spares: reading {sys.argv[1]}")
    masters = read_lefs(sys.argv[2:])
    units, rows, components, nets = read_def(sys.argv[1])
    problems = []
    if not rows or not components:
        print("spares: FAIL the DEF has no rows or no components")
        return 1

    # Group the spares by module
    modules = collections.defaultdict(dict)
    for name, (master, place) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            modules[(int(match.group(1)), int(match.group(2)))][name] = master
        if master not in masters:
            problems.append(f"{name} is a {master}, which no LEF describes")
    if problems:
        print(f"spares: FAIL {problems[0]}")
        return 1
    print(f"spares: {len(modules)} modules")

    # Check each module's mix
    for key, cells in sorted(modules.items()):
        mix = collections.Counter(kind(master) for master in cells.values())
        if mix != MIX:
            missing = MIX - mix
            extra = mix - MIX
            problems.append(f"module spare_{key[0]}_{key[1]} lacks {dict(missing)} and has extra {dict(extra)}")

    # Map each pin to its net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Check ties and free outputs; a spare that drives a net counts as used
    used = collections.Counter()
    free = collections.Counter()
    used_names = set()
    spare_gates = {}
    for key, cells in sorted(modules.items()):
        tie_nets = {net_of.get((name, pin)) for name, master in cells.items() if kind(master) in TIES
                    for pin in masters[master]["outputs"]}
        tie_nets.discard(None)
        low_nets = {net_of.get((name, pin)) for name, master in cells.items() if kind(master) == "TIELOx1"
                    for pin in masters[master]["outputs"]}
        low_nets.discard(None)
        for name, master in cells.items():
            if kind(master) in TIES:
                continue
            outputs = [pin for pin in masters[master]["outputs"] if (name, pin) in net_of]
            if outputs:
                used[kind(master)] += 1
                used_names.add(name)
                continue
            free[kind(master)] += 1
            for pin in masters[master]["inputs"]:
                if (kind(master), pin) == GATE_CLOCK[:2]:
                    spare_gates[key] = (name, net_of.get((name, pin)))
                    continue
                if net_of.get((name, pin)) not in tie_nets:
                    problems.append(f"{name}/{pin} of a free spare is not tied in its module")
                elif kind(master) in TIED_LOW and net_of.get((name, pin)) not in low_nets:
                    problems.append(f"{name}/{pin} of a free {kind(master)} is not tied low")
        for net in tie_nets:
            for inst, pin in nets[net]:
                if inst not in cells:
                    problems.append(f"tie net {net} of module spare_{key[0]}_{key[1]} reaches {inst}/{pin}")

    # Count types and areas
    def area(master):
        width, height = masters[master]["size"]
        return width * height
    spare_names = {name for cells in modules.values() for name in cells}
    spare_area = sum(area(components[name][0]) for name in spare_names)
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    row_height = min((b[1] - a[1] for a, b in zip(sorted(rows), sorted(rows)[1:]) if b[1] > a[1]), default=0.27)
    core_y1 = max(row[1] for row in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    placed_area = sum(area(master) for name, (master, place) in components.items()
                      if not re.match(r"^(FILLER|DECAP)", master))
    by_type = collections.Counter(kind(components[name][0]) for name in spare_names)
    print("spares: by type " + ", ".join(f"{count} {name}" for name, count in sorted(by_type.items())))
    print(f"spares: {len(spare_names)} cells, {spare_area:.2f} um2, {100.0 * spare_area / core_area:.2f}% of the core, "
          f"{100.0 * len(spare_names) / len(components):.2f}% of the instances")
    print(f"spares: utilization {100.0 * placed_area / core_area:.2f}% with spares, "
          f"{100.0 * (placed_area - spare_area) / core_area:.2f}% without, of a {core_area:.1f} um2 core")
    print(f"spares: {sum(used.values())} used, {sum(free.values())} free")
    if used:
        print("spares: used " + ", ".join(f"{count} {name}" for name, count in sorted(used.items())))

    # Find the largest distance from a logic cell to the nearest free spare of each type
    def centre(name):
        master, place = components[name]
        width, height = masters[master]["size"]
        return place[0] + width / 2.0, place[1] + height / 2.0
    logic = set()
    for name, (master, place) in components.items():
        if name in spare_names or place is None or masters[master]["class"] != "CORE" or NOT_LOGIC.match(master):
            continue
        x, y = centre(name)
        logic.add((round(x * 2) / 2.0, round(y * 2) / 2.0))
    bucket = 10.0
    worst_overall = 0.0
    for spare_type in sorted(MIX):
        if spare_type in TIES:
            continue
        points = collections.defaultdict(list)
        for name in spare_names:
            if kind(components[name][0]) == spare_type and name not in used_names:
                x, y = centre(name)
                points[(int(x // bucket), int(y // bucket))].append((x, y))
        if not points:
            problems.append(f"no free {spare_type} spare")
            continue
        worst = 0.0
        worst_at = None
        for x, y in logic:
            cell_x, cell_y = int(x // bucket), int(y // bucket)
            best = math.inf
            ring = 0
            while ring * bucket - bucket < best and ring < 40:
                for i in range(cell_x - ring, cell_x + ring + 1):
                    for j in range(cell_y - ring, cell_y + ring + 1):
                        if max(abs(i - cell_x), abs(j - cell_y)) != ring:
                            continue
                        for px, py in points.get((i, j), ()):
                            best = min(best, math.hypot(px - x, py - y))
                ring += 1
            if best > worst:
                worst, worst_at = best, (x, y)
        worst_overall = max(worst_overall, worst)
        print(f"spares: {spare_type:9s} farthest logic cell {worst:5.1f} um away, at ({worst_at[0]:.1f}, {worst_at[1]:.1f})")
        if worst > DISTANCE_LIMIT_UM:
            problems.append(f"a logic cell at ({worst_at[0]:.1f}, {worst_at[1]:.1f}) is {worst:.1f} um from the nearest free {spare_type}")

    # Trace each net back to a clock port through buffers, inverters and clock gates
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" and pin in CLOCKS:
                driver_of[net] = (inst, pin)
            elif inst in components and pin in masters[components[inst][0]]["outputs"]:
                driver_of[net] = (inst, pin)
    sources = {}

    def clock_source(net, depth=0):
        if net in sources:
            return sources[net]
        found = None
        inst, pin = driver_of.get(net, (None, None))
        if inst == "PIN":
            found = (pin, False)
        elif inst is not None and depth < 200:
            master = components[inst][0]
            inputs = masters[master]["inputs"]
            if kind(master).startswith("ICG"):
                upstream = clock_source(net_of.get((inst, "CLK")), depth + 1)
                found = upstream and (upstream[0], True)
            elif not masters[master]["clocks"] and len(inputs) == 1:
                found = clock_source(net_of.get((inst, next(iter(inputs)))), depth + 1)
        sources[net] = found
        return found

    # Sort the register clock leaves by clock, gated or not
    leaf_points = {(clock, gated): [] for clock in CLOCKS for gated in (False, True)}
    leaf_count = collections.Counter()
    for net, pins in nets.items():
        registers = [inst for inst, pin in pins if inst in components
                     and pin in masters[components[inst][0]]["clocks"]
                     and not kind(components[inst][0]).startswith("ICG")]
        if not registers:
            continue
        found = clock_source(net)
        if found is None:
            inst = driver_of.get(net, (None, None))[0]
            if inst not in spare_names:
                problems.append(f"clock net {net} of {len(registers)} registers reaches no clock port "
                                f"through buffers and gates")
            continue
        leaf_count[found] += 1
        leaf_points[found].extend(centre(inst) for inst, pin in pins
                                  if inst in components and components[inst][1] is not None)
    # Each free spare gate's clock pin must be on an ungated leaf of clk
    gate_clock = {}
    for key, (name, net) in sorted(spare_gates.items()):
        found = clock_source(net) if net else None
        if found == (GATE_CLOCK[2], False):
            gate_clock[key] = name
        else:
            problems.append(f"the clock pin of spare gate {name} is on {net}, no ungated {GATE_CLOCK[2]} net")
    print(f"spares: {len(gate_clock)} of {len(spare_gates)} free spare gates clocked from an ungated "
          f"{GATE_CLOCK[2]} net")
    print("spares: register clock leaves: " + ", ".join(
        f"{clock} {leaf_count[(clock, False)]} ungated and {leaf_count[(clock, True)]} gated" for clock in CLOCKS))
    for clock in CLOCKS:
        if not leaf_count[(clock, False)] + leaf_count[(clock, True)]:
            problems.append(f"no register of {clock} found")

    # Measure each module's distance along the tracks to the nearest ungated leaf of each clock. A
    # module is judged for a clock when a register of that clock stands within the limit of it.
    def nearest(flops, points):
        return min((abs(x - px) + abs(y - py) for x, y in flops for px, py in points), default=math.inf)
    print("spares: distance from each module's spare flip-flops to the nearest pin of an ungated leaf, um;")
    print(f"spares: for {GATE_CLOCK[2]}, the module's own spare gate counts as such a pin (marked g where nearer)")
    print("spares:   module       " + "".join(f"{clock:>10s}" for clock in CLOCKS))
    worst_leaf = {clock: (0.0, None) for clock in CLOCKS}
    for key, cells in sorted(modules.items()):
        module = f"spare_{key[0]}_{key[1]}"
        flops = [centre(name) for name, master in cells.items() if kind(master) == "SDFHx1"]
        if not flops:
            continue
        columns = ""
        for clock in CLOCKS:
            ungated = nearest(flops, leaf_points[(clock, False)])
            mark = ""
            if clock == GATE_CLOCK[2] and key in gate_clock:
                through_gate = nearest(flops, [centre(gate_clock[key])])
                if through_gate < ungated:
                    ungated, mark = through_gate, "g"
            served = min(ungated, nearest(flops, leaf_points[(clock, True)])) <= LEAF_LIMIT_UM
            columns += f"{f'{ungated:.1f}{mark}':>10s}" if served else f"{f'({ungated:.1f}{mark})':>10s}"
            if served and ungated > worst_leaf[clock][0]:
                worst_leaf[clock] = (ungated, module)
            if served and ungated > LEAF_LIMIT_UM:
                problems.append(f"module {module} is {ungated:.1f} um from the nearest ungated {clock} leaf"
                                + (" and its spare gate" if clock == GATE_CLOCK[2] else ""))
        print(f"spares:   {module:12s} {columns}")
    print(f"spares: in parentheses, no register of the clock within {LEAF_LIMIT_UM:.1f} um, so not judged")
    print("spares: farthest judged " + ", ".join(
        f"{clock} {distance:.1f} um at {module}" for clock, (distance, module) in worst_leaf.items()))

    if problems:
        print(f"spares: FAIL {len(problems)} problems, such as {'; '.join(problems[:3])}")
        return 1
    print(f"spares: PASS {len(modules)} full modules, every logic cell within {worst_overall:.1f} um "
          f"of a free spare of each type (limit {DISTANCE_LIMIT_UM:.1f} um), every module within "
          f"{max(distance for distance, module in worst_leaf.values()):.1f} um of an ungated leaf of "
          f"each clock it serves (limit {LEAF_LIMIT_UM:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
