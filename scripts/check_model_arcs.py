#!/usr/bin/env python3
"""Timing model check"""

import concurrent.futures
import math
import os
import re
import subprocess
import sys

HANDOFF = os.environ.get("HANDOFF_DIR", "build/handoff")
FLOW = os.environ.get("FLOW_DIR", "build/flow")
WORK = os.path.join(HANDOFF, "model_arcs")
MODELS = [("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
CORNER_LIBS = {"ss": "SLOW_LIBS", "tt": "TYPICAL_LIBS", "ff": "FAST_LIBS"}
SESSIONS = 4
# Fill and tap cells have no timing view and stand as empty boxes
PHYSICAL_ONLY = r"module (DECAP|FILLER|TAPCELL)\w* not found"
OPTIMISM_PS = 2.0
PESSIMISM_PS = 10.0


def fail(message):
    print(f"model_arcs: FAIL {message}")
    sys.exit(1)


def commands(path):
    """Whole SDC commands, with continued lines joined."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]


# Port constraints of a mode, for the block and for the model in its wrapper
def write_constraints(mode):
    source = os.path.join(HANDOFF, f"idmap_{mode}.sdc")
    if not os.path.exists(source):
        fail(f"{source} is missing")
    block, wrapper = [], []
    for command in commands(source):
        if command.startswith(("set_driving_cell ", "current_design ")):
            continue
        command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
        block.append(command)
        # The model holds the inner case analysis and the macros' derates in its arcs already, and
        # its checks carry the derates, but its delays take them again from the design around it
        if "get_pins" in command or "get_lib_cells" in command:
            continue
        wrapper.append(command)
    paths = {}
    for name, lines in (("block", block), ("wrapper", wrapper)):
        paths[name] = os.path.join(WORK, f"{name}_{mode}.sdc")
        with open(paths[name], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return paths


# Wrapper netlist with the model in place of the block
def write_wrapper(netlist):
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;")
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                ports.append(match.groups())
    if not ports:
        fail(f"no port declarations in {netlist}")
    path = os.path.join(WORK, "wrapper.v")
    with open(path, "w") as handle:
        names = ", ".join(name for _, _, name in ports)
        handle.write(f"module idmap_wrapper ({names});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width or ''} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        handle.write(f"  idmap u_block (\n    {connections});\nendmodule\n")
    return path


def run_session(label, libraries, netlist, top, sdc, spef):
    table = os.path.join(WORK, f"{label}.txt")
    log = os.path.join(WORK, f"{label}.log")
    environment = dict(os.environ, ARCS_LIBS=" ".join(libraries), ARCS_NETLIST=netlist,
                       ARCS_TOP=top, ARCS_SDC=sdc, ARCS_SPEF=spef, ARCS_TABLE=table)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "scripts/model_arcs.tcl"], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=900)
    with open(log) as handle:
        text = handle.read()
    # A constraint that matches nothing would leave a port untimed in one of the two. The kit's
    # own Liberty warnings are known and left aside.
    kit = os.environ["LIB_DIR"]
    problems = [line for line in text.splitlines()
                if re.match(r"(Error|Warning)", line) and not re.search(PHYSICAL_ONLY, line)
                and kit not in line]
    if result.returncode != 0 or "model_arcs: wrote" not in text:
        return label, None, f"{label} session failed, see {log}"
    if problems:
        return label, None, f"{label}: {problems[0]}"
    return label, read_table(table), None


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                fail(f"unparsed line in {path}: {line.strip()}")
            slacks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return slacks


def agree(block, model):
    if math.isinf(block) or math.isinf(model):
        return math.isinf(block) and math.isinf(model)
    return -PESSIMISM_PS <= model - block <= OPTIMISM_PS


# Inputs bounded by a maximum delay that ignores clock latency, which a model can't hold
def asynchronous_inputs(mode):
    found = set()
    for command in commands(os.path.join(HANDOFF, f"idmap_{mode}.sdc")):
        if command.startswith("set_max_delay ") and "-ignore_clock_latency" in command:
            source = re.search(r"-from (\[list .*?\]\]|\[get_ports [^]]*\])", command)
            if source:
                found.update(re.findall(r"get_ports \{([^}]*)\}", source.group(1)))
    return found


def main():
    os.makedirs(WORK, exist_ok=True)
    netlist = os.path.join(FLOW, "6_final.v")
    spef = os.path.join(FLOW, "6_final.spef")
    for path in (netlist, spef):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    wrapper = write_wrapper(netlist)
    constraints = {mode: write_constraints(mode) for mode in sorted({mode for mode, _ in MODELS})}
    macros = os.environ["MACRO_LIBS"].split()

    # Time the routed block and each model, four sessions at a time
    jobs = []
    for mode, corner in MODELS:
        model = os.path.join(HANDOFF, f"idmap_{mode}_{corner}.lib")
        if not os.path.exists(model):
            fail(f"{model} is missing")
        cells = os.environ[CORNER_LIBS[corner]].split() + macros
        jobs.append((f"block_{mode}_{corner}", cells, netlist, "idmap", constraints[mode]["block"], spef))
        jobs.append((f"model_{mode}_{corner}", [model], wrapper, "idmap_wrapper",
                     constraints[mode]["wrapper"], ""))
    print(f"model_arcs: {len(jobs)} sessions in {WORK}")
    tables = {}
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        for label, table, error in pool.map(lambda job: run_session(*job), jobs):
            if error:
                fail(error)
            tables[label] = table

    # Compare setup and hold slack at every port
    arcs = 0
    misses = 0
    excused = 0
    for mode, corner in MODELS:
        block = tables[f"block_{mode}_{corner}"]
        model = tables[f"model_{mode}_{corner}"]
        asynchronous = asynchronous_inputs(mode)
        worst = 0.0
        model_misses = 0
        for port in sorted(set(block) | set(model)):
            if port not in block or port not in model:
                print(f"model_arcs: {mode} {corner} {port} only in the {'block' if port in block else 'model'}")
                model_misses += 1
                continue
            direction, block_max, block_min = block[port]
            _, model_max, model_min = model[port]
            for check, block_slack, model_slack in (("setup", block_max, model_max),
                                                    ("hold", block_min, model_min)):
                if math.isinf(block_slack) and math.isinf(model_slack):
                    continue
                if check == "setup" and port in asynchronous:
                    excused += 1
                    print(f"model_arcs: {mode} {corner} input {port} setup: asynchronous, not compared "
                          f"(block {block_slack:.1f} ps, model {model_slack:.1f} ps)")
                    continue
                arcs += 1
                if not agree(block_slack, model_slack):
                    model_misses += 1
                    print(f"model_arcs: {mode} {corner} {direction} {port} {check}: "
                          f"block {block_slack:.1f} ps, model {model_slack:.1f} ps")
                else:
                    worst = max(worst, abs(block_slack - model_slack))
        misses += model_misses
        print(f"model_arcs: {mode} {corner}: {len(block)} ports, {model_misses} outside the tolerance, "
              f"largest difference within it {worst:.1f} ps")

    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"model_arcs: {verdict} {len(MODELS)} models, {arcs} arcs, {misses} outside the tolerance "
          f"(model at most {OPTIMISM_PS:g} ps optimistic, {PESSIMISM_PS:g} ps pessimistic), "
          f"{excused} asynchronous")
    sys.exit(0 if misses == 0 else 1)


if __name__ == "__main__":
    main()
