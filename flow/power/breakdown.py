#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

# Units that are reported apart from their top-level instance, or together
UNIT_PATTERNS = [
    (r"u_restore\.g_decoder\[\d+\]", None),
    (r"u_seq\.u_copy\d+", None),
    (r"u_store_", "u_store_* (SRAMs)"),
    (r"u_log_", "u_log_* (SRAMs)"),
    (r"u_index_e\d", "u_index_e* (SRAMs)"),
]
CLOCK_TREE = "clock tree"
NO_UNIT = "no unit (spare and physical cells)"

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|s?dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
PORT_BUFFERS = ("inputN", "outputN", "port_buffer_N", "scan_out_buffer_N")
SLACK_LIMIT_NS = 0.5
SLACK_BINS = ["below 0.5", "0.5 to 1", "1 to 2", "2 to 4", "4 or more", "no timed path"]
UNASSIGNED = "unassigned logic"


def fail(message):
    sys.exit(f"power breakdown: FAIL {message}")


def progress(text):
    print(f"power breakdown: {text}", file=sys.stderr, flush=True)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not finite")
    return value


def read_table(path, columns):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"no rows in {path}")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def milliwatts(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else ""


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    return lines + [""]


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def stem(name):
    return re.sub(r"\d+", "N", name)


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def unit_by_name(name):
    for pattern, label in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return label or match.group(0)
    return name.split(".")[0] if "." in name else None


# Inputs of one revision

def read_synthesized(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def load_revision(signoff, tables, netlist):
    progress(f"reading {signoff}")
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ("power_mw", "clock_arrival_clk_func_slow_1p08V_125C_ns", "wire_capacitance_typ_1p20V_25C_pf"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")

    power = {}
    for row in read_table(signoff / "power" / "instances.tsv",
                          ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        where = f"instances.tsv {row['instance']}"
        values = [number(row[key], where) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(values[:3]) - values[3]) > 1e-5 * abs(values[3]) + 1e-15:
            fail(f"{where}: the parts do not add up to the total")
        power[row["instance"]] = dict(cell=row["cell"], internal=values[0], switching=values[1],
                                      leakage=values[2], total=values[3])
    total = sum(item["total"] for item in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        fail(f"instances.tsv adds up to {total * 1e3:.4f} mW, sign-off reports {figures['power_mw']:.4f} mW")

    data = dict(figures=figures, power=power, total=total, synthesized=read_synthesized(netlist))
    data["stages"] = read_table(tables / "tree_stages.tsv",
                                ["clock", "level", "instance", "cell", "fanout", "gate", "enable_toggles",
                                 "enable_duty", "input_net", "output_net"])
    data["sinks"] = read_table(tables / "tree_sinks.tsv",
                               ["clock", "depth", "instance", "cell", "pin", "pin_cap_f", "gate", "net", "register"])
    data["nets"] = read_table(tables / "tree_nets.tsv",
                              ["clock", "net", "driver", "wire_cap_f", "pin_cap_f", "loads"])
    data["clock_pins"] = read_table(tables / "clock_pins.tsv",
                                    ["instance", "pin", "clock_toggles", "internal_w", "clock_only_internal_w"])
    data["connections"] = read_table(tables / "connections.tsv", ["net", "drivers", "loads"])
    data["macro_enables"] = read_table(tables / "macro_enables.tsv",
                                       ["instance", "cell", "pin", "toggles_per_s", "duty"])
    data["areas"] = {row["cell"]: number(row["area_um2"], "cell_areas.tsv")
                     for row in read_table(tables / "cell_areas.tsv", ["cell", "area_um2"])}
    data["slack"] = {row["instance"]: (math.inf if row["slack_ns"] == "INF" else number(row["slack_ns"], "slack.tsv"))
                     for row in read_table(tables / "slack.tsv", ["instance", "slack_ns"])}
    for name, item in power.items():
        if name not in data["slack"]:
            fail(f"slack.tsv has no row for {name}")
        if item["cell"] not in data["areas"]:
            fail(f"cell_areas.tsv has no area for {item['cell']}")
    return data


# Classes of cells

def classify(data):
    power, synthesized = data["power"], data["synthesized"]
    stages = {row["instance"]: row for row in data["stages"]}
    registers = {row["instance"] for row in data["clock_pins"]}
    for name in list(stages) + list(registers):
        if name not in power:
            fail(f"{name} of the tree tables is not in sign-off's instances.tsv")
    kinds = {}
    for name, item in power.items():
        cell = item["cell"]
        if name in stages:
            kind = "gate" if stages[name]["enable_duty"] != "-" else "tree"
        elif cell.startswith("RM_"):
            kind = "macro"
        elif name in registers:
            kind = "register"
        elif PHYSICAL.match(cell) or name.startswith("spare_"):
            kind = "other"
        elif SEQUENTIAL.match(cell):
            kind = "register"
        elif name in synthesized:
            kind = "logic"
        elif stem(name).startswith("hold"):
            kind = "hold"
        elif stem(name) in PORT_BUFFERS:
            kind = "port"
        elif BUFFER.match(cell) and not name.startswith("eco"):
            kind = "repair"
        else:
            kind = "logic"
        kinds[name] = kind
    return kinds


# Clock trees and the share of register clock pins

def clock_trees(data, kinds):
    power = data["power"]
    register_cap = collections.Counter()
    macro_cap = collections.Counter()
    for row in data["sinks"]:
        cap = number(row["pin_cap_f"], "tree_sinks.tsv")
        if row["register"] == "1":
            register_cap[row["net"]] += cap
        elif row["cell"].startswith("RM_"):
            macro_cap[row["net"]] += cap
    pin_share = {}
    for row in data["nets"]:
        wire = number(row["wire_cap_f"], "tree_nets.tsv")
        pins = number(row["pin_cap_f"], "tree_nets.tsv")
        if row["loads"] != "0" and wire <= 0:
            fail(f"tree net {row['net']} has loads but no wire in the parasitics")
        if register_cap[row["net"]] > 0 and wire + pins <= 0:
            fail(f"tree net {row['net']} has registers but no capacitance")
        if row["driver"] in power:
            pin_share[row["driver"]] = register_cap[row["net"]] / (wire + pins) if wire + pins > 0 else 0.0
        elif register_cap[row["net"]] > 0:
            fail(f"registers on tree net {row['net']} have no driver in instances.tsv")

    # Check the session against sign-off on the registers' own internal power
    # Registers that take SRAM read data differ by up to a third, because
    # sign-off prices with SRAM views of its own whose read arcs give other
    # slews. Their clock pin power does not depend on the data pin's slew, so
    # the check holds the other registers to 0.2% and all of them to 2%.
    fed = set()
    for row in data["connections"]:
        if any(kinds.get(driver) == "macro" for driver in row["drivers"].split()):
            fed.update(row["loads"].split())
    clock_only = {}
    session = collections.Counter()
    signed = collections.Counter()
    for row in data["clock_pins"]:
        name = row["instance"]
        full = number(row["internal_w"], "clock_pins.tsv")
        session[name in fed] += full
        signed[name in fed] += power[name]["internal"]
        clock_only[name] = number(row["clock_only_internal_w"], "clock_pins.tsv")
        # The timer gives duties to three digits, which moves a quiet register by up to 0.05%
        if clock_only[name] > full * 1.001 + 1e-12:
            fail(f"{name}: clock pin power exceeds the register's internal power")
    for label, key in (("register", False), ("SRAM-fed register", True)):
        progress(f"{label} internal power {session[key] * 1e3:.3f} mW in this session, "
                 f"{signed[key] * 1e3:.3f} mW at sign-off")
    if abs(session[False] - signed[False]) > 0.002 * signed[False] or \
            abs(sum(session.values()) - sum(signed.values())) > 0.02 * sum(signed.values()):
        fail("the session's register power is off sign-off's, check the views and the activity")
    for row in data["stages"]:
        if row["instance"] not in pin_share:
            fail(f"the net of tree stage {row['instance']} is not in tree_nets.tsv")
    pin_switching = {name: power[name]["switching"] * share for name, share in pin_share.items()}
    return dict(register_cap=register_cap, macro_cap=macro_cap, clock_only=clock_only,
                pin_switching=pin_switching)


def power_groups(data, kinds, tree):
    power = data["power"]
    dynamic = collections.Counter()
    for name, item in power.items():
        dynamic[kinds[name]] += item["internal"] + item["switching"]
    tree_internal = sum(power[name]["internal"] for name, kind in kinds.items() if kind == "tree")
    tree_switching = sum(power[name]["switching"] for name, kind in kinds.items() if kind == "tree")
    pin_internal = sum(tree["clock_only"].values())
    pin_switching = sum(tree["pin_switching"].values())
    groups = [
        ("Clock network", None),
        ("tree buffers and inverters, internal", tree_internal),
        ("tree nets less the register clock pins, switching", tree_switching + sum(
            power[name]["switching"] for name, kind in kinds.items() if kind == "gate") - pin_switching),
        ("clock gates, internal", sum(power[name]["internal"] for name, kind in kinds.items() if kind == "gate")),
        ("Register clock pins", None),
        ("internal, clock pin alone toggling", pin_internal),
        ("clock pin load on the leaf nets", pin_switching),
        ("Register internals", dynamic["register"] - pin_internal),
        ("Combinational logic", None),
        ("logic", dynamic["logic"]),
        ("port buffers", dynamic["port"]),
        ("repair buffers", dynamic["repair"]),
        ("hold buffers", dynamic["hold"]),
        ("Macros", dynamic["macro"]),
        ("Spare and physical cells", dynamic["other"]),
        ("Leakage (every cell)", sum(item["leakage"] for item in power.values())),
    ]
    # Fill in each heading with the sum of its lines
    filled = []
    for index, (label, value) in enumerate(groups):
        if value is None:
            value = 0.0
            for line, part in groups[index + 1:]:
                if line[0].isupper():
                    break
                value += part
            filled.append((label, value, True))
        else:
            filled.append((label, value, label[0].isupper()))
    top = sum(value for label, value, heading in filled if heading)
    if abs(top - data["total"]) > 1e-6 * data["total"]:
        fail(f"the groups add up to {top * 1e3:.6f} mW, not {data['total'] * 1e3:.6f} mW")
    return filled


# Units, by name and for unnamed cells by their connections

def units(data, kinds):
    power = data["power"]
    labels = {}
    open_cells = []
    for name in power:
        kind = kinds[name]
        named = unit_by_name(name)
        if kind in ("tree", "gate"):
            labels[name] = named or CLOCK_TREE
        elif kind == "other":
            labels[name] = NO_UNIT
        elif named:
            labels[name] = named
        else:
            open_cells.append(name)

    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for row in data["connections"]:
        drivers, loads = row["drivers"].split(), row["loads"].split()
        for driver in drivers:
            outputs[driver] += loads
        for load in loads:
            inputs[load] += drivers

    # A voter must own logic; macros and the tree do not
    def vote(name, neighbours):
        votes = collections.Counter(
            labels[other] for other in neighbours
            if other in labels and kinds.get(other) not in ("macro", "tree", "gate", "other"))
        if not votes:
            return None
        best = max(votes.values())
        return sorted(label for label, count in votes.items() if count == best)[0]

    by_connection = set(open_cells)
    while open_cells:
        before = len(open_cells)
        for neighbours in (outputs, inputs):
            changed = True
            while changed:
                changed = False
                remaining = []
                for name in open_cells:
                    label = vote(name, neighbours[name])
                    if label:
                        labels[name] = label
                        changed = True
                    else:
                        remaining.append(name)
                open_cells = remaining
            if len(open_cells) < before:
                break
        if len(open_cells) == before:
            break
    for name in open_cells:
        labels[name] = UNASSIGNED
    return labels, by_connection


def unit_table(data, labels, by_connection):
    power = data["power"]
    rows = collections.defaultdict(lambda: dict(cells=0, connected=0, dynamic=0.0, leakage=0.0))
    for name, item in power.items():
        row = rows[labels[name]]
        row["cells"] += 1
        row["connected"] += name in by_connection
        row["dynamic"] += item["internal"] + item["switching"]
        row["leakage"] += item["leakage"]
    total = sum(row["dynamic"] + row["leakage"] for row in rows.values())
    if abs(total - data["total"]) > 1e-6 * data["total"]:
        fail(f"the units add up to {total * 1e3:.4f} mW, not {data['total'] * 1e3:.4f} mW")
    return dict(rows)


# Tree facts

def tree_facts(data, kinds, tree):
    power = data["power"]
    stages = data["stages"]
    stage_by_name = {row["instance"]: row for row in stages}
    facts = {}
    for clock in sorted({row["clock"] for row in stages}):
        mine = [row for row in stages if row["clock"] == clock]
        sinks = [row for row in data["sinks"] if row["clock"] == clock]
        registers = [row for row in sinks if row["register"] == "1"]
        if not registers:
            fail(f"no register on the {clock} tree")
        depths = [int(row["depth"]) for row in registers]
        nets = [row for row in data["nets"] if row["clock"] == clock]
        all_pins = sum(number(row["pin_cap_f"], "tree_nets.tsv") for row in nets)
        register_caps = sum(number(row["pin_cap_f"], "tree_sinks.tsv") for row in registers)
        macro_caps = sum(number(row["pin_cap_f"], "tree_sinks.tsv") for row in sinks if row["cell"].startswith("RM_"))
        other_caps = sum(number(row["pin_cap_f"], "tree_sinks.tsv") for row in sinks) - register_caps - macro_caps

        # Fanout-1 stages that drive one other stage, and their chains
        taker = {row["input_net"]: row["instance"] for row in mine}
        driver_of = {row["output_net"]: row["instance"] for row in mine}
        padding = {row["instance"] for row in mine
                   if row["fanout"] == "1" and kinds[row["instance"]] == "tree"
                   and kinds.get(taker.get(row["output_net"])) == "tree"}
        chains = []
        for name in sorted(padding):
            if driver_of.get(stage_by_name[name]["input_net"]) in padding:
                continue
            chain = [name]
            while taker.get(stage_by_name[chain[-1]]["output_net"]) in padding:
                chain.append(taker[stage_by_name[chain[-1]]["output_net"]])
            chains.append(chain)
        longest = max(chains, key=len) if chains else []

        levels = collections.defaultdict(collections.Counter)
        for row in mine:
            kind = kinds[row["instance"]]
            levels[int(row["level"])]["gate" if kind == "gate" else
                                      "inverter" if "_inv_" in row["cell"] else "buffer"] += 1
        for row in sinks:
            key = "register" if row["register"] == "1" else "macro" if row["cell"].startswith("RM_") else "other sink"
            levels[int(row["depth"])][key] += 1

        gates = []
        for row in mine:
            if kinds[row["instance"]] != "gate":
                continue
            behind = [s for s in mine if s["gate"] == row["instance"]]
            gated_registers = [s for s in registers if s["gate"] == row["instance"]]
            tree_power = sum(power[s["instance"]]["internal"] + power[s["instance"]]["switching"]
                             for s in behind) + power[row["instance"]]["internal"] + power[row["instance"]]["switching"]
            pin_power = sum(tree["clock_only"][s["instance"]] for s in gated_registers)
            gates.append(dict(name=row["instance"], level=int(row["level"]), registers=len(gated_registers),
                              duty=number(row["enable_duty"], "tree_stages.tsv"),
                              toggles=number(row["enable_toggles"], "tree_stages.tsv"),
                              stages=len(behind), tree_power=tree_power, pin_power=pin_power,
                              depths=sorted({int(s["depth"]) for s in gated_registers})))

        by_cell = collections.Counter(row["cell"] for row in mine)
        cell_power = collections.Counter()
        for row in mine:
            item = power[row["instance"]]
            cell_power[row["cell"]] += item["internal"] + item["switching"] + item["leakage"]
        facts[clock] = dict(
            stages=len(mine),
            buffers=sum(1 for row in mine if kinds[row["instance"]] == "tree" and "_inv_" not in row["cell"]),
            inverters=sum(1 for row in mine if "_inv_" in row["cell"]),
            gates=gates,
            registers=len(registers),
            macro_pins=sum(1 for row in sinks if row["cell"].startswith("RM_")),
            depth_min=min(depths), depth_max=max(depths), depth_mean=sum(depths) / len(depths),
            levels={level: dict(counts) for level, counts in sorted(levels.items())},
            by_cell=dict(by_cell), cell_power=dict(cell_power),
            wire_cap=sum(number(row["wire_cap_f"], "tree_nets.tsv") for row in nets),
            register_cap=register_caps, macro_cap=macro_caps,
            other_cap=other_caps, stage_cap=all_pins - register_caps - macro_caps - other_caps,
            nets=len(nets),
            stage_power=sum(power[row["instance"]]["internal"] + power[row["instance"]]["switching"]
                            + power[row["instance"]]["leakage"] for row in mine),
            unloaded=sum(1 for row in mine if row["fanout"] == "0"),
            padding=len(padding),
            padding_power=sum(power[name]["total"] for name in padding),
            chains=len([chain for chain in chains if len(chain) > 1]),
            longest=len(longest),
            longest_span=(f"{longest[0]} to {longest[-1]}, levels {stage_by_name[longest[0]]['level']} to "
                          f"{stage_by_name[longest[-1]]['level']}") if longest else "",
            gated_registers=sum(gate["registers"] for gate in gates),
        )
    return facts


# Repair against the synthesized netlist

def repair(data, kinds):
    power, synthesized, areas, slack = data["power"], data["synthesized"], data["areas"], data["slack"]
    common = [name for name in power if name in synthesized and kinds[name] not in ("tree", "gate", "other")]
    if not common:
        fail("no instance of the layout carries a name of the synthesized netlist")
    swaps, up, down, changed = [], [], [], []
    for name in common:
        before, after = synthesized[name], power[name]["cell"]
        if before == after:
            continue
        scan = family(after) == family(before).replace("sg13g2_", "sg13g2_s", 1)
        if family(after) != family(before) and not scan:
            changed.append(name)
        elif drive(after) > drive(before):
            up.append(name)
        elif drive(after) < drive(before):
            down.append(name)
        else:
            swaps.append(name)
    # Unrelated cells that share a name mean the netlist is not the one placed
    if len(changed) > 0.02 * len(common):
        fail(f"{len(changed)} of {len(common)} shared instance names hold another function in the layout "
             f"(first {changed[0]}: {synthesized[changed[0]]} against {power[changed[0]]['cell']}), "
             "so give the netlist that the layout was placed from")

    def summary(names):
        relaxed = [name for name in names if slack[name] > SLACK_LIMIT_NS]
        bins = collections.Counter()
        for name in names:
            edges = [0.5, 1.0, 2.0, 4.0, math.inf]
            bins[SLACK_BINS[sum(1 for edge in edges if slack[name] >= edge)]] += 1
        return dict(count=len(names), area=sum(areas[power[name]["cell"]] for name in names), bins=bins,
                    power=sum(power[name]["total"] for name in names),
                    relaxed=len(relaxed), relaxed_power=sum(power[name]["total"] for name in relaxed))

    added = collections.defaultdict(list)
    for name, kind in kinds.items():
        if name not in synthesized and kind in ("repair", "hold", "port", "logic"):
            added[(stem(name) if kind != "logic" or not name.startswith("_") else "_N_", kind)].append(name)
    up_registers = [name for name in up if kinds[name] == "register"]
    up_logic = [name for name in up if kinds[name] != "register"]
    hold_cells = collections.Counter(power[name]["cell"] for name, kind in kinds.items() if kind == "hold")
    return dict(
        common=len(common), swaps=len(swaps), down=len(down), changed=len(changed),
        up=summary(up), up_logic=summary(up_logic), up_registers=summary(up_registers),
        up_area_added=sum(areas[power[name]["cell"]] - areas[synthesized[name]] for name in up),
        up_kinds=collections.Counter(f"{synthesized[name]} to {power[name]['cell']}" for name in up).most_common(8),
        added={f"{key[0]}|{key[1]}": summary(names) for key, names in sorted(added.items())},
        repair=summary([name for name, kind in kinds.items() if kind == "repair"]),
        hold=summary([name for name, kind in kinds.items() if kind == "hold"]),
        port=summary([name for name, kind in kinds.items() if kind == "port"]),
        hold_cells=dict(hold_cells.most_common()),
        worst_slack=min(slack.values()),
    )


# Partition of the power by cause, for the comparison of two revisions

def causes(data, kinds, labels, tree):
    power = data["power"]
    stage_gate = {row["instance"]: row["gate"] for row in data["stages"]}
    register_gate = {row["instance"]: row["gate"] for row in data["sinks"] if row["register"] == "1"}
    parts = collections.Counter()
    for name, item in power.items():
        kind = kinds[name]
        dynamic = item["internal"] + item["switching"]
        parts["leakage"] += item["leakage"]
        if kind == "macro":
            parts["SRAM macros"] += dynamic
        elif kind in ("tree", "gate"):
            gate = name if kind == "gate" else stage_gate[name]
            if gate == "-":
                parts["ungated tree stages and wires"] += dynamic - tree["pin_switching"].get(name, 0.0)
                parts["ungated register clock pins"] += tree["pin_switching"].get(name, 0.0)
            else:
                parts[f"clock behind {gate}"] += dynamic
        elif kind == "register":
            pin = tree["clock_only"].get(name, 0.0)
            gate = register_gate.get(name, "-")
            parts["ungated register clock pins" if gate == "-" else f"clock behind {gate}"] += pin
            parts[f"logic and registers of {labels[name]}"] += dynamic - pin
        elif kind in ("repair", "hold", "port"):
            parts[f"{kind} buffers"] += dynamic
        elif kind == "logic":
            parts[f"logic and registers of {labels[name]}"] += dynamic
        else:
            parts["spare and physical cells"] += dynamic
    if abs(sum(parts.values()) - data["total"]) > 1e-6 * data["total"]:
        fail("the causes do not add up to the total")
    return dict(parts)


# Report of one revision

def macro_duties(data):
    duties = collections.defaultdict(list)
    for row in data["macro_enables"]:
        if "BIST" in row["pin"]:
            continue
        group = unit_by_name(row["instance"]) or row["instance"]
        duties[(group, row["pin"])].append(number(row["duty"], "macro_enables.tsv"))
    return {f"{group}|{pin}": sum(values) / len(values) for (group, pin), values in sorted(duties.items())}


def summarize(name, data):
    kinds = classify(data)
    tree = clock_trees(data, kinds)
    groups = power_groups(data, kinds, tree)
    progress("assigning unnamed cells to units")
    labels, by_connection = units(data, kinds)
    facts = tree_facts(data, kinds, tree)
    return dict(
        name=name, total=data["total"], figures=data["figures"],
        groups=[[label, value, heading] for label, value, heading in groups],
        units=unit_table(data, labels, by_connection),
        trees=facts, repair=repair(data, kinds),
        causes=causes(data, kinds, labels, tree),
        macros=macro_duties(data),
        macro_power={group: sum(item["internal"] + item["switching"] + item["leakage"]
                                for instance, item in data["power"].items()
                                if labels[instance] == group and kinds[instance] == "macro")
                     for group in sorted({labels[i] for i, k in kinds.items() if k == "macro"})},
        sequential_off_tree=sum(1 for instance, kind in kinds.items()
                                if kind == "register" and instance not in tree["clock_only"]),
    )


def unit_order(names):
    def key(unit):
        return (unit in (CLOCK_TREE, NO_UNIT, UNASSIGNED), unit == NO_UNIT, unit)
    return sorted(names, key=key)


def unit_text(unit):
    return unit if unit in (CLOCK_TREE, NO_UNIT, UNASSIGNED) else f"``{unit}``"


def group_lines(summary):
    total = summary["total"]
    rows = []
    for label, value, heading in summary["groups"]:
        text = label if heading else f"|nbsp| |nbsp| {label}"
        rows.append([f"**{text}**" if heading else text, milliwatts(value), percent(value, total)])
    rows.append(["**Total**", milliwatts(total), "100.0"])
    return rows


def write_report(summary, out):
    name, total, figures = summary["name"], summary["total"], summary["figures"]
    lines = [f"Power of {name}", "=" * len(f"Power of {name}"), "",
             ".. |nbsp| unicode:: 0xA0", "   :trim:", "",
             f"The {name} layout draws {total * 1e3:.2f} mW at the typical corner (typ_1p20V_25C) in the "
             "functional mode, with the activity of the workload test. This is sign-off's power figure "
             f"({figures['power_mw']:.2f} mW), taken cell by cell from its power table and divided here by "
             "group, by unit and by cause.", ""]

    lines += section("Power by group")
    lines += list_table(["group", "mW", "%"], group_lines(summary), [60, 15, 10])
    lines += [
        "The groups are formed as follows.", "",
        "* The clock network holds every buffer, inverter and clock gate that the walk from the clock ports "
        "reaches through cells whose output carries a clock, with the switching of the nets they drive.",
        "* Sign-off books the switching of a net on its driver. The share of each tree net's switching that "
        "charges register clock pins (their pin capacitance over the net's wire and pin capacitance in the "
        "typical parasitics) is moved from the tree to the register clock pins. The SRAM and clock gate clock "
        "pins stay with the tree wires.",
        "* The internal power of the register clock pins is that of each register with the workload's activity "
        "on its clock pin and no toggles on any other pin (duties kept), priced by the timer with the "
        "typical Liberty.",
        "* Register internals are the rest of the registers' power: data, scan and reset pins, and the "
        "switching of the nets they drive.",
        "* Cells that the synthesized netlist does not name are port buffers (``input``, ``output``, "
        "``port_buffer_``, ``scan_out_buffer_``), hold buffers (``hold``) or repair buffers (every other new "
        "buffer or inverter). New cells of the functional ECO and tie cells count as logic.",
        "* Spare cells, fill, decap and antenna cells draw almost only leakage. Leakage is shown once for "
        "every cell.", ""]
    if summary["sequential_off_tree"]:
        lines += [f"Note that {summary['sequential_off_tree']} registers sit on no clock tree. They count as "
                  "register internals.", ""]

    lines += section("Power by unit")
    rows = []
    units_table = summary["units"]
    for unit in unit_order(units_table):
        row = units_table[unit]
        value = row["dynamic"] + row["leakage"]
        rows.append([unit_text(unit), row["cells"], row["connected"],
                     milliwatts(row["dynamic"]), milliwatts(row["leakage"]), milliwatts(value), percent(value, total)])
    rows.append(["**Total**", sum(row["cells"] for row in units_table.values()),
                 sum(row["connected"] for row in units_table.values()),
                 milliwatts(sum(row["dynamic"] for row in units_table.values())),
                 milliwatts(sum(row["leakage"] for row in units_table.values())), milliwatts(total), "100.0"])
    lines += list_table(["unit", "cells", "by connection", "dynamic mW", "leakage mW", "mW", "%"], rows)
    lines += [
        "A cell belongs to the unit of its instance name. Synthesis names most combinational cells by number "
        "only, and repair names its buffers by kind, so each such cell (column by connection) is given the "
        "unit that most of its loads belong to, or failing that most of its drivers. Macros and the clock "
        "tree do not count as owners. The clock gates stay in their units, and the tree buffers and inverters "
        "form the clock tree row. The rows add up to the total.", ""]

    lines += section("Clock trees")
    for clock, facts in summary["trees"].items():
        lines += tree_lines(clock, facts, figures)

    lines += section("Repair")
    lines += repair_lines(summary["repair"])

    lines += section("Macros")
    rows = [[f"``{group}``", milliwatts(value), percent(value, total)]
            for group, value in summary["macro_power"].items()]
    lines += list_table(["SRAMs", "mW", "%"], rows)
    rows = [[f"``{key.split('|')[0]}``", key.split("|")[1], f"{value:.3f}"] for key, value in summary["macros"].items()]
    lines += ["The mean duty of the SRAM enables in the workload:", ""]
    lines += list_table(["SRAMs", "pin", "duty"], rows)
    out.write_text("\n".join(lines))


def tree_lines(clock, facts, figures):
    lines = section(f"``{clock}``", "~")
    gated = facts["gated_registers"]
    lines += list_table(["figure", "value"], [
        ["stages (buffers, inverters, clock gates)",
         f"{facts['stages']} ({facts['buffers']}, {facts['inverters']}, {len(facts['gates'])})"],
        ["registers, SRAM clock pins", f"{facts['registers']}, {facts['macro_pins']}"],
        ["register depth in stages, min / mean / max",
         f"{facts['depth_min']} / {facts['depth_mean']:.1f} / {facts['depth_max']}"],
        ["nets, wire capacitance", f"{facts['nets']}, {facts['wire_cap'] * 1e12:.2f} pF"],
        ["pin capacitance: stages, registers, SRAMs, other",
         f"{facts['stage_cap'] * 1e12:.2f}, {facts['register_cap'] * 1e12:.2f}, "
         f"{facts['macro_cap'] * 1e12:.3f}, {facts['other_cap'] * 1e12:.3f} pF"],
        ["stage power incl. net switching and leakage", f"{facts['stage_power'] * 1e3:.3f} mW"],
        ["stages with no load", facts["unloaded"]],
        ["fanout-1 stages driving one stage", f"{facts['padding']} ({facts['padding_power'] * 1e3:.3f} mW)"],
        ["chains of two or more, longest", f"{facts['chains']}, {facts['longest']} stages"],
        ["registers behind a clock gate", f"{gated} of {facts['registers']} ({percent(gated, facts['registers'])}%)"],
    ] + ([["mean register clock arrival at slow (sign-off)",
           f"{figures[f'clock_arrival_{clock}_func_slow_1p08V_125C_ns']:.3f} ns"]]
         if f"clock_arrival_{clock}_func_slow_1p08V_125C_ns" in figures else []), [55, 45])
    if facts["longest_span"]:
        lines += [f"The longest chain runs from {facts['longest_span'].split(', ')[0]} "
                  f"({facts['longest_span'].split(', ')[1]}).", ""]
    rows = []
    for level, counts in facts["levels"].items():
        rows.append([level, counts.get("buffer", 0), counts.get("inverter", 0), counts.get("gate", 0),
                     counts.get("register", 0), counts.get("macro", 0)])
    lines += ["Stages at each level from the port (the first stage is level 1) and the sinks they reach "
              "(a sink's depth is the number of stages above it):", ""]
    lines += list_table(["level", "buffers", "inverters", "clock gates", "registers", "SRAM pins"], rows)
    rows = [[f"``{cell}``", count, milliwatts(facts["cell_power"][cell])]
            for cell, count in sorted(facts["by_cell"].items())]
    lines += list_table(["cell", "stages", "mW"], rows)
    if facts["gates"]:
        rows = [[f"``{gate['name']}``", gate["level"], gate["registers"],
                 " to ".join(str(depth) for depth in sorted(set(gate["depths"][:1] + gate["depths"][-1:]))),
                 f"{gate['duty']:.3f}", gate["stages"], milliwatts(gate["tree_power"]), milliwatts(gate["pin_power"])]
                for gate in facts["gates"]]
        lines += ["The enable duty of a clock gate is that of its ``GATE`` pin in the workload. The tree column "
                  "holds the gate and the stages behind it with the switching of their nets, and the last "
                  "column holds the internal power of its registers' clock pins.", ""]
        lines += list_table(["gate", "level", "registers", "depths", "enable duty", "stages behind",
                             "tree mW", "clock pins mW"], rows)
    return lines


def repair_lines(repair):
    up, hold = repair["up"], repair["hold"]
    lines = [f"Of {repair['common']} cells that keep their synthesized name, {up['count']} were sized up "
             f"({repair['up_registers']['count']} of them registers), {repair['down']} down, and "
             f"{repair['swaps']} took the scan version of their flip-flop at the same drive.", ""]
    rows = []
    for label, key in (("sized up, logic", "up_logic"), ("sized up, registers", "up_registers"),
                       ("repair buffers", "repair"), ("hold buffers", "hold"), ("port buffers", "port")):
        item = repair[key]
        rows.append([label, item["count"], f"{item['area']:.0f}", milliwatts(item["power"]),
                     item["relaxed"], milliwatts(item["relaxed_power"])])
    lines += list_table(["cells", "count", "area um2", "mW", f"slack > {SLACK_LIMIT_NS} ns", "their mW"], rows)
    lines += ["The power is that of the whole cell, not what sizing or buffering added.", "",
              "Slack is the worst setup slack of any pin of the cell at the slow corner (slow_1p08V_125C "
              "Liberty and parasitics, functional constraints, propagated clocks). A cell on no timed path "
              f"counts as above {SLACK_LIMIT_NS} ns. The worst slack of the layout is "
              f"{repair['worst_slack']:.3f} ns, so "
              + ("every cell has more than 0.5 ns. " if repair["worst_slack"] > SLACK_LIMIT_NS else
                 "some cells have less than 0.5 ns. ")
              + "The cells by their slack in ns:", ""]
    rows = []
    for label, key in (("sized up, logic", "up_logic"), ("sized up, registers", "up_registers"),
                       ("repair buffers", "repair"), ("hold buffers", "hold"), ("port buffers", "port")):
        rows.append([label] + [repair[key]["bins"].get(edge, 0) for edge in SLACK_BINS])
    lines += list_table(["cells"] + SLACK_BINS, rows)
    lines += [f"Sizing up added {repair['up_area_added']:.0f} um2 over the synthesized cells. "
              "The most frequent changes:", ""]
    lines += list_table(["change", "cells"], [[f"``{change}``", count] for change, count in repair["up_kinds"]])
    rows = [[f"``{key.split('|')[0]}``", key.split("|")[1], item["count"], f"{item['area']:.0f}",
             milliwatts(item["power"]), item["relaxed"]]
            for key, item in repair["added"].items()]
    lines += ["New cells by name (digits shown as N):", ""]
    lines += list_table(["name", "class", "count", "area um2", "mW", f"slack > {SLACK_LIMIT_NS} ns"], rows)
    cells = ", ".join(f"``{cell}`` {count}" for cell, count in repair["hold_cells"].items())
    lines += [f"Hold buffers by cell: {cells}.", ""]
    return lines


# Comparison of two revisions

DUTY_CHANGE = 0.05


# Split the change of each cause into function and layout
def readings(base, final):
    gates = {}
    for clock in final["trees"]:
        before = {gate["name"]: gate for gate in base["trees"].get(clock, {}).get("gates", [])}
        for gate in final["trees"][clock]["gates"]:
            if gate["name"] in before:
                gates[gate["name"]] = (before[gate["name"]], gate)
    lines = []
    for cause in sorted(set(base["causes"]) | set(final["causes"])):
        change = final["causes"].get(cause, 0.0) - base["causes"].get(cause, 0.0)
        if cause == "SRAM macros":
            lines.append(("function", "SRAM accesses", change))
        elif cause.startswith("logic and registers of "):
            lines.append(("function", "unit logic and register data", change))
        elif cause == "ungated register clock pins":
            lines.append(("function", "register count (ungated clock pins)", change))
        elif cause.startswith("clock behind "):
            pair = gates.get(cause.split()[-1])
            moved = pair and abs(pair[1]["duty"] - pair[0]["duty"]) > DUTY_CHANGE
            lines.append(("function", "gated clocks whose enable duty changed", change) if moved else
                         ("layout", "gated clocks at the same enable duty", change))
        elif cause == "repair buffers":
            one, two = base["repair"]["repair"], final["repair"]["repair"]
            count_part = (two["count"] - one["count"]) * one["power"] / one["count"] if one["count"] else change
            lines.append(("layout", "repair buffer count", count_part))
            lines.append(("function", "activity on repair buffers", change - count_part))
        elif cause == "ungated tree stages and wires":
            lines.append(("layout", "clock tree stages and wires", change))
        else:
            lines.append(("layout", "hold, port, spare and physical cells, leakage", change))
    sums = collections.Counter()
    for reading, label, change in lines:
        sums[(reading, label)] += change
    return sums


def write_compare(base, final, out):
    title = f"Power of {final['name']} against {base['name']}"
    lines = [title, "=" * len(title), "", ".. |nbsp| unicode:: 0xA0", "   :trim:", ""]
    delta = final["total"] - base["total"]
    lines += [f"The {final['name']} layout draws {final['total'] * 1e3:.2f} mW against {base['total'] * 1e3:.2f} mW "
              f"for {base['name']}, {delta * 1e3:+.2f} mW, both at the typical corner with the workload test.", ""]

    lines += section("Function and layout")
    sums = readings(base, final)
    rows = []
    for reading in ("function", "layout"):
        part = sum(change for (kind, _), change in sums.items() if kind == reading)
        rows.append([f"**{reading}**", f"**{milliwatts(part)}**", f"**{percent(part, delta)}**"])
        for (kind, label), change in sorted(sums.items(), key=lambda item: -abs(item[1])):
            if kind == reading:
                rows.append([f"|nbsp| |nbsp| {label}", milliwatts(change), percent(change, delta)])
    rows.append(["**Total**", milliwatts(delta), "100.0"])
    lines += list_table(["change", "mW", "% of change"], rows, [60, 20, 20])
    lines += [
        "The changes of the parts in section By cause are read as follows. The SRAMs, the logic and register "
        "data of each unit and the clock pins of the ungated registers follow from what the revision does. "
        f"A gated clock counts as function when its enable duty moved by more than {DUTY_CHANGE}, else as "
        "layout. The repair buffers are split into their count, priced at the first revision's mean power "
        "per buffer, and the rest, which is the activity on them. The ungated tree with its wires, the hold "
        "and port buffers and leakage count as layout.", ""]
    lines += explanation(base, final)

    lines += section("By group")
    rows = []
    for (label, before, heading), (_, after, _) in zip(base["groups"], final["groups"]):
        text = label if heading else f"|nbsp| |nbsp| {label}"
        rows.append([f"**{text}**" if heading else text, milliwatts(before), milliwatts(after),
                     milliwatts(after - before)])
    rows.append(["**Total**", milliwatts(base["total"]), milliwatts(final["total"]), milliwatts(delta)])
    lines += list_table(["group", base["name"], final["name"], "change"], rows, [52, 16, 16, 16])

    lines += section("By unit")
    rows = []
    for unit in unit_order(set(base["units"]) | set(final["units"])):
        before = base["units"].get(unit, dict(dynamic=0.0, leakage=0.0, cells=0))
        after = final["units"].get(unit, dict(dynamic=0.0, leakage=0.0, cells=0))
        value_before = before["dynamic"] + before["leakage"]
        value_after = after["dynamic"] + after["leakage"]
        rows.append([unit_text(unit), before["cells"], after["cells"],
                     milliwatts(value_before), milliwatts(value_after), milliwatts(value_after - value_before)])
    rows.append(["**Total**", sum(row["cells"] for row in base["units"].values()),
                 sum(row["cells"] for row in final["units"].values()), milliwatts(base["total"]),
                 milliwatts(final["total"]), milliwatts(delta)])
    lines += list_table(["unit", f"{base['name']} cells", f"{final['name']} cells", f"{base['name']} mW",
                         f"{final['name']} mW", "change"], rows)

    lines += section("By cause")
    names = set(base["causes"]) | set(final["causes"])
    ranked = sorted(names, key=lambda key: -abs(final["causes"].get(key, 0.0) - base["causes"].get(key, 0.0)))
    rows = [[cause, milliwatts(base["causes"].get(cause, 0.0)), milliwatts(final["causes"].get(cause, 0.0)),
             milliwatts(final["causes"].get(cause, 0.0) - base["causes"].get(cause, 0.0))] for cause in ranked]
    lines += ["Every cell's power is given to exactly one line, the largest changes first. A gated clock line "
              "holds the gate, the stages behind it with their nets' switching and the clock pins of its "
              "registers. A unit's line holds its logic and the rest of its registers' power.", ""]
    lines += list_table(["part", base["name"], final["name"], "change"], rows, [52, 16, 16, 16])

    lines += section("Clock trees")
    rows = []
    for clock in base["trees"]:
        one, two = base["trees"][clock], final["trees"][clock]
        for label, key, form in (("stages", "stages", "{}"), ("registers", "registers", "{}"),
                                 ("depth min", "depth_min", "{}"), ("depth mean", "depth_mean", "{:.1f}"),
                                 ("depth max", "depth_max", "{}"), ("wire capacitance pF", "wire_cap", "pF"),
                                 ("register pin capacitance pF", "register_cap", "pF"),
                                 ("stage power mW", "stage_power", "mW"), ("fanout-1 stages", "padding", "{}"),
                                 ("longest chain", "longest", "{}")):
            def show(value):
                if form == "pF":
                    return f"{value * 1e12:.2f}"
                return milliwatts(value) if form == "mW" else form.format(value)
            rows.append([f"``{clock}`` {label}", show(one[key]), show(two[key])])
        gates_one = {gate["name"]: gate for gate in one["gates"]}
        for gate in two["gates"]:
            other = gates_one.get(gate["name"])
            if other:
                rows.append([f"``{gate['name']}`` enable duty, registers",
                             f"{other['duty']:.3f}, {other['registers']}", f"{gate['duty']:.3f}, {gate['registers']}"])
    lines += list_table(["figure", base["name"], final["name"]], rows, [60, 20, 20])

    lines += section("Repair")
    rows = []
    for label, key in (("sized up", "up"), ("repair buffers", "repair"), ("hold buffers", "hold"),
                       ("port buffers", "port")):
        one, two = base["repair"][key], final["repair"][key]
        rows.append([label, one["count"], two["count"], milliwatts(one["power"]), milliwatts(two["power"]),
                     f"{one['relaxed']}, {two['relaxed']}"])
    lines += list_table(["cells", base["name"], final["name"], f"{base['name']} mW", f"{final['name']} mW",
                         f"slack > {SLACK_LIMIT_NS} ns"], rows)

    lines += section("SRAM enables")
    rows = [[f"``{key.split('|')[0]}``", key.split("|")[1], f"{base['macros'].get(key, 0.0):.3f}",
             f"{final['macros'].get(key, 0.0):.3f}"] for key in sorted(set(base["macros"]) | set(final["macros"]))]
    lines += list_table(["SRAMs", "pin", f"{base['name']} duty", f"{final['name']} duty"], rows)
    out.write_text("\n".join(lines))


def explanation(base, final):
    def change(cause):
        return final["causes"].get(cause, 0.0) - base["causes"].get(cause, 0.0)

    def more(watts):
        return f"{milliwatts(abs(watts))} mW {'more' if watts >= 0 else 'less'}"

    function = []
    duties = [key for key in final["macros"] if key.endswith("|A_MEN") and key in base["macros"]]
    if duties:
        busiest = max(duties, key=lambda key: final["macros"][key] - base["macros"][key])
        group = busiest.split("|")[0]
        function.append(
            f"The SRAMs draw {more(change('SRAM macros'))}. The ``{group}`` macros are enabled in "
            f"{final['macros'][busiest]:.3f} of the cycles against {base['macros'][busiest]:.3f} and draw "
            f"{milliwatts(final['macro_power'].get(group, 0.0))} mW against "
            f"{milliwatts(base['macro_power'].get(group, 0.0))} mW.")
    for clock, tree in final["trees"].items():
        before = {gate["name"]: gate for gate in base["trees"].get(clock, {}).get("gates", [])}
        for gate in tree["gates"]:
            other = before.get(gate["name"])
            if other and abs(gate["duty"] - other["duty"]) > DUTY_CHANGE:
                function.append(
                    f"The clock behind ``{gate['name']}`` ({gate['registers']} registers) draws "
                    f"{more(change('clock behind ' + gate['name']))}, because its enable duty is "
                    f"{gate['duty']:.3f} against {other['duty']:.3f}. Its tree and its registers' clock pins "
                    f"draw {milliwatts(gate['tree_power'])} and {milliwatts(gate['pin_power'])} mW against "
                    f"{milliwatts(other['tree_power'])} and {milliwatts(other['pin_power'])} mW.")
    prefix = "logic and registers of "
    busiest_units = sorted((cause for cause in set(base["causes"]) | set(final["causes"]) if cause.startswith(prefix)),
                           key=lambda cause: -abs(change(cause)))[:4]
    function.append("The logic and register data change most in "
                    + ", ".join(f"``{cause[len(prefix):]}`` ({milliwatts(change(cause))} mW)"
                                for cause in busiest_units)
                    + ".")

    layout = []
    for clock in final["trees"]:
        one, two = base["trees"].get(clock), final["trees"][clock]
        if one:
            layout.append(
                f"The ``{clock}`` tree has {two['stages']} stages against {one['stages']} and reaches its "
                f"registers through {two['depth_min']} to {two['depth_max']} stages against {one['depth_min']} "
                f"to {one['depth_max']}. It holds {two['padding']} fanout-1 stages against {one['padding']} "
                f"({milliwatts(two['padding_power'])} against {milliwatts(one['padding_power'])} mW) and "
                f"{two['wire_cap'] * 1e12:.2f} pF of wire against {one['wire_cap'] * 1e12:.2f} pF, and its "
                f"stages draw {milliwatts(two['stage_power'])} mW against {milliwatts(one['stage_power'])} mW.")
    one, two = base["repair"]["repair"], final["repair"]["repair"]
    layout.append(
        f"Repair placed {two['count']} buffers against {one['count']}, which draw {milliwatts(two['power'])} mW "
        f"against {milliwatts(one['power'])} mW, and sized up {final['repair']['up']['count']} cells against "
        f"{base['repair']['up']['count']}.")
    wire = "wire_capacitance_typ_1p20V_25C_pf"
    layout.append(f"Sign-off gives {final['figures'][wire]:.1f} pF of wire at the typical corner against "
                  f"{base['figures'][wire]:.1f} pF.")
    return [" ".join(function), "", " ".join(layout), ""]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--name", required=True)
    report.add_argument("--signoff", type=Path, required=True, help="sign-off run folder of the revision")
    report.add_argument("--netlist", type=Path, required=True, help="synthesized netlist the layout was placed from")
    report.add_argument("--tables", type=Path, required=True, help="folder of the OpenROAD tables")
    report.add_argument("--out", type=Path, required=True,
                        help="reStructuredText report, with a .json summary beside it")
    compare = commands.add_parser("compare")
    compare.add_argument("base", type=Path)
    compare.add_argument("final", type=Path)
    compare.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.command == "report":
        data = load_revision(args.signoff, args.tables, args.netlist)
        summary = summarize(args.name, data)
        write_report(summary, args.out)
        args.out.with_suffix(".json").write_text(json.dumps(summary, indent=1))
        progress(f"wrote {args.out} ({summary['total'] * 1e3:.3f} mW)")
    else:
        summaries = []
        for path in (args.base, args.final):
            if not path.is_file():
                fail(f"missing {path}")
            summaries.append(json.loads(path.read_text()))
        write_compare(*summaries, args.out)
        progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
