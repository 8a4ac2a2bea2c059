#!/usr/bin/env python3
# Setup path classes report

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["slack", "startpoint", "endpoint", "start_latency", "end_latency", "arrival", "required", "cells",
           "max_slew", "max_slew_pin", "max_slew_driver", "max_load_ff", "max_load_driver", "sram_read",
           "sram_write", "group"]
NUMBERS = {"slack", "arrival", "required", "max_slew", "max_load_ff"}
SUMMARY = re.compile(r"# paths: WNS (\S+) TNS (\S+) failing (\d+) period (\S+)$")
MACRO_KINDS = {
    "1P_256x64": "store data",
    "1P_256x16": "store check",
    "1P_64x64": "index",
    "2P_256x32": "log sample",
    "2P_256x16": "log tag",
}


class InputError(Exception):
    pass


def read_table(path):
    table = {"path": path, "rows": []}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# paths:"):
                match = SUMMARY.match(line)
                if not match:
                    raise InputError(f"{where}: unreadable summary line")
                table["wns"], table["tns"] = float(match[1]), float(match[2])
                table["failing"], table["period"] = int(match[3]), float(match[4])
            elif line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                table[key.rstrip(":")] = value
            elif header is None:
                header = line.split("\t")
                if header != COLUMNS:
                    raise InputError(f"{where}: unexpected column header")
            else:
                fields = line.split("\t")
                if len(fields) != len(COLUMNS):
                    raise InputError(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
                row = dict(zip(COLUMNS, fields))
                try:
                    for name in NUMBERS:
                        row[name] = float(row[name])
                    row["cells"] = int(row["cells"])
                except ValueError as error:
                    raise InputError(f"{where}: {error}") from None
                table["rows"].append(row)
    for key in ("mode", "wns", "def"):
        if key not in table:
            raise InputError(f"{path}: no '{key}' line")
    if not table["rows"]:
        raise InputError(f"{path}: no paths")
    return table


def macro_kind(cell):
    for size, kind in MACRO_KINDS.items():
        if f"_{size}_" in cell:
            return kind
    return cell


def unit(pin):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def path_class(row):
    if row["sram_read"] != "-":
        name = f"SRAM read, {macro_kind(row['sram_read'])}"
    elif row["sram_write"] != "-":
        name = f"SRAM write, {macro_kind(row['sram_write'])}"
    else:
        name = f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}"
    if row["group"] != "clk":
        name += f" ({row['group']})"
    return name


def report(table):
    layout = Path(table["def"]).parent.name
    sdc = Path(table.get("sdc", "?")).name
    rows = table["rows"]
    lines = [
        f"{layout}, {table['mode']} mode, {sdc}, clk period {table['period']:.3f} ns",
        f"paths: WNS {table['wns']:.3f} TNS {table['tns']:.3f} failing {table['failing']}",
        f"Worst slack by path group: {table.get('groups', '?')}",
        "",
    ]

    # Group the worst paths by class
    classes = {}
    for row in rows:
        classes.setdefault(path_class(row), []).append(row)
    width = max(len("Class"), *(len(name) for name in classes))
    lines.append(f"{'Class':<{width}}  Paths  Worst slack  Slew (ns)  Load (fF)")
    for name, members in sorted(classes.items(), key=lambda item: item[1][0]["slack"]):
        worst = members[0]
        lines.append(f"{name:<{width}}  {len(members):5d}  {worst['slack']:11.3f}  "
                     f"{worst['max_slew']:9.3f}  {worst['max_load_ff']:9.1f}")

    # Count the slow transitions
    slowest = max(rows, key=lambda row: row["max_slew"])
    above_half = sum(row["max_slew"] > 0.5 for row in rows)
    above_one = sum(row["max_slew"] > 1.0 for row in rows)
    lines += [
        "",
        f"Largest slew over the {len(rows)} worst paths: {slowest['max_slew']:.3f} ns at "
        f"{slowest['max_slew_pin']} (driven by {slowest['max_slew_driver']})",
        f"Paths with a slew above 0.5 ns: {above_half}, above 1.0 ns: {above_one}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Report the setup path classes of path_classes.tcl tables")
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, help="report file, standard output if not given")
    args = parser.parse_args()

    try:
        tables = [read_table(path) for path in args.tables]
    except (InputError, OSError) as error:
        print(f"path classes: FAIL {error}", file=sys.stderr)
        return 1

    text = "\n\n".join(report(table) for table in tables)
    if args.out:
        args.out.write_text(text)
        print(f"path classes: report of {len(tables)} tables written to {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
