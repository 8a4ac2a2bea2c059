#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys

CHAINS = 8
CORE_CHAINS = 7
TRANSPARENT = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>.)",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}


def read_directions(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    module = None
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for statement in re.split(r";", re.sub(r"//[^\n]*", "", text)):
            words = statement.split()
            if not words:
                continue
            heads = [i for i, word in enumerate(words) if word in ("module", "primitive")]
            if heads and heads[-1] + 1 < len(words):
                index = heads[-1]
                module = re.split(r"[\s(#]", words[index + 1])[0]
                outputs.setdefault(module, set())
                continue
            if module and words[0] == "output":
                names = re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:])).replace(",", " ")
                for name in names.split():
                    if name not in ("reg", "wire", "logic"):
                        outputs[module].add(name)
    return outputs


def parse_expression(items):
    """Net names of one connection, most significant first."""
    nets = []
    index = 0
    while index < len(items):
        kind, text = items[index]
        if kind in ("name", "escaped"):
            name = text
            if index + 1 < len(items) and items[index + 1][1] == "[":
                close = index + 1
                while items[close][1] != "]":
                    close += 1
                select = "".join(t for _, t in items[index + 1:close + 1])
                name = name + select
                index = close
            nets.append(name)
        elif kind == "const":
            nets.append("'" + text)
        index += 1
    return nets


def read_netlist(path, top, outputs):
    with open(path, errors="replace") as handle:
        text = handle.read()
    stream = list(tokens(text))
    netlist = Netlist()
    position = 0
    length = len(stream)

    # Find the top module
    while position < length:
        if stream[position] == ("name", "module") and stream[position + 1][1] == top:
            break
        position += 1
    else:
        raise SystemExit(f"scan: module {top} not found in {path}")
    while stream[position][1] != ";":
        position += 1
    position += 1

    # Read declarations and instances up to endmodule
    while position < length:
        if stream[position][1] == "endmodule":
            break
        statement = []
        while stream[position][1] != ";":
            statement.append(stream[position])
            position += 1
        position += 1
        if not statement:
            continue
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            names = [t for k, t in statement[1:] if k in ("name", "escaped")]
            width = None
            if statement[1][1] == "[":
                msb = int(statement[2][1])
                lsb = int(statement[4][1])
                width = (msb, lsb)
            for name in names:
                if width:
                    step = 1 if width[1] >= width[0] else -1
                    for bit in range(width[0], width[1] + step, step):
                        netlist.ports[f"{name}[{bit}]"] = head
                else:
                    netlist.ports[name] = head
            continue
        if head in ("wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            equal = [t for _, t in statement].index("=")
            left = parse_expression(statement[1:equal])
            right = parse_expression(statement[equal + 1:])
            for target, source in zip(left, right):
                name = f"assign {target}"
                netlist.cells[name] = ("assign", {"A": source, "X": target})
            continue

        # Instance: cell, optional parameters, name, connections
        cell = head
        index = 1
        if statement[index][1] == "#":
            depth = 0
            index += 1
            while True:
                if statement[index][1] == "(":
                    depth += 1
                elif statement[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        instance = statement[index][1]
        index += 2
        pins = {}
        while index < len(statement):
            if statement[index][1] == "." and index + 1 < len(statement):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 2
                close = start
                while close < len(statement):
                    if statement[close][1] == "(":
                        depth += 1
                    elif statement[close][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                nets = parse_expression(statement[start + 1:close])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                index = close
            index += 1
        netlist.cells[instance] = (cell, pins)

    # Connectivity
    for instance, (cell, pins) in netlist.cells.items():
        cell_outputs = {"X"} if cell == "assign" else outputs.get(cell)
        if cell_outputs is None:
            raise SystemExit(f"scan: no model for cell {cell} ({instance})")
        for pin, net in pins.items():
            if pin in cell_outputs:
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    return netlist


def transparent(cell):
    return cell == "assign" or TRANSPARENT.match(cell) is not None


def output_pin(pins):
    for name in ("X", "Y"):
        if name in pins:
            return name
    return None


def reach(netlist, net):
    """Scan pins and ports reached from a net through buffers and inverters."""
    flops = []
    ports = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            ports.append((current, parity))
        for instance, pin in netlist.loads.get(current, []):
            cell, pins = netlist.cells[instance]
            if pin == "SCD":
                flops.append((instance, parity))
            elif pin == "A" and transparent(cell):
                out = output_pin(pins)
                if out and out in pins:
                    flip = 1 if "inv" in cell else 0
                    stack.append((pins[out], parity ^ flip))
    return flops, ports


def source_port(netlist, net, through_gates):
    """Input port behind a net, through buffers, inverters and clock gates."""
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, _ = driver
        cell, pins = netlist.cells[instance]
        if transparent(cell):
            net = pins.get("A")
        elif through_gates and cell in CLOCK_GATES:
            net = pins.get(CLOCK_GATES[cell])
        else:
            return f"{cell} {instance}"
        if net is None:
            return None
    return None


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    order = []
    on_chain = set()
    parity = 0
    if net not in netlist.ports:
        return order, 0, f"no port {net}"
    while True:
        flops, ports = reach(netlist, net)
        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:4])
            return order, parity, f"forks after {len(order)} flops into {names}"
        if flops and ports:
            return order, parity, f"reaches {ports[0][0]} and {flops[0][0]} after {len(order)} flops"
        if flops:
            instance, flip = flops[0]
            if instance in on_chain:
                return order, parity, f"loops back to {instance}"
            cell, pins = netlist.cells[instance]
            if "Q" not in pins:
                return order, parity, f"{instance} has no Q connection"
            order.append(instance)
            on_chain.add(instance)
            parity ^= flip
            net = pins["Q"]
            continue
        if len(ports) != 1:
            return order, parity, f"ends after {len(order)} flops on net {net} without reaching scan_out"
        name, flip = ports[0]
        if name != f"scan_out[{chain}]":
            return order, parity, f"ends on {name}"
        return order, parity ^ flip, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="elgafar_cre")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--json", help="chain table for the shift simulation")
    parser.add_argument("--unchained", default="spare_",
                        help="name prefix of spare flops, which must stay off every chain")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.models)
    netlist = read_netlist(arguments.netlist, arguments.top, outputs)
    scan_flops = {name for name, (cell, pins) in netlist.cells.items() if "SCD" in pins}
    spares = {name for name in scan_flops if name.startswith(arguments.unchained)}
    scan_flops -= spares
    print(f"scan: {arguments.netlist}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops"
          + (f", {len(spares)} spare flops" if spares else ""))

    failures = []
    table = []
    placed = {}
    for chain in range(CHAINS):
        order, parity, problem = trace(netlist, chain)
        clock = "clk" if chain < CORE_CHAINS else "ring_clk"

        # Check clock and scan enable of every flop on the chain
        wrong_clock = []
        wrong_enable = []
        for instance in order:
            cell, pins = netlist.cells[instance]
            reset = source_port(netlist, pins.get("RESET_B"), False)
            if reset and reset.split()[-1] in scan_flops:
                print(f"scan: note: chain {chain}: reset pin of {instance} follows flop "
                      f"{reset.split()[-1]}, which shifts with scan data")
            if source_port(netlist, pins.get("CLK"), True) != clock:
                wrong_clock.append(instance)
            if source_port(netlist, pins.get("SCE"), False) != "scan_en":
                wrong_enable.append(instance)
            if instance in placed:
                failures.append(f"chain {chain}: {instance} is also on chain {placed[instance]}")
            placed[instance] = chain
        state = "broken" if problem else "ok"
        first = order[0] if order else "-"
        last = order[-1] if order else "-"
        print(f"scan: chain {chain} on {clock}: {len(order)} flops, {state}, "
              f"{'inverting' if parity else 'not inverting'}, from {first} to {last}")
        if problem:
            failures.append(f"chain {chain} {problem}")
        if wrong_clock:
            failures.append(f"chain {chain}: {len(wrong_clock)} flops not clocked from {clock}, "
                            f"first {wrong_clock[0]}")
        if wrong_enable:
            failures.append(f"chain {chain}: {len(wrong_enable)} flops whose SCE is not scan_en, "
                            f"first {wrong_enable[0]}")
        table.append({"chain": chain, "clock": clock, "length": len(order),
                      "inverting": parity, "first": first, "last": last})

    # Every scan flop sits on exactly one chain, and no spare on any
    missing = sorted(scan_flops - set(placed))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    chained_spares = sorted(spares & set(placed))
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops on a chain, first {chained_spares[0]}")
    total = sum(row["length"] for row in table)
    print(f"scan: {total} flops on the chains of {len(scan_flops)}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "chains": table,
                       "failures": failures}, handle, indent=1)

    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        print("SCAN TRACE FAIL")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
