"""A1 patch extraction."""

import gzip
import hashlib
import json
import math
import os
import random
import re
import sys
import time

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARE_TYPES = ["INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AND2x2", "OR2x2", "XOR2xp5", "XNOR2xp5",
               "AO22x1", "AOI22xp5", "OAI22xp5", "AO21x1"]
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SI", "SE"}


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    """A register's name without the cell kind that synthesis appends."""
    return plain(name).split("$")[0]


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cell["sequential"] = bool(re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("\n    pin")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = cell
    return cells


def function_tokens(function):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^()&|']|0|1", function)


def python_expression(function):
    """Liberty function to a Python expression on the dict v, unmasked."""
    out = []
    for token in function_tokens(function):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        elif token == "'":
            raise ValueError(f"postfix negation in {function}")
        else:
            out.append(f"v[{token!r}]")
    return " ".join(out)


def verilog_expression(function, nets):
    out = []
    for token in function_tokens(function):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in "()^":
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            net = nets[token]
            out.append(f"({net})" if net.startswith("~") else net)
    return " ".join(out)


# Netlists as nets with one driver each
class Netlist:
    def __init__(self):
        self.masters = {}
        self.connections = {}
        self.inputs = []
        self.outputs = []
        self.places = {}
        self.port_nets = {}

    def finish(self, cells):
        self.driver = {}
        self.loads = {}
        for inst, pins in self.connections.items():
            cell = cells.get(self.masters[inst])
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for port in self.inputs:
            net = self.port_nets.get(port)
            if net is not None and net not in self.driver:
                self.driver[net] = ("PORT", port)


def read_def(path):
    netlist = Netlist()
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                current = None
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                netlist.masters[words[1]] = words[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if place:
                    netlist.places[words[1]] = (int(place.group(1)), int(place.group(2)))
                netlist.connections[words[1]] = {}
            elif section == "pins" and stripped.startswith("- "):
                words = stripped.split()
                port = words[1]
                net = words[words.index("NET") + 1]
                direction = words[words.index("DIRECTION") + 1]
                netlist.port_nets[port] = net
                (netlist.inputs if direction == "INPUT" else netlist.outputs).append(port)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    stripped = stripped[2 + len(current) + 1:]
                    reading = True
                if current is None or not reading:
                    continue
                head = stripped.split("+")[0].split(";")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst != "PIN":
                        netlist.connections[inst][pin] = current
                if "+" in stripped or ";" in stripped:
                    reading = False
    return netlist


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def read_verilog(path, cells):
    netlist = Netlist()
    tokens = verilog_tokens(open(path).read())
    widths = {}
    index = 0
    aliases = []

    def bits(tokens_of_expression):
        """Bits of a connection, most significant first."""
        result = []
        position = 0
        items = tokens_of_expression
        if items and items[0] == "{":
            items = items[1:-1]
        while position < len(items):
            token = items[position]
            if token == ",":
                position += 1
                continue
            if re.match(r"\d+'b", token):
                result.extend("1'b" + digit for digit in token.split("'b")[1].replace("_", ""))
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(items) and items[position + 1] == "[":
                end = items.index("]", position)
                select = "".join(items[position + 2:end])
                position = end + 1
                if ":" in select:
                    high, low = (int(part) for part in select.split(":"))
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(f"{name}[{select}]")
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            position += 1
        return result

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "wire"):
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            width = None
            if words and words[0] == "[":
                close = words.index("]")
                high, low = int(words[1]), int(words[3])
                width = (high, low)
                words = words[close + 1:]
            for word in words:
                if word == ",":
                    continue
                name = plain(word)
                if width:
                    widths[name] = width
                if token != "wire":
                    expanded = [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width else [name]
                    for bit in expanded:
                        (netlist.inputs if token == "input" else netlist.outputs).append(bit)
                        netlist.port_nets[bit] = bit
            index = end + 1
        elif token == "assign":
            end = tokens.index(";", index)
            equal = tokens.index("=", index)
            aliases.append((bits(tokens[index + 1:equal]), bits(tokens[equal + 1:end])))
            index = end + 1
        elif token in ("module", "endmodule"):
            index = tokens.index(";", index) + 1 if token == "module" else index + 1
        elif token in cells or (index + 2 < len(tokens) and tokens[index + 2] == "("):
            master = token
            inst = plain(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    position = start
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    connection = bits(tokens[start:position])
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for offset, net in enumerate(connection):
                            pins[f"{pin}[{len(connection) - 1 - offset}]"] = net
                    index = position + 1
                else:
                    index += 1
            netlist.masters[inst] = master
            netlist.connections[inst] = pins
            index += 2
        else:
            index += 1
    for targets, sources in aliases:
        for target, source in zip(targets, sources):
            netlist.connections[f"assign:{target}"] = {"A": source, "Y": target}
            netlist.masters[f"assign:{target}"] = "ASSIGN"
    return netlist


# Signatures under one random draw per register output and input port
def variable(name):
    """Random bits for one variable, in segments of different bias so that rare terms are met too."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:16], "big")
    draw = random.Random(seed)
    segment = WIDTH // 4
    value = draw.getrandbits(segment)
    for depth in (3, 5, 8):
        bits = draw.getrandbits(segment)
        for _ in range(depth - 1):
            bits &= draw.getrandbits(segment)
        if draw.random() < 0.5:
            bits ^= (1 << segment) - 1
        value = (value << segment) | bits
    return value


def signatures(netlist, cells, compiled):
    """Signature of every net, and whether it depends on a listed register."""
    values = {}
    for net in list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]:
        if net in values:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top.startswith("1'b"):
                values[top] = MASK if top == "1'b1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if driver is None:
                values[top] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                values[top] = variable("port:" + plain(pin))
                stack.pop()
                continue
            master = netlist.masters[inst]
            if master == "ASSIGN":
                source = netlist.connections[inst]["A"]
                if source in values:
                    values[top] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            cell = cells.get(master)
            function = cell["outputs"].get(pin) if cell else None
            if cell is None or cell["sequential"] or function is None:
                values[top] = variable("register:" + register_key(inst) + "/" + pin)
                stack.pop()
                continue
            missing = [netlist.connections[inst].get(name) for name in cell["inputs"]]
            missing = [item for item in missing if item is not None and item not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: values.get(netlist.connections[inst].get(name), 0) for name in cell["inputs"]}
            values[top] = eval(compiled[(master, pin)], {}, {"v": inputs}) & MASK
            stack.pop()
    return values


def write_edits(mapped_path, out_path):
    """The mapped patch as a list of gates for the layout session."""
    libraries = os.environ["SLOW_LIBS"].split()
    cells = read_liberty([path for path in libraries if "_RVT_" in path])
    mapped = read_verilog(mapped_path, cells)
    with open(out_path, "w") as handle:
        for number, (inst, pins) in enumerate(sorted(mapped.connections.items())):
            master = mapped.masters[inst]
            if master == "ASSIGN":
                handle.write(f"alias {pins['Y']} {pins['A']}\n")
                continue
            if master not in cells:
                sys.exit(f"a1_patch: {inst} is a {master}, which is no spare type")
            words = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"gate g_{number} {master} {words}\n")
    print(f"a1_patch: {len(mapped.connections)} mapped gates and aliases in {out_path}", flush=True)


def cut_name(netlist, cells, driver):
    """Variable name of a net that a cone stops at, or None for a gate that the cone goes through."""
    inst, pin = driver
    if inst == "PORT":
        return "port:" + plain(pin)
    master = netlist.masters[inst]
    if master == "ASSIGN":
        return None
    cell = cells.get(master)
    if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
        return "register:" + register_key(inst) + "/" + pin
    return None


def gate_inputs_of(netlist, cells, inst):
    if netlist.masters[inst] == "ASSIGN":
        return [netlist.connections[inst]["A"]]
    return [netlist.connections[inst][name] for name in cells[netlist.masters[inst]]["inputs"]
            if netlist.connections[inst].get(name)]


def supports(netlist, cells, numbers):
    """For every net, the variables that its cone reaches, as bits of one integer."""
    found = {}
    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in found:
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if top.startswith("1'b") or driver is None:
                found[top] = 0
                stack.pop()
                continue
            name = cut_name(netlist, cells, driver)
            if name is not None:
                found[top] = 1 << numbers.setdefault(name, len(numbers))
                stack.pop()
                continue
            inputs = gate_inputs_of(netlist, cells, driver[0])
            missing = [item for item in inputs if item not in found]
            if missing:
                stack.extend(missing)
                continue
            mask = 0
            for item in inputs:
                mask |= found[item]
            found[top] = mask
            stack.pop()
    return found


def truth_table(netlist, cells, compiled, net, order):
    """The net's function over every value of the variables in order, as one integer."""
    size = 1 << len(order)
    full = (1 << size) - 1
    patterns = {}
    for index, name in enumerate(order):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= unit << start
        patterns[name] = pattern
    values = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top.startswith("1'b"):
            values[top] = full if top == "1'b1" else 0
            stack.pop()
            continue
        driver = netlist.driver.get(top)
        if driver is None:
            values[top] = 0
            stack.pop()
            continue
        name = cut_name(netlist, cells, driver)
        if name is not None:
            values[top] = patterns[name]
            stack.pop()
            continue
        inst, pin = driver
        missing = [item for item in gate_inputs_of(netlist, cells, inst) if item not in values]
        if missing:
            stack.extend(missing)
            continue
        if netlist.masters[inst] == "ASSIGN":
            values[top] = values[netlist.connections[inst]["A"]]
        else:
            cell = cells[netlist.masters[inst]]
            inputs = {name: values.get(netlist.connections[inst].get(name), 0) for name in cell["inputs"]}
            values[top] = eval(compiled[(netlist.masters[inst], pin)], {}, {"v": inputs}) & full
        stack.pop()
    return values[net], full


EXACT_LIMIT = 20


def same_function(first, first_net, second, second_net, inverted, context, limit=EXACT_LIMIT, wide=None):
    """Whether two nets of equal signature carry the same function (or its complement): proved over
    every value where their cones reach few variables or different ones, else taken where they reach
    the same ones, or as wide says where they reach more than can be proved."""
    cells, compiled, names, first_supports, second_supports = context
    first_support = first_supports.get(first_net, 0)
    second_support = second_supports.get(second_net, 0)
    both = first_support | second_support
    count = bin(both).count("1")
    if count > EXACT_LIMIT and wide is not None:
        return wide
    if count > EXACT_LIMIT or (count > limit and first_support == second_support):
        return first_support == second_support
    order = []
    while both:
        lowest = both & -both
        order.append(names[lowest.bit_length() - 1])
        both ^= lowest
    first_table, full = truth_table(first, cells, compiled, first_net, order)
    second_table, _ = truth_table(second, cells, compiled, second_net, order)
    return first_table == (full ^ second_table if inverted else second_table)


def main():
    if sys.argv[1] == "edits":
        write_edits(sys.argv[2], sys.argv[3])
        return
    a0_def, a1_netlist_path, out_dir = sys.argv[1:4]
    libraries = os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split()
    print("a1_patch: reading the libraries", flush=True)
    cells = read_liberty(libraries)
    compiled = {}
    for name, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                compiled[(name, pin)] = compile(python_expression(function), name, "eval")
    compiled[("ASSIGN", "Y")] = compile("v['A']", "assign", "eval")

    print(f"a1_patch: reading {a0_def}", flush=True)
    a0 = read_def(a0_def)
    a0.finish(cells)
    print(f"a1_patch: reading {a1_netlist_path}", flush=True)
    a1 = read_verilog(a1_netlist_path, cells)
    a1.finish(cells)

    # Sinks: data inputs of registers and macros, and output ports
    def sinks(netlist):
        found = {}
        for inst, pins in netlist.connections.items():
            cell = cells.get(netlist.masters[inst])
            if cell is None and netlist.masters[inst] != "ASSIGN":
                kind = "macro"
            elif cell is not None and cell["sequential"]:
                kind = "register"
            else:
                continue
            for pin, net in pins.items():
                if (cell is not None and pin in cell["outputs"]) or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if kind == "macro" and not re.match(r"(wen_in|ren_in|raddr_in|waddr_in|wdata_in|wmask_in)", pin):
                    continue
                found[(register_key(inst), pin)] = (inst, net)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                found[("PORT", port)] = ("PORT", netlist.port_nets[port])
        return found

    print("a1_patch: drawing signatures", flush=True)
    started = time.time()
    a0_values = signatures(a0, cells, compiled)
    a1_values = signatures(a1, cells, compiled)
    a0_sinks = sinks(a0)
    a1_sinks = sinks(a1)
    numbers = {}
    a0_supports = supports(a0, cells, numbers)
    a1_supports = supports(a1, cells, numbers)
    names = {index: name for name, index in numbers.items()}
    print(f"a1_patch: signatures and supports in {time.time() - started:.0f} s", flush=True)
    context = (cells, compiled, names, a1_supports, a0_supports)

    # Registers of A1 that A0 lacks
    a0_registers = {register_key(inst) for inst in a0.connections
                    if cells.get(a0.masters[inst], {}).get("sequential")}
    new_registers = sorted({register_key(inst) for inst in a1.connections
                            if cells.get(a1.masters[inst], {}).get("sequential")} - a0_registers)
    new_register_inst = {register_key(inst): inst for inst in a1.connections if register_key(inst) in new_registers}

    # Nets of A1 that depend on a new register
    new_outputs = {net for inst in new_register_inst.values() for pin, net in a1.connections[inst].items()
                   if pin in cells[a1.masters[inst]]["outputs"]}
    depends = {}

    def gate_inputs(inst):
        if a1.masters[inst] == "ASSIGN":
            return [a1.connections[inst]["A"]]
        cell = cells[a1.masters[inst]]
        return [a1.connections[inst][name] for name in cell["inputs"] if a1.connections[inst].get(name)]

    def depends_on_new(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depends:
                stack.pop()
                continue
            driver = a1.driver.get(top)
            if top in new_outputs:
                depends[top] = True
            elif driver is None or driver[0] == "PORT" or cells.get(a1.masters[driver[0]], {}).get("sequential") \
                    or (a1.masters[driver[0]] != "ASSIGN" and a1.masters[driver[0]] not in cells):
                depends[top] = False
            else:
                missing = [item for item in gate_inputs(driver[0]) if item not in depends]
                if missing:
                    stack.extend(missing)
                    continue
                depends[top] = any(depends[item] for item in gate_inputs(driver[0]))
            stack.pop()
        return depends[net]

    # Changed sinks. Synthesis may build a wide cone of unchanged logic on other variables than A0
    # has, so such a cone counts as unchanged on its signature alone, and equivalence judges it.
    changed = []
    for key, (inst, net) in sorted(a1_sinks.items()):
        if key[0] in new_registers:
            changed.append((key, inst, net, None))
            continue
        if key not in a0_sinks:
            sys.exit(f"a1_patch: A0 has no sink {key}")
        a0_net = a0_sinks[key][1]
        if a1_values.get(net, 0) != a0_values.get(a0_net, 0) or depends_on_new(net) \
                or not same_function(a1, net, a0, a0_net, False, context, 12, wide=True):
            changed.append((key, inst, net, a0_sinks[key]))
    removed = sorted(set(a0_registers) - {register_key(inst) for inst in a1.connections})
    removed = [name for name in removed if not name.startswith("spare_") and not name.startswith("scan_lockup")]
    if removed:
        sys.exit(f"a1_patch: A1 drops registers of A0: {removed[:5]}")
    print(f"a1_patch: {len(new_registers)} new registers, {sum(1 for item in changed if item[3])} changed sinks",
          flush=True)

    # Place of the patch: the changed sinks and the drivers of the new registers' loads
    anchors = [a0.places[item[3][0]] for item in changed if item[3] and item[3][0] in a0.places]
    anchor_x = sum(point[0] for point in anchors) / max(1, len(anchors))
    anchor_y = sum(point[1] for point in anchors) / max(1, len(anchors))

    # Index the nets of A0 by signature, leaving out constants, clocks and spare ties
    index = {}
    for net, value in a0_values.items():
        if value in (0, MASK) or net.startswith("clknet") or net.startswith("spare_"):
            continue
        driver = a0.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        if a0.masters[driver[0]].startswith("DLL") or driver[0].startswith("spare_"):
            continue
        place = a0.places.get(driver[0], (anchor_x, anchor_y))
        index.setdefault(value, []).append((math.hypot(place[0] - anchor_x, place[1] - anchor_y), net))
    for candidates in index.values():
        candidates.sort()

    # Walk each changed cone back to nets that A0 has
    inputs = {}
    gates = []
    seen = {}

    def name_input(a0_net):
        if a0_net not in inputs:
            inputs[a0_net] = f"a0_{len(inputs)}"
        return inputs[a0_net]

    def resolve(net):
        """Verilog expression for an A1 net inside the patch."""
        if net in seen:
            return seen[net]
        if net.startswith("1'b"):
            return net
        if net in new_outputs:
            seen[net] = "q_" + str(new_outputs_order.index(net))
            return seen[net]
        value = a1_values.get(net, 0)
        driver = a1.driver.get(net)
        if value in (0, MASK) and driver is not None and driver[0] != "PORT" and \
                a1.masters[driver[0]].startswith("TIE"):
            seen[net] = "1'b1" if value == MASK else "1'b0"
            return seen[net]
        if not depends_on_new(net):
            for inverted, key in ((False, value), (True, MASK ^ value)):
                for distance, a0_net in index.get(key, []):
                    if same_function(a1, net, a0, a0_net, inverted, context):
                        seen[net] = ("~" if inverted else "") + name_input(a0_net)
                        return seen[net]
        if driver is None or driver[0] == "PORT" or cells.get(a1.masters[driver[0]], {}).get("sequential"):
            sys.exit(f"a1_patch: no net of A0 carries {net}, driven by {driver}")
        inst, pin = driver
        master = a1.masters[inst]
        if master == "ASSIGN":
            seen[net] = resolve(a1.connections[inst]["A"])
            return seen[net]
        local = f"n_{len(seen)}"
        seen[net] = local
        cell = cells[master]
        nets = {name: resolve(a1.connections[inst][name]) for name in cell["inputs"]}
        gates.append((local, verilog_expression(cell["outputs"][pin], nets), master))
        return local

    new_outputs_order = sorted(new_outputs)
    outputs = []
    for key, inst, net, a0_sink in changed:
        outputs.append((key, inst, resolve(net), a0_sink))

    # Write the patch as a module of plain expressions
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "patch.sv"), "w") as handle:
        ports = list(inputs.values()) + [f"q_{k}" for k in range(len(new_outputs_order))] + \
            [f"d_{k}" for k in range(len(outputs))]
        handle.write(f"module a1_patch ({', '.join(ports)});\n")
        for name in list(inputs.values()) + [f"q_{k}" for k in range(len(new_outputs_order))]:
            handle.write(f"  input logic {name};\n")
        for k in range(len(outputs)):
            handle.write(f"  output logic d_{k};\n")
        for local, expression, master in gates:
            handle.write(f"  logic {local};\n")
        for local, expression, master in gates:
            handle.write(f"  assign {local} = {expression};\n")
        for k, (key, inst, expression, a0_sink) in enumerate(outputs):
            handle.write(f"  assign d_{k} = {expression};\n")
        handle.write("endmodule\n")

    # Write how the patch's ports meet A0
    with open(os.path.join(out_dir, "patch_ports.txt"), "w") as handle:
        for a0_net, port in inputs.items():
            handle.write(f"input {port} {a0_net}\n")
        for k, net in enumerate(new_outputs_order):
            inst, pin = a1.driver[net]
            handle.write(f"register q_{k} {register_key(inst)} {pin}\n")
        for k, (key, inst, expression, a0_sink) in enumerate(outputs):
            if a0_sink is None:
                handle.write(f"output d_{k} new {key[0]} {key[1]}\n")
            elif a0_sink[0] == "PORT":
                handle.write(f"output d_{k} port {key[1]} {a0_sink[1]}\n")
            else:
                handle.write(f"output d_{k} pin {a0_sink[0]} {key[1]}\n")
        for name in new_registers:
            inst = new_register_inst[name]
            clock = plain(a1.connections[inst].get("CLK", ""))
            handle.write(f"clock {name} {clock}\n")

    # Bar every cell of the libraries but the spare gates
    spare_cells = {f"{kind}_ASAP7_75t_R" for kind in SPARE_TYPES}
    with open(os.path.join(out_dir, "dont_use.txt"), "w") as handle:
        for name in sorted(cells):
            if name not in spare_cells and name.endswith("_ASAP7_75t_R"):
                handle.write(f"{name}\n")

    summary = {"new_registers": new_registers, "changed": [f"{key[0]}/{key[1]}" for key, *_ in changed],
               "inputs": len(inputs), "gates": len(gates)}
    with open(os.path.join(out_dir, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"a1_patch: {len(gates)} gates of A1 between {len(inputs)} nets of A0 and {len(outputs)} sinks", flush=True)
    for key, inst, expression, a0_sink in outputs:
        print(f"a1_patch: sink {key[0]}/{key[1]}", flush=True)


if __name__ == "__main__":
    main()
