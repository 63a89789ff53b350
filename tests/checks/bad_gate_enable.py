#!/usr/bin/env python3
# RTL copy with one clock gate on the wrong enable

import argparse
import pathlib
import re
import shutil
import sys

# The upper data byte of staging-queue entry 3 is loaded when entry 4 is written, so a push to entry 3 loses
# that byte and a push to entry 4 overwrites it
ENTRY = 3
WRONG_ENTRY = 4
GATE = re.compile(r"(clock_gate u_cg_data_high \(\s*\.clk\s*\(clk\),\s*\.enable\s*)\(load\)")


def fail(reason):
    print(f"FAIL bad-gate-enable - {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", help="RTL folder")
    parser.add_argument("bad", help="folder for the spoiled copy")
    args = parser.parse_args()
    good = pathlib.Path(args.good)
    bad = pathlib.Path(args.bad)

    # Copy every source
    sources = sorted(good.glob("*.sv"))
    if not sources:
        fail(f"no sources in {good}")
    if bad.exists():
        shutil.rmtree(bad)
    bad.mkdir(parents=True)
    for source in sources:
        shutil.copy(source, bad / source.name)
    print(f"bad: {len(sources)} sources copied from {good} to {bad}")

    # Move one gate of one entry to another entry's load
    queue = bad / "write_queue.sv"
    if not queue.exists():
        fail(f"{queue} is missing")
    text = queue.read_text()
    wrong = f"(entry == {ENTRY} ? push & (tail == POINTER_BITS'({WRONG_ENTRY})) : load)"
    text, count = GATE.subn(lambda match: match.group(1) + wrong, text)
    if count != 1:
        fail(f"{count} gates u_cg_data_high on load found in {queue}, not 1")
    queue.write_text(text)
    print(f"bad: u_cg_data_high of write_queue entry {ENTRY} enabled by the load of entry {WRONG_ENTRY}")


if __name__ == "__main__":
    main()
