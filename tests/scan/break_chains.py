#!/usr/bin/env python3
# ============================================================================
# break_chains.py                  Netlist copy with faulty scan chains
# ============================================================================
"""Writes a copy of a stitched netlist with two scan connections swapped
between chains 3 and 5 and chain 10 cut open, as a bad input that the scan
simulation must fail on.

Usage: break_chains.py NETLIST OUTPUT
"""

import re
import sys
from collections import defaultdict

CHAINS = 16
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.span(3)))
    return instances


def trace(instances):
    scan_loads = {}
    pass_loads = defaultdict(list)
    for index, (cell, name, pins, _) in enumerate(instances):
        # Spare cells stay off the chains, and their outputs are open.
        if name.startswith("spare_g"):
            continue
        if cell.startswith("sg13g2_sdf"):
            scan_loads.setdefault(pins["SCD"], []).append(index)
        elif BUFFERS.match(cell):
            pass_loads[pins["A"]].append((pins["X"], 0))
        elif INVERTERS.match(cell):
            pass_loads[pins["A"]].append((pins["Y"], 1))

    # Scan flop reached from a net through buffers and inverters, and
    # whether it sees the net inverted
    def next_flop(net):
        found, front, seen = [], [(net, 0)], set()
        while front:
            current, inverted = front.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [(flop, inverted) for flop in scan_loads.get(current, [])]
            front += [(output, inverted ^ flip) for output, flip in pass_loads.get(current, [])]
        if len(found) > 1:
            sys.exit(f"break_chains: net {net} reaches {len(found)} scan inputs")
        return found[0] if found else (None, 0)

    chains = []
    for chain in range(CHAINS):
        order, (flop, inverted) = [], next_flop(f"scan_in[{chain}]")
        while flop is not None:
            if inverted:
                sys.exit(f"break_chains: chain {chain} is inverted ahead of {instances[flop][1]}")
            order.append(flop)
            flop, inverted = next_flop(instances[flop][2]["Q"])
        chains.append(order)
    return chains


def replace_pin(text, edits, instance, pin, net):
    if net.startswith("\\"):
        net += " "
    start, end = instance[3]
    body = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    edits.append((start, end, body))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    instances = parse(text)
    chains = trace(instances)
    print("break_chains: traced lengths", " ".join(str(len(order)) for order in chains))

    # Swap the scan inputs of the 100th flops of chains 3 and 5
    first = instances[chains[3][99]]
    second = instances[chains[5][99]]
    edits = []
    replace_pin(text, edits, first, "SCD", second[2]["SCD"])
    replace_pin(text, edits, second, "SCD", first[2]["SCD"])

    # Cut chain 10 ahead of its 150th flop
    cut = instances[chains[10][149]]
    replace_pin(text, edits, cut, "SCD", "1'b0")

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(sys.argv[2], "w").write(text)
    print(f"break_chains: swapped the scan inputs of {first[1]} and {second[1]}, cut {cut[1]}")


if __name__ == "__main__":
    main()
