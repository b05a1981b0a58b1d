#!/usr/bin/env python3
# Power by group

import argparse
import json
import re
import sys

GROUPS = [
    ("clock_tree", "Clock tree cells and wires"),
    ("register_clock_pins", "Register clock pins"),
    ("register_other", "Registers, other power"),
    ("combinational", "Combinational logic"),
    ("hold_buffers", "Hold buffers"),
    ("spares", "Spares"),
    ("register_files", "Register files"),
    ("leakage", "Leakage, all cells"),
]
INSTANCE_COLUMNS = ["instance", "cell", "liberty", "macro", "sequential", "clock_tree",
                    "internal_w", "switching_w", "leakage_w"]
REGISTER_COLUMNS = ["instance", "cell", "clock_pin_internal_w", "switching_w"]
SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class TableError(Exception):
    pass


def read_table(path, columns, numbers):
    try:
        with open(path) as table:
            lines = table.read().split("\n")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != columns:
        raise TableError(f"{path} does not start with the header {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for column in numbers:
            try:
                row[column] = float(row[column])
            except ValueError:
                raise TableError(f"{path} line {number}: {column} is '{row[column]}', not a number")
        if row["instance"] in rows:
            raise TableError(f"{path} line {number} repeats {row['instance']}")
        rows[row["instance"]] = row
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def group_of(row, hold_name, spare_name):
    if row["macro"] == "1":
        return "register_files"
    if spare_name.match(row["instance"]):
        return "spares"
    if hold_name.match(row["instance"]):
        return "hold_buffers"
    if row["clock_tree"] == "1":
        return "clock_tree"
    if row["sequential"] == "1":
        return "registers"
    return "combinational"


def signoff_power(path, grade):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise TableError(f"cannot read the sign-off report {path}: {error}")
    if report.get("name") != grade:
        raise TableError(f"{path} is the report of {report.get('name')}, not of {grade}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise TableError(f"the power check of {path} is '{status}', not pass")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise TableError(f"{path} gives no power_mw")
    return float(power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-instances", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--hold-name", default=r"hold\d+$")
    parser.add_argument("--spare-name", default=r"spare_\d+_\d+_\d+$")
    options = parser.parse_args()
    hold_name = re.compile(options.hold_name)
    spare_name = re.compile(options.spare_name)

    # Read the flow's tables and the sign-off figures
    try:
        print(f"power_groups: reading {options.instances}")
        cells = read_table(options.instances, INSTANCE_COLUMNS, INSTANCE_COLUMNS[6:])
        print(f"power_groups: reading {options.registers}")
        registers = read_table(options.registers, REGISTER_COLUMNS, REGISTER_COLUMNS[2:])
        print(f"power_groups: reading {options.signoff_report}")
        signoff_mw = signoff_power(options.signoff_report, options.grade)
        print(f"power_groups: reading {options.signoff_instances}")
        signoff_cells = read_table(options.signoff_instances, SIGNOFF_COLUMNS, SIGNOFF_COLUMNS[2:])
    except TableError as error:
        print(f"power_groups: FAIL {error}")
        return 1

    # Hold both tables to one set of instances, so that a cut table is never summed
    missing = sorted(signoff_cells.keys() - cells.keys())
    extra = sorted(cells.keys() - signoff_cells.keys())
    if missing or extra:
        print(f"power_groups: FAIL the flow's table lacks {len(missing)} and adds {len(extra)} of the sign-off's "
              f"{len(signoff_cells)} instances, such as {(missing + extra)[0]}")
        return 1
    physical = sum(1 for row in cells.values() if row["liberty"] != "1")
    print(f"power_groups: {len(cells)} instances, {physical} of them without power (fillers, taps), "
          f"{len(registers)} registers")

    # Sum the flow's power by group
    flow = dict.fromkeys((key for key, _ in GROUPS), 0.0)
    signoff = dict.fromkeys(list(flow) + ["registers"], 0.0)
    counts = dict.fromkeys(signoff, 0)
    clocked = set()
    for name, row in cells.items():
        group = group_of(row, hold_name, spare_name)
        counts[group] += row["liberty"] == "1"
        dynamic = row["internal_w"] + row["switching_w"]
        flow["leakage"] += row["leakage_w"]
        other = signoff_cells[name]
        signoff["leakage"] += other["leakage_w"]
        signoff[group] += other["internal_w"] + other["switching_w"]
        if group != "registers":
            flow[group] += dynamic
            continue
        if name not in registers:
            print(f"power_groups: FAIL register {name} has no clock-pin power in {options.registers}")
            return 1
        clocked.add(name)
        flow["register_clock_pins"] += registers[name]["clock_pin_internal_w"]
        flow["register_other"] += dynamic - registers[name]["clock_pin_internal_w"]
    counts["register_clock_pins"] = counts["register_other"] = counts["registers"]
    counts["leakage"] = sum(1 for row in cells.values() if row["leakage_w"] > 0)
    unclassified = sorted(name for name in registers if name not in clocked and not spare_name.match(name))
    if unclassified:
        print(f"power_groups: FAIL {len(unclassified)} entries of {options.registers} are not registers here, "
              f"such as {unclassified[0]}")
        return 1
    silenced = [name for name in clocked if registers[name]["switching_w"] != 0]
    if silenced:
        print(f"power_groups: FAIL {len(silenced)} registers still switch their outputs with their other pins "
              f"silenced, such as {silenced[0]}")
        return 1
    absent = [label for key, label in GROUPS if counts[key] == 0]
    if absent:
        print(f"power_groups: FAIL no instance falls in {', '.join(absent)}")
        return 1

    # Write the table, with the sign-off's own instance power beside each group
    total = sum(flow.values())
    lines = [f"Power by group, {options.grade}, flow's report on the sustained run at the typical corner",
             "",
             f"{'group':28} {'instances':>9} {'mW':>9} {'%':>6} {'sign-off mW':>12}"]
    for key, label in GROUPS:
        shown = "" if key in ("register_clock_pins", "register_other") else f"{signoff[key] * 1e3:12.3f}"
        lines.append(f"{label:28} {counts[key]:9d} {flow[key] * 1e3:9.3f} {100 * flow[key] / total:6.1f} {shown:>12}")
        if key == "register_other":
            registers_mw = (flow["register_clock_pins"] + flow["register_other"]) * 1e3
            lines.append(f"{'Registers together':28} {counts['registers']:9d} {registers_mw:9.3f} "
                         f"{100 * registers_mw / total / 1e3:6.1f} {signoff['registers'] * 1e3:12.3f}")
    difference = 100 * (total * 1e3 - signoff_mw) / signoff_mw
    lines += [f"{'Sum':28} {len(cells) - physical:9d} {total * 1e3:9.3f} {100.0:6.1f} {sum(signoff.values()) * 1e3:12.3f}",
              f"{'Sign-off power_mw':28} {'':9} {signoff_mw:9.3f}",
              f"{'Difference':28} {'':9} {difference:+8.2f}%"]
    with open(options.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Judge the sum against the sign-off figure
    verdict = f"sum {total * 1e3:.3f} mW against sign-off power_mw {signoff_mw:.3f} mW ({difference:+.2f}%, " \
              f"at most {options.tolerance_pct:g}%)"
    if abs(difference) > options.tolerance_pct:
        print(f"power_groups: FAIL {verdict}")
        return 1
    print(f"power_groups: PASS {verdict}, {len(GROUPS)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
