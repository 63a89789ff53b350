#!/usr/bin/env python3
"""Worst port slack of each interface, from a sign-off run's timing facts."""
import argparse
import fnmatch
import os
import sys

INTERFACES = [
    ("seq_* in", "input", "seq_*"),
    ("seq_desc_ready out", "output", "seq_*"),
    ("dly_* out", "output", "dly_*"),
    ("ahb_* in", "input", "ahb_*"),
    ("ahb_* out", "output", "ahb_*"),
    ("scan_in* in", "input", "scan_in*"),
    ("scan_out* out", "output", "scan_out*"),
]


def read_facts(path):
    """Each slack line is one endpoint's worst path: side, role, on_port, slack, end, start."""
    worst = {}
    ended = False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                sys.exit(f"{path} line {number}: unparsed slack line")
            _, side, _, on_port, slack, end, start = fields
            check = "setup" if side == "max" else "hold"
            for name, direction, pattern in INTERFACES:
                port = start if direction == "input" else (end if on_port == "1" else "")
                if "/" in port or not fnmatch.fnmatchcase(port, pattern):
                    continue
                key = (name, check)
                worst[key] = min(worst.get(key, float("inf")), float(slack))
    if not ended:
        sys.exit(f"{path} ends early")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off out folder")
    parser.add_argument("--corners", default="slow_1p08V_125C fast_1p32V_m40C")
    args = parser.parse_args()
    corners = args.corners.split()
    print("| Interface | Mode | " + " | ".join(f"{c.split('_')[0]} setup | {c.split('_')[0]} hold" for c in corners) + " |")
    print("|---|---|" + "---|---|" * len(corners))
    for mode in ("func", "shift"):
        tables = [read_facts(os.path.join(args.run, "timing", mode, corner, "sta.tsv")) for corner in corners]
        for name, _, _ in INTERFACES:
            cells = []
            for table in tables:
                for check in ("setup", "hold"):
                    value = table.get((name, check))
                    cells.append("-" if value is None else f"{value:+.3f}")
            if all(cell == "-" for cell in cells):
                continue
            print(f"| {name} | {mode} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
