#!/usr/bin/env python3
"""The worst setup and hold paths of a sign-off run, as an RST table.

    worst_paths.py SIGNOFF_DIR [--count 10] [--title TEXT]

Reads the endpoint slacks that sign-off's timing wrote for each mode and
corner (SIGNOFF_DIR/timing/MODE/CORNER/sta.tsv, rows 'slack max setup',
'slack max output setup', 'slack min hold', 'slack min output hold'), and
lists the COUNT worst setup paths at slow and hold paths at fast over the
modes func and scan_capture, one row an endpoint (its worst mode). A file
or a row that cannot be read stops the script with an error.
"""
import argparse
import pathlib
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
KINDS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}
MODES = ("func", "scan_capture")


def read(path, check):
    sense, kinds = KINDS[check]
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != sense or fields[2] not in kinds:
            continue
        if len(fields) < 6:
            sys.exit(f"worst_paths: {path}:{number}: a slack row with {len(fields)} fields")
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit(f"worst_paths: {path}:{number}: no slack in '{fields[4]}'")
        start = fields[6] if len(fields) > 6 else "(input port)"
        rows.append((slack, fields[5], start, fields[2]))
    if not rows:
        sys.exit(f"worst_paths: {path}: no {check} slacks")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    for check in ("setup", "hold"):
        worst = {}
        for mode in MODES:
            path = args.signoff_dir / "timing" / mode / CORNERS[check] / "sta.tsv"
            if not path.is_file():
                sys.exit(f"worst_paths: {path} is missing")
            for slack, end, start, kind in read(path, check):
                if end not in worst or slack < worst[end][0]:
                    worst[end] = (slack, start, kind, mode)
        rows = sorted(worst.items(), key=lambda item: item[1][0])[: args.count]
        corner = CORNERS[check].split("_")[0]
        print(f".. list-table:: {args.title}{args.count} worst {check} endpoints at {corner}")
        print("   :header-rows: 1\n")
        print("   * - slack, ns\n     - mode\n     - startpoint\n     - endpoint")
        for end, (slack, start, kind, mode) in rows:
            print(f"   * - {slack:+.3f}\n     - {mode}\n     - ``{start}``\n     - ``{end}``")
        print()


if __name__ == "__main__":
    main()
