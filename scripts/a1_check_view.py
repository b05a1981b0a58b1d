"""A1 as placed, for the floorplan and scan check."""

import re
import sys

FILL = re.compile(r"^\s+- \S+ (FILLER|DECAP)\S* ")


def main():
    source, target = sys.argv[1:3]
    print(f"a1_check_view: reading {source}", flush=True)
    with open(source) as handle:
        lines = handle.readlines()

    # Drop the fill cells, which placement had not yet added, and every signal wire
    kept = []
    section = None
    dropped_cells = 0
    routing = False
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and FILL.match(line):
            dropped_cells += 1
            continue
        if section == "NETS":
            if line.startswith("    - "):
                routing = False
            if re.match(r"\s+\+ ROUTED", line):
                routing = True
            if routing:
                if line.rstrip().endswith(";"):
                    kept.append("      ;\n")
                continue
        kept.append(line)

    # Count the components again
    for index, line in enumerate(kept):
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            kept[index] = f"COMPONENTS {int(match.group(1)) - dropped_cells} ;\n"
            break
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"a1_check_view: wrote {target} without {dropped_cells} fill cells and without signal wires", flush=True)


if __name__ == "__main__":
    main()
