#!/usr/bin/env python3
# Bad netlists and RTL for the checks' self-test

import argparse
import re
import sys


def fail(reason):
    print(f"FAIL bad - {reason}")
    sys.exit(1)


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


# Hold the four coarse clock gates open, so that their branches run at idle. The gates that synthesis infers
# stand in for register enables, so they stay as they are, and the function with them.
def open_gates(text):
    gates = re.compile(r"(sg13g2_slgcp_1\s+\\u_cg_\w+\.u_icg\s*\((?:[^;]*?))\.GATE\([^)]*\)", re.S)
    text, count = gates.subn(r"\1.GATE(1'b1)", text)
    if count != 4:
        fail(f"{count} coarse clock gates found, not 4")
    print(f"bad: {count} coarse clock gates held open")
    return text


# Take one scan flip-flop halfway along the netlist off scan_en
def drop_scan_enable(text):
    flops = list(re.finditer(r"sg13g2_sdfrbpq?_\d\s+(\S+)\s*\([^;]*?\.SCE\(([^)]*)\)", text, re.S))
    if not flops:
        fail("no scan flip-flop found")
    flop = flops[len(flops) // 2]
    start, end = flop.span(2)
    print(f"bad: shift enable of {flop.group(1)} tied low")
    return text[:start] + "1'b0" + text[end:]


# Leave the delay bus valid flag out of the reset
def unreset_valid(text):
    reset_line = "      dly_valid <= 1'b0;\n"
    if text.count(reset_line) != 1:
        fail("the reset of dly_valid is not found once")
    print("bad: dly_valid left out of the reset")
    return text.replace(reset_line, "")


FAULTS = {"idle_power": open_gates, "scan": drop_scan_enable, "fourstate": unreset_valid}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()
    write(args.bad, FAULTS[args.fault](read(args.good)))


if __name__ == "__main__":
    main()
