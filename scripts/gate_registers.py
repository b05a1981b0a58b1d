#!/usr/bin/env python3
"""Flip-flops behind each clock gate, and the bind file of the closed gate check."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PLAIN_PATH = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)*$")


def fail(message):
    print(f"gate_registers: FAIL {message}")
    sys.exit(1)


def write_macro_stubs(models, path):
    """Write ports-only boxes of the register file models, which Yosys can't elaborate."""
    text = []
    for model in models:
        header = re.search(r"^module\b.*?^\);", Path(model).read_text(), re.M | re.S)
        if not header:
            fail(f"no module header in {model}")
        text.append("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    Path(path).write_text("\n".join(text))


def read_design(rtl_files, models, out):
    """Elaborate the RTL with the clock gate as a box and return the flat top module."""
    write_macro_stubs(models, out / "macro_stubs.v")
    (out / "clock_gate_box.v").write_text(
        "(* blackbox *)\nmodule clock_gate (input clk, input enable, input test_enable, output gated_clk);\nendmodule\n")
    sources = " ".join(str(Path(name).resolve()) for name in rtl_files if Path(name).name != "clock_gate.sv")
    script = "\n".join([
        f"read_verilog {out / 'macro_stubs.v'} {out / 'clock_gate_box.v'} {SCRIPTS / 'kit_cell_stubs.v'}",
        f"read_slang --threads 1 --ignore-assertions --top idmap {sources}",
        "hierarchy -top idmap",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"write_json {out / 'design.json'}",
    ])
    (out / "extract.ys").write_text(script + "\n")
    print("gate_registers: elaborating the RTL with Yosys")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "extract.ys")])
    if result.returncode != 0:
        fail(f"Yosys stopped, see {out / 'yosys.log'}")
    return json.loads((out / "design.json").read_text())["modules"]["idmap"]


def public_names(module):
    """Map every net bit to the readable names that carry it, with the bit's place in each."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for place, bit in enumerate(net["bits"]):
            names[bit].append((name, place, len(net["bits"])))
    return names


def pick_name(candidates, gate):
    """Prefer the name that shares most scope with the gate, then the deepest, as the register is
    declared beside its gate. A deeper name can be a port of another unit that the register drives.
    Then prefer the narrowest net, since a wider one that holds the same bits can be an unpacked
    array, which the bound check can't take as a vector."""
    scope = gate.split(".")[:-1]

    def shared(name):
        count = 0
        for mine, theirs in zip(scope, name.split(".")[:-1]):
            if mine != theirs:
                break
            count += 1
        return count
    return sorted(candidates, key=lambda item: (-shared(item[0]), item[2], -item[0].count("."), len(item[0]), item[0]))[0]


def collect(module):
    """Return, for each gate with flip-flops, its registers as {name: (width, set of bits)}."""
    gates = {}
    gate_of_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "clock_gate":
            gates[name] = {}
            gate_of_clock[cell["connections"]["gated_clk"][0]] = name

    names = public_names(module)
    unnamed = 0

    # Flip-flops on a gated clock
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") or "CLK" not in cell["connections"] or kind.startswith("$mem"):
            continue
        gate = gate_of_clock.get(cell["connections"]["CLK"][0])
        if gate is None:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                unnamed += 1
                continue
            register, place, width = pick_name(names[bit], gate)
            gates[gate].setdefault(register, (width, set()))[1].add(place)

    # Word-wide memories left whole because their write ports have different clocks
    for name, cell in module["cells"].items():
        if not cell["type"].startswith("$mem"):
            continue
        parameters = cell["parameters"]
        memory = parameters["MEMID"].lstrip("\\")
        width = int(parameters["WIDTH"], 2)
        address_bits = int(parameters["ABITS"], 2)
        ports = int(parameters["WR_PORTS"], 2)
        clocks = cell["connections"]["WR_CLK"]
        addresses = cell["connections"]["WR_ADDR"]
        words_seen = defaultdict(set)
        for port in range(ports):
            gate = gate_of_clock.get(clocks[port])
            address = addresses[port * address_bits:(port + 1) * address_bits]
            if any(bit not in ("0", "1") for bit in address):
                if gate is not None:
                    fail(f"memory {memory} has a gated write port with a variable address")
                continue
            word = int("".join(reversed(address)), 2)
            words_seen[word].add(gate)
            if gate is not None:
                gates[gate][f"{memory}[{word}]"] = (width, set(range(width)))
        for word, word_gates in words_seen.items():
            if len(word_gates) > 1:
                fail(f"word {memory}[{word}] is written on more than one clock")

    if unnamed:
        fail(f"{unnamed} gated flip-flops carry no readable name")
    return {gate: registers for gate, registers in gates.items() if registers}


def write_outputs(gates, out):
    """Write the register list and the bind file, and return the flip-flop count."""
    flip_flops = 0
    listing = []
    binds = []
    for number, (gate, registers) in enumerate(sorted(gates.items())):
        if not PLAIN_PATH.match(gate):
            fail(f"gate name {gate} needs escaping")
        for register, (width, places) in sorted(registers.items()):
            if not PLAIN_PATH.match(register):
                fail(f"register name {register} needs escaping")
            mask = sum(1 << place for place in places)
            flip_flops += len(places)
            listing.append(f"{gate}\t{register}\t{len(places)}")
            binds.append(
                f"bind idmap gate_check #(.WIDTH({width}), .MASK({width}'h{mask:x}), .GATE(\"{gate}\"), "
                f".REGISTER(\"{register}\")) u_gate_check_{len(binds)} (\n"
                f"  .clk({gate}.clk), .enable({gate}.enable), .test_enable({gate}.test_enable), .value({register}),\n"
                f"  .reset_bypassed(scan_mode && (core_rst_n !== gate_rst_n))\n);\n")
    binds.append(f"bind idmap gate_summary #(.GATES({len(gates)}), .FLIP_FLOPS({flip_flops})) u_gate_summary ();\n")
    (out / "gate_registers.tsv").write_text("gate\tregister\tflip_flops\n" + "\n".join(listing) + "\n")
    (out / "gate_bind.sv").write_text("// Closed gate checks, one per register and gate\n\n" + "\n".join(binds))
    return flip_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    module = read_design(arguments.rtl, arguments.models, arguments.out)
    gates = collect(module)
    if not gates:
        fail("no clock gate drives a flip-flop")
    flip_flops = write_outputs(gates, arguments.out)
    print(f"gate_registers: {len(gates)} gates clock {flip_flops} flip-flops, listed in "
          f"{arguments.out / 'gate_registers.tsv'}")


if __name__ == "__main__":
    main()
