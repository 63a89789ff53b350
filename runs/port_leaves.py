"""Spread of the clock arrival at the port registers, leaf by leaf, from the files of runs/port_leaves.tcl.

Usage: python3 runs/port_leaves.py SLOW.txt FAST.txt [N]
Prints, for each clock, the range at each corner and the N earliest and latest leaves.
"""
import sys
from collections import defaultdict


def read(path):
    rows = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            clock, arrival, register, leaf, cell = line.split()
            rows[register] = (clock, float(arrival), leaf, cell)
    if not rows:
        sys.exit(f"port-leaves: no register in {path}")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    slow, fast = read(sys.argv[1]), read(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 5
    if set(slow) != set(fast):
        sys.exit("port-leaves: the two corners name different registers")
    for clock in sorted({row[0] for row in slow.values()}):
        leaves = defaultdict(list)
        for register, row in slow.items():
            if row[0] == clock:
                leaves[(row[2], row[3])].append((row[1], fast[register][1]))
        print(f"{clock}: {sum(len(v) for v in leaves.values())} registers on {len(leaves)} leaves")
        for index, corner in ((0, "slow"), (1, "fast")):
            values = [pair[index] for pairs in leaves.values() for pair in pairs]
            print(f"  {corner}: {min(values):.3f} to {max(values):.3f} ns, spread {max(values) - min(values):.3f} ns")
        table = sorted((min(p[0] for p in pairs), min(p[1] for p in pairs), len(pairs), leaf, cell)
                       for (leaf, cell), pairs in leaves.items())
        for label, part in (("earliest", table[:count]), ("latest", table[-count:])):
            for slow_ns, fast_ns, size, leaf, cell in part:
                print(f"  {label:8s} slow {slow_ns:.3f} fast {fast_ns:.3f} {size} registers on {leaf} ({cell})")


if __name__ == "__main__":
    main()
