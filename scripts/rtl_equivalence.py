#!/usr/bin/env python3
"""Register-by-register equivalence of two RTL trees with Yosys, every clock gate taken as a wire."""

import argparse
import json
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from gate_registers import SCRIPTS, write_macro_stubs


def fail(message):
    print(f"rtl_equivalence: FAIL {message}")
    sys.exit(1)


def elaborate(name, rtl_files, stubs):
    """Return the Yosys commands that read one tree, flatten it and store it as module NAME."""
    sources = " ".join(str(Path(path).resolve()) for path in rtl_files if Path(path).name != "clock_gate.sv")
    return [
        "design -reset",
        f"read_verilog {stubs} {SCRIPTS / 'kit_cell_stubs.v'}",
        f"read_slang --threads 1 --ignore-assertions --top idmap {sources} {SCRIPTS / 'clock_gate_wire.sv'}",
        "hierarchy -top idmap",
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "async2sync",
        "opt_clean",
        "expose -evert idmap/t:fakeregfile_*",
        f"rename idmap {name}",
        f"design -stash {name}",
    ]


def registers(module):
    """Map each flip-flop output bit to (register name, clock port) in a flat module."""
    names = {}
    for wire, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if bit not in names or wire.count(".") > names[bit].count("."):
                names[bit] = wire
    ports = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for bit in entry["bits"]:
                ports[bit] = port
    found = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "Q" in cell["connections"] and "CLK" in cell["connections"]:
            clock = ports.get(cell["connections"]["CLK"][0], "internal")
            for bit in cell["connections"]["Q"]:
                found[bit] = (names.get(bit, f"bit {bit}"), clock)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="RTL of the reference revision")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL under check")
    parser.add_argument("--seq", type=int, default=1)
    parser.add_argument("--reuse", action="store_true", help="read the last proof in --out again")
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Build the proof script
    stubs = out / "macro_stubs.v"
    write_macro_stubs(arguments.models, stubs)
    script = elaborate("reference", arguments.reference, stubs) + elaborate("revised", arguments.rtl, stubs)
    script += [
        "design -reset",
        "design -copy-from reference -as reference reference",
        "design -copy-from revised -as revised revised",
        f"write_json {out / 'sides.json'}",
        "equiv_make reference revised equivalence",
        "hierarchy -top equivalence",
        "opt_clean",
        "equiv_struct",
        f"equiv_simple -seq {arguments.seq}",
        "equiv_induct",
        f"tee -o {out / 'status.txt'} equiv_status",
        f"write_json {out / 'equivalence.json'}",
    ]
    (out / "equivalence.ys").write_text("\n".join(script) + "\n")

    # Prove
    if not arguments.reuse:
        print("rtl_equivalence: elaborating both trees and proving with Yosys")
        result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "equivalence.ys")],
                                stdout=subprocess.DEVNULL)
        if result.returncode != 0:
            print("\n".join((out / "yosys.log").read_text().splitlines()[-5:]))
            fail(f"Yosys stopped, see {out / 'yosys.log'}")
    for line in (out / "status.txt").read_text().splitlines():
        if "Of those cells" in line:
            print(f"rtl_equivalence: {line.strip()}")

    # Compare the clock of each register that both sides name
    sides = json.loads((out / "sides.json").read_text())["modules"]
    reference = registers(sides["reference"])
    revised = registers(sides["revised"])
    reference_clock = {name: clock for name, clock in reference.values() if not name.startswith("bit ")}
    revised_clock = {name: clock for name, clock in revised.values() if not name.startswith("bit ")}
    reclocked = sorted(name for name in set(reference_clock) & set(revised_clock)
                       if reference_clock[name] != revised_clock[name])

    # Read the proof at each flip-flop output of the reference side
    module = json.loads((out / "equivalence.json").read_text())["modules"]["equivalence"]
    flip_flops = registers(module)
    proved = defaultdict(int)
    unproved = defaultdict(int)
    other_unproved = 0
    for cell in module["cells"].values():
        if cell["type"] != "$equiv":
            continue
        connections = cell["connections"]
        register = flip_flops.get(connections["A"][0])
        if connections["A"] == connections["B"]:
            if register:
                proved[register] += 1
        elif register:
            unproved[register] += 1
        else:
            other_unproved += 1
    # Flip-flops without a name (read address stages of the word arrays) are no proof point, and
    # stay free inputs in the cones of the points that read them
    unnamed = sum(1 for name, clock in reference.values() if name.startswith("bit "))
    unchecked = len(reference) - unnamed - sum(proved.values()) - sum(unproved.values())

    # Report
    for name, clock in sorted(unproved):
        print(f"rtl_equivalence: unproved {name} on {clock} ({unproved[name, clock]} flip-flops)")
    for name in reclocked[:20]:
        print(f"rtl_equivalence: {name} is on {reference_clock[name]} in the reference and on {revised_clock[name]}")
    fully_proved = [register for register in proved if register not in unproved]
    print(f"rtl_equivalence: {len(fully_proved)} registers proved ({sum(proved.values())} flip-flops), "
          f"{len(unproved)} unproved ({sum(unproved.values())} flip-flops), {len(reclocked)} on another clock, "
          f"{unchecked} named flip-flops without a proof point, {unnamed} unnamed, {other_unproved} other points unproved, "
          f"{time.time() - started:.0f} s")
    if not fully_proved:
        fail("no register was proved")
    if unproved or reclocked or unchecked or other_unproved:
        fail("some registers or points are not proved equal")
    print("rtl_equivalence: PASS")


if __name__ == "__main__":
    main()
