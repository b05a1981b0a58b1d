"""A1 routes spliced into the edited layout."""

import re
import sys


def net_entries(path):
    """Text of every entry of the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                entries[name] = [line]
            else:
                entries[name].append(line)
    return entries


def layer_shapes(entry):
    """Wire segments and vias of a net entry, by layer."""
    shapes = {}
    for line in entry:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+([^N+;]*)", line):
            layer, rest = match.group(1), match.group(2).strip()
            via = re.search(r"\)\s+(VIA\w+|\w+_via\w*)\s*$", rest)
            key = via.group(1) if via else layer
            shapes.setdefault(key, set()).add(rest)
    return shapes


def main():
    edited, routes, routed_list, start, target = sys.argv[1:6]
    routed = [line.strip() for line in open(routed_list) if line.strip()]
    print(f"a1_splice: {len(routed)} nets from {routes}", flush=True)
    new_entries = net_entries(routes)
    missing = [name for name in routed if name not in new_entries]
    if missing:
        sys.exit(f"a1_splice: the routes lack {len(missing)} nets, such as {missing[:3]}")

    # Copy the edited layout, each routed net's entry taken from the routes
    wanted = set(routed)
    replaced = 0
    with open(edited) as source, open(target, "w") as out:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
                skipping = False
            elif inside and line.startswith("    - "):
                name = line.split()[1]
                skipping = name in wanted
                if skipping:
                    out.writelines(new_entries[name])
                    replaced += 1
                    continue
            elif inside and skipping:
                continue
            out.write(line)
    if replaced != len(wanted):
        sys.exit(f"a1_splice: {replaced} of {len(wanted)} routed nets found in {edited}")
    print(f"a1_splice: wrote {target} with {replaced} nets routed anew", flush=True)

    # Tell which layers and vias the change moves
    old_entries = net_entries(start)
    changed = {}
    for name in routed:
        before = layer_shapes(old_entries.get(name, []))
        after = layer_shapes(new_entries[name])
        for key in set(before) | set(after):
            if before.get(key, set()) != after.get(key, set()):
                removed = len(before.get(key, set()) - after.get(key, set()))
                added = len(after.get(key, set()) - before.get(key, set()))
                total = changed.setdefault(key, [0, 0])
                total[0] += removed
                total[1] += added
    for key in sorted(changed):
        print(f"A1 layer {key}: {changed[key][0]} shapes removed, {changed[key][1]} added", flush=True)
    print(f"A1 layers changed: {' '.join(sorted(changed))}", flush=True)


if __name__ == "__main__":
    main()
