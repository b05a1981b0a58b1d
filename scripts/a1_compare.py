"""A1 against A0: wires of the untouched nets, cells, and clock latencies."""

import re
import statistics
import sys


def sections(path):
    """Text of each DEF section, and the NETS section by net."""
    texts = {}
    nets = {}
    current = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                current = words[0]
                texts[current] = []
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current == "NETS":
                if line.startswith("    - "):
                    name = line.split()[1]
                    nets[name] = [line]
                else:
                    nets[name].append(line)
            elif current is not None:
                texts[current].append(line)
    return texts, nets


def split_entry(lines):
    """A net's pins, in any order, and the text of its wires."""
    text = "".join(lines)
    head, plus, rest = text.partition("+")
    return frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)), plus + rest


def latencies(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            clock, pin, corner, value = line.split()
            table[(clock, corner, pin)] = float(value)
    return table


def main():
    a0_def, a1_def, routed_list, a0_latencies, a1_latencies = sys.argv[1:6]
    routed = {line.strip() for line in open(routed_list) if line.strip()}
    failures = 0

    print(f"a1_compare: reading {a0_def} and {a1_def}", flush=True)
    a0_texts, a0_nets = sections(a0_def)
    a1_texts, a1_nets = sections(a1_def)

    # Cells, pins and supply wiring must be A0's
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = a0_texts.get(section) == a1_texts.get(section)
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} {section.lower()}: "
              f"{len(a1_texts.get(section, []))} lines, {'equal to' if same else 'unlike'} A0's", flush=True)

    # Every net that was not routed again keeps its wires
    untouched = [name for name in a0_nets if name not in routed and name in a1_nets]
    changed = [name for name in untouched if split_entry(a0_nets[name]) != split_entry(a1_nets[name])]
    removed = [name for name in a0_nets if name not in a1_nets]
    stray = [name for name in a1_nets if name not in a0_nets and name not in routed]
    failures += bool(changed) + bool(stray)
    print(f"{'PASS' if not changed else 'FAIL'} untouched-nets: {len(untouched)} nets, "
          f"{len(changed)} with other wires or pins{', such as ' + ', '.join(changed[:3]) if changed else ''}",
          flush=True)
    print(f"{'PASS' if not stray else 'FAIL'} new-nets: {len(routed)} nets routed anew, "
          f"{len([name for name in a1_nets if name not in a0_nets])} of them new, {len(removed)} nets of A0 removed, "
          f"{len(stray)} new nets not routed", flush=True)

    # Clock latencies at the flops of each clock and corner
    before = latencies(a0_latencies)
    after = latencies(a1_latencies)
    for clock, corner in sorted({(key[0], key[1]) for key in before}):
        old = {key[2]: value for key, value in before.items() if key[:2] == (clock, corner)}
        new = {key[2]: value for key, value in after.items() if key[:2] == (clock, corner)}
        shared = [pin for pin in old if pin in new]
        shifts = sorted(((new[pin] - old[pin], pin) for pin in shared), key=lambda item: -abs(item[0]))
        print(f"Latency {clock} {corner}: A0 mean {statistics.mean(old.values()):.1f} ps, "
              f"{min(old.values()):.1f} to {max(old.values()):.1f} ps over {len(old)} flops; "
              f"A1 mean {statistics.mean(new.values()):.1f} ps, {min(new.values()):.1f} to {max(new.values()):.1f} ps "
              f"over {len(new)} flops; largest shift at a flop of A0 {shifts[0][0]:+.1f} ps ({shifts[0][1]})",
              flush=True)

    print(f"a1_compare: {'PASS' if failures == 0 else 'FAIL'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
