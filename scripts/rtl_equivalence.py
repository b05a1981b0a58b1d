#!/usr/bin/env python3
"""Register-by-register equivalence of two RTL trees with Yosys, every clock gate taken as a wire."""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from gate_registers import SCRIPTS, write_macro_stubs


def fail(message):
    print(f"rtl_equivalence: FAIL {message}")
    sys.exit(1)


def run_yosys(out, step):
    """Run one Yosys script of the output folder and stop on its failure."""
    log = out / f"{step}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(out / f"{step}.ys")], stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-5:]))
        fail(f"Yosys stopped, see {log}")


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


# Per-entry registers that the clock gating moved into generate blocks, for example
# id_group[11].id_entry[1].entry_head, which is word 11 * 4 + 1 of the reference's head array
GENERATE_ENTRY = re.compile(r"^(?P<scope>(?:.*\.)?)(?P<kind>[A-Za-z0-9]+)_group\[(?P<group>\d+)\]"
                            r"\.(?P=kind)_entry\[(?P<member>\d+)\]\.entry_(?P<field>[A-Za-z0-9_]+)$")


def name_map(reference, revised):
    """Map each per-entry wire of the revised side to the array word of the reference that it replaces."""
    entries = {}
    members = defaultdict(set)
    for name in revised["netnames"]:
        match = GENERATE_ENTRY.match(name)
        if match:
            entries[name] = match
            members[match["scope"], match["kind"]].add(int(match["member"]))

    # The entries per group come from the generate loop itself, which must count from zero
    for (scope, kind), found in members.items():
        if found != set(range(len(found))):
            fail(f"{scope}{kind}_entry holds members {sorted(found)}, not 0 to {len(found) - 1}")

    renames = {}
    for name, match in sorted(entries.items()):
        size = len(members[match["scope"], match["kind"]])
        word = int(match["group"]) * size + int(match["member"])
        target = f"{match['scope']}{match['field']}[{word}]"
        width = len(revised["netnames"][name]["bits"])
        # Leave the entry alone where the reference has no such word, as for the free map's
        # bits, which pair through the packed vector that both sides still name
        if target not in reference["netnames"]:
            continue
        if len(reference["netnames"][target]["bits"]) != width:
            fail(f"{name} has {width} bits and {target} of the reference has "
                 f"{len(reference['netnames'][target]['bits'])}")
        if target in revised["netnames"] or target in renames.values():
            fail(f"{target} is already named on the revised side, so {name} can't take it")
        renames[name] = target
    return renames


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

    # Elaborate both trees
    stubs = out / "macro_stubs.v"
    write_macro_stubs(arguments.models, stubs)
    script = elaborate("reference", arguments.reference, stubs) + elaborate("revised", arguments.rtl, stubs)
    script += [
        "design -reset",
        "design -copy-from reference -as reference reference",
        "design -copy-from revised -as revised revised",
        f"write_rtlil {out / 'elaborated.il'}",
        f"write_json {out / 'elaborated.json'}",
    ]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    if not arguments.reuse:
        print("rtl_equivalence: elaborating both trees with Yosys")
        run_yosys(out, "elaborate")

    # Pair the per-entry registers of the generate blocks with the reference's array words
    elaborated = json.loads((out / "elaborated.json").read_text())["modules"]
    renames = name_map(elaborated["reference"], elaborated["revised"])
    del elaborated
    (out / "name_map.txt").write_text("".join(f"{name} {target}\n" for name, target in renames.items()))
    print(f"rtl_equivalence: {len(renames)} revised wires renamed after the reference's array words, "
          f"see {out / 'name_map.txt'}")

    # Pair the two sides by name
    script = [f"read_rtlil {out / 'elaborated.il'}", "cd revised"]
    script += [f"rename {name} {target}" for name, target in renames.items()]
    script += [
        "cd ..",
        f"write_json {out / 'sides.json'}",
        "equiv_make reference revised equivalence",
        f"write_rtlil {out / 'paired.il'}",
        f"write_json {out / 'paired.json'}",
    ]
    (out / "pair.ys").write_text("\n".join(script) + "\n")
    if not arguments.reuse:
        print("rtl_equivalence: pairing the registers of both sides with Yosys")
        run_yosys(out, "pair")

    # Count the reference's flip-flops
    sides = json.loads((out / "sides.json").read_text())["modules"]
    reference = registers(sides["reference"])
    del sides

    # Find the partner of each flip-flop as equiv_make paired them, before any proof merges the sides
    module = json.loads((out / "paired.json").read_text())["modules"]["equivalence"]
    flip_flops = registers(module)
    reference_bits = set()
    revised_bits = set()
    for cell_name, cell in module["cells"].items():
        if "Q" in cell["connections"] and "CLK" in cell["connections"]:
            if cell_name.endswith("_gate"):
                revised_bits.update(cell["connections"]["Q"])
            else:
                reference_bits.update(cell["connections"]["Q"])
    partnered = set()
    reclocked = {}
    for cell in module["cells"].values():
        if cell["type"] != "$equiv":
            continue
        for gold, gate in zip(cell["connections"]["A"], cell["connections"]["B"]):
            partnered.update((gold, gate))
            if gold in flip_flops and gate in revised_bits and flip_flops[gold][1] != flip_flops[gate][1]:
                reclocked[flip_flops[gold][0].removesuffix("_gold")] = (flip_flops[gold][1], flip_flops[gate][1])
    unpaired = {"reference": defaultdict(int), "revised": defaultdict(int)}
    unpaired_unnamed = {"reference": 0, "revised": 0}
    for side, bits in (("reference", reference_bits), ("revised", revised_bits)):
        for bit in bits - partnered:
            name = flip_flops[bit][0]
            if name.startswith("bit "):
                unpaired_unnamed[side] += 1
            else:
                unpaired[side][name.removesuffix("_gold").removesuffix("_gate")] += 1
    del module

    # Stop before the proof if a named flip-flop has no partner, since it can't be proved
    for side in unpaired:
        for name in sorted(unpaired[side])[:20]:
            print(f"rtl_equivalence: {side} {name} has no partner ({unpaired[side][name]} flip-flops)")
        print(f"rtl_equivalence: {sum(unpaired[side].values())} named {side} flip-flops without a partner, "
              f"{unpaired_unnamed[side]} unnamed")
    for name in sorted(reclocked)[:20]:
        print(f"rtl_equivalence: {name} is on {reclocked[name][0]} in the reference and on {reclocked[name][1]}")
    if unpaired["reference"] or unpaired["revised"]:
        fail("some named flip-flops have no partner on the other side")

    # Prove
    script = [
        f"read_rtlil {out / 'paired.il'}",
        "hierarchy -top equivalence",
        "opt_clean",
        "equiv_struct",
        f"equiv_simple -seq {arguments.seq}",
        "equiv_induct",
        f"tee -o {out / 'status.txt'} equiv_status",
        f"write_json {out / 'equivalence.json'}",
    ]
    (out / "equivalence.ys").write_text("\n".join(script) + "\n")
    if not arguments.reuse:
        print("rtl_equivalence: proving with Yosys")
        run_yosys(out, "equivalence")
    for line in (out / "status.txt").read_text().splitlines():
        if "Of those cells" in line:
            print(f"rtl_equivalence: {line.strip()}")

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
    fully_proved = [register for register in proved if register not in unproved]
    print(f"rtl_equivalence: {len(fully_proved)} registers proved ({sum(proved.values())} flip-flops), "
          f"{len(unproved)} unproved ({sum(unproved.values())} flip-flops), {len(reclocked)} on another clock, "
          f"{unchecked} named flip-flops without a proof point, {unnamed} unnamed, "
          f"{sum(unpaired['revised'].values())} named revised flip-flops without a partner, "
          f"{unpaired_unnamed['revised']} unnamed, "
          f"{other_unproved} other points unproved, "
          f"{time.time() - started:.0f} s")
    if not fully_proved:
        fail("no register was proved")
    if unproved or reclocked or unchecked or other_unproved:
        fail("some registers or points are not proved equal")
    print("rtl_equivalence: PASS")


if __name__ == "__main__":
    main()
