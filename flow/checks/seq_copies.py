#!/usr/bin/env python3
"""Sequencer copy separation check."""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
DATA_PINS = {"D"}
TRANSPARENT = re.compile(r"^sg13g2_(buf|inv|dlygate)")
COPY = re.compile(r"^u_seq\.u_copy([0-9])\.")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Return the cells as {name: (type, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in (
                "input", "output", "wire", "inout", "assign", "endmodule", "module", "reg"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell_type, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if net:
                connections[pin] = net
        cells[name] = (cell_type, connections)
    return cells


def copy_of(name):
    match = COPY.match(name)
    return int(match.group(1)) if match else None


def is_flop(cell_type):
    return cell_type.startswith("sg13g2_df") or cell_type.startswith("sg13g2_sdf")


def main():
    if len(sys.argv) != 2:
        print("usage: seq_copies.py NETLIST")
        return 2
    cells = read_netlist(sys.argv[1])
    print(f"seq_copies: {len(cells)} cells read from {sys.argv[1]}")

    loads = defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")):
                loads[net].append((name, pin))

    copy_flops = defaultdict(int)
    for name, (cell_type, pins) in cells.items():
        if is_flop(cell_type) and copy_of(name) is not None:
            copy_flops[copy_of(name)] += 1
    print("seq_copies: flops per copy " + ", ".join(
        f"u_copy{copy} {count}" for copy, count in sorted(copy_flops.items())))
    if sorted(copy_flops) != [0, 1, 2]:
        print("FAIL the three sequencer copies are not all in the netlist")
        return 1

    def reached(net, through_logic):
        """Copies whose flops take this net on a data pin."""
        copies = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, ()):
                cell_type, pins = cells[load]
                if is_flop(cell_type):
                    if pin in DATA_PINS and copy_of(load) is not None:
                        copies.add(copy_of(load))
                elif through_logic or TRANSPARENT.match(cell_type):
                    pending.extend(out for pin_name, out in pins.items() if pin_name in OUTPUT_PINS)
        return copies

    # Gates of one copy reach only that copy's flops, through any logic
    # Gates outside the copies feed at most one copy's flops directly
    faults = 0
    checked = 0
    for name, (cell_type, pins) in cells.items():
        if is_flop(cell_type) or TRANSPARENT.match(cell_type) or cell_type.startswith("RM_IHPSG13"):
            continue
        own = copy_of(name)
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        copies = set()
        for net in outputs:
            copies |= reached(net, own is not None)
        checked += 1
        if own is not None and copies - {own}:
            faults += 1
            if faults <= 10:
                print(f"FAIL {name} in u_copy{own} feeds flops of u_copy{sorted(copies - {own})}")
        elif own is None and len(copies) > 1:
            faults += 1
            if faults <= 10:
                print(f"FAIL {name} outside the copies feeds flops of u_copy{sorted(copies)}")
    print(f"seq_copies: {checked} gates checked, {faults} shared between copies")
    if faults:
        return 1
    print("seq_copies: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
