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


# Hold every fine clock gate open, so that the flip-flops behind them are clocked in every cycle. Each of
# those flip-flops gets a hold multiplexer on the gate's enable, as an enable flip-flop has, so that the
# workload still passes. The four coarse gates keep their enables.
def open_fine_gates(text):
    cells = read_cells(text)
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in OUTPUTS + ("GCLK",):
                loads.setdefault(net.strip(), []).append((cell, pin))

    edits = {}
    wires = []
    added = []
    gates = 0
    for gate in cells:
        if gate["master"] != "sg13g2_slgcp_1" or gate["name"].lstrip("\\").startswith("u_cg_"):
            continue
        pins = gate["pins"]
        if "GATE" not in pins or "GCLK" not in pins:
            fail(f"{gate['name']} lacks GATE or GCLK")
        enable = pins["GATE"]
        start, end = gate["span"]
        edits[gate["span"]] = text[start:end].replace(f".GATE({enable})", ".GATE(1'b1)")
        gates += 1

        # Walk the gated clock through the tree's buffers to the flip-flops
        queue = [pins["GCLK"].strip()]
        while queue:
            for cell, pin in loads.get(queue.pop(), []):
                if pin == "A" and re.match(r"sg13g2_buf_\d+$", cell["master"]):
                    queue.append(cell["pins"]["X"].strip())
                    continue
                if pin != "CLK" or "D" not in cell["pins"] or not cell["pins"].get("Q", "").strip():
                    fail(f"{cell['name']} behind {gate['name']} is no flip-flop with D and Q")
                net = f"bad_hold_net_{len(added)}"
                flop_start, flop_end = cell["span"]
                statement = text[flop_start:flop_end]
                data = cell["pins"]["D"]
                if statement.count(f".D({data})") != 1:
                    fail(f"the D pin of {cell['name']} is not found once")
                edits[cell["span"]] = statement.replace(f".D({data})", f".D({net})")
                wires.append(f" wire {net};\n")
                added.append(f" sg13g2_mux2_1 bad_hold_mux_{len(added)} (.A0({cell['pins']['Q']}),\n    .A1({data}),\n"
                             f"    .S({enable}),\n    .X({net}));\n")
    if gates == 0:
        fail("no fine clock gate found")

    # Put the new wires ahead of the first cell and the multiplexers at the end of the module
    for (start, end) in sorted(edits, reverse=True):
        text = text[:start] + edits[(start, end)] + text[end:]
    first = cells[0]["span"][0]
    text = text[:first] + "".join(wires) + text[first:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "".join(added) + text[tail:]
    print(f"bad: {gates} fine clock gates held open, {len(added)} flip-flops behind them given a hold multiplexer")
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


# Put the spare flip-flop and multiplexer of one group on chain 0, in front of its middle scan flip-flop,
# as a metal revision adds a plain flip-flop to a chain
SPARE_GROUP = "spare_west_0"
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
OUTPUTS = ("Q", "Q_N", "X", "Y")


def read_cells(text):
    cells = []
    statement = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        pins = {pin: net for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells.append({"master": match.group(1), "name": match.group(2).strip(), "span": match.span(), "pins": pins})
    return cells


def chain_flops(cells, chain):
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in OUTPUTS:
                loads.setdefault(net.strip(), []).append((cell, pin))

    # Walk from the scan input through buffers and inverters to each next shift input
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = []
        queue = [net]
        while queue:
            for cell, pin in loads.get(queue.pop(), []):
                if pin == "SCD":
                    found.append(cell)
                elif REPEATER.match(cell["master"]):
                    queue += [cell["pins"][output].strip() for output in OUTPUTS if output in cell["pins"]]
        if len(found) != 1:
            break
        flops.append(found[0])
        net = found[0]["pins"].get("Q", "").strip()
    return flops


def scan_mux(text, tie_select=False):
    cells = read_cells(text)
    by_name = {cell["name"]: cell for cell in cells}
    flop = by_name.get(f"{SPARE_GROUP}_flop")
    mux = by_name.get(f"{SPARE_GROUP}_mux2")
    if not flop or not mux or flop["master"] != "sg13g2_dfrbpq_1" or mux["master"] != "sg13g2_mux2_1":
        fail(f"no spare flip-flop and multiplexer in {SPARE_GROUP}")
    flops = chain_flops(cells, 0)
    if len(flops) < 3:
        fail(f"chain 0 has only {len(flops)} flip-flops")
    target = flops[len(flops) // 2]
    pins = target["pins"]
    if any(pin not in pins for pin in ("SCD", "SCE", "D", "CLK", "RESET_B")):
        fail(f"{target['name']} lacks a scan, clock or reset pin")

    # Rewire the spare pair and the scan input of the target
    flop_net = f"{SPARE_GROUP}_flop_net"
    mux_net = f"{SPARE_GROUP}_mux2_net"
    select = f"{SPARE_GROUP}_tie1_net" if tie_select else pins["SCE"]
    statements = {
        mux["span"]: f" sg13g2_mux2_1 {mux['name']} (.A0({pins['D']}),\n    .A1({pins['SCD']}),\n"
                     f"    .S({select}),\n    .X({mux_net}));",
        flop["span"]: f" sg13g2_dfrbpq_1 {flop['name']} (.RESET_B({pins['RESET_B']}),\n    .D({mux_net}),\n"
                      f"    .CLK({pins['CLK']}),\n    .Q({flop_net}));",
    }
    start, end = target["span"]
    statement = text[start:end]
    statements[target["span"]] = statement.replace(f".SCD({pins['SCD']})", f".SCD({flop_net})")
    for (start, end) in sorted(statements, reverse=True):
        text = text[:start] + statements[(start, end)] + text[end:]

    # Declare the two new nets beside the group's tie nets
    tie_wire = f" wire {SPARE_GROUP}_tie1_net;\n"
    if text.count(tie_wire) != 1:
        fail(f"the wire {SPARE_GROUP}_tie1_net is not declared once")
    text = text.replace(tie_wire, f"{tie_wire} wire {mux_net};\n wire {flop_net};\n")
    print(f"bad: {flop['name']} and {mux['name']} put in front of {target['name']}, flip-flop "
          f"{len(flops) // 2 + 1} of {len(flops)} on chain 0, multiplexer select on "
          f"{select.strip()}")
    return text


FAULTS = {"idle_power": open_gates, "fine_gates_open": open_fine_gates, "scan": drop_scan_enable, "fourstate": unreset_valid,
          "scanmux": scan_mux, "scanmux_tied": lambda text: scan_mux(text, tie_select=True)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()
    write(args.bad, FAULTS[args.fault](read(args.good)))


if __name__ == "__main__":
    main()
