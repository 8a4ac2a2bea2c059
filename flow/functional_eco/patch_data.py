#!/usr/bin/env python3
# Patch as Tcl data for the edit step

import json
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}


def word(text):
    text = str(text)
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} cannot be written as Tcl data")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(items)


def main():
    if len(sys.argv) != 3:
        print("usage: patch_data.py PATCH.json OUT.tcl")
        return 2
    patch = json.load(open(sys.argv[1]))

    # Drop the buffers in the cones and follow each back to the net it repeats
    # Synthesis sized them for the fanout of its own netlist, and each copied
    # net drives only the cone's cells.
    through = {}
    cells = []
    for cell in patch["cells"]:
        if BUFFER.match(cell["master"]):
            through[cell["pins"]["X"]] = cell["pins"]["A"]
        else:
            cells.append(cell)

    def source(net):
        seen = 0
        while net in through:
            net = through[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f"buffer loop at {net}")
        return net

    # Constants become tie cells, and a reused net of the opposite value
    # gets an inverter
    leaves = {}
    for net, leaf in sorted(patch["leaves"].items()):
        if leaf["kind"] == "const":
            master, pin = TIE[int(leaf["value"])]
            cells.append({"name": f"tie_{net}", "master": master, "pins": {pin: net}})
        elif leaf.get("inverted"):
            leaves[f"{net}_inverted"] = {key: value for key, value in leaf.items() if key != "inverted"}
            cells.append({"name": f"inverter_{net}", "master": "sg13g2_inv_1", "pins": {"A": f"{net}_inverted", "Y": net}})
        else:
            leaves[net] = leaf

    lines = ["# Functional ECO patch, written by flow/functional_eco/patch_data.py", ""]
    lines.append(f"# {patch['summary']['cone_cells']} cone cells in the ECO netlist, {len(through)} buffers dropped")

    rows = []
    for cell in sorted(cells, key=lambda c: c["name"]):
        pins = tcl_list(f"{word(pin)} {word(source(net))}" for pin, net in sorted(cell["pins"].items()))
        rows.append(f"    {{{word(cell['name'])} {word(cell['master'])} {{{pins}}}}}")
    lines.append("set eco_cells {\n" + "\n".join(rows) + "\n}")

    rows = []
    for net, leaf in sorted(leaves.items()):
        rows.append(f"    {{{word(net)} {word(leaf['kind'])} {word(leaf['name'])} {word(leaf.get('pin', ''))}}}")
    lines.append("set eco_leaves {\n" + "\n".join(rows) + "\n}")

    rows = []
    for endpoint in sorted(patch["endpoints"], key=lambda e: (e["kind"], e.get("register") or e.get("instance") or e.get("port"), e["pin"])):
        if endpoint.get("undecided"):
            raise ValueError(f"undecided endpoint {endpoint}")
        name = endpoint.get("register") or endpoint.get("instance") or endpoint.get("port")
        rows.append(f"    {{{word(endpoint['kind'])} {word(name)} {word(endpoint['pin'])} {word(source(endpoint['net']))}}}")
    lines.append("set eco_endpoints {\n" + "\n".join(rows) + "\n}")

    rows = []
    for register in sorted(patch["added_registers"], key=lambda r: r["register"]):
        pins = tcl_list(f"{word(pin)} {word(source(net))}" for pin, net in sorted(register["pins"].items())
                        if pin in ("D", "Q"))
        same_as = register["same_as"]
        for pin in ("CLK", "RESET_B"):
            if pin not in same_as:
                raise ValueError(f"register {register['register']} has no existing register with its {pin}")
        same = tcl_list(f"{word(pin)} {word(other)}" for pin, other in sorted(same_as.items()))
        rows.append(f"    {{{word(register['register'])} {word(register['instance'])} {word(register['master'])} "
                    f"{{{pins}}} {{{same}}}}}")
    lines.append("set eco_registers {\n" + "\n".join(rows) + "\n}")

    if patch.get("removed_registers"):
        raise ValueError(f"registers removed: {patch['removed_registers']}")
    if patch.get("assigns"):
        raise ValueError("the ECO netlist has assign statements in the cones")

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"patch: {len(cells)} cells, {len(leaves)} leaves, {len(patch['endpoints'])} endpoints, "
          f"{len(patch['added_registers'])} new registers, {len(through)} buffers dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
