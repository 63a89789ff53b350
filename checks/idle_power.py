#!/usr/bin/env python3
# Idle power against full-load power

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

NAME = "idle-power"
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
SAIF_HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\b.*\)$")
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(figure, reason):
    print(f"FAIL {NAME} {figure} {reason}", flush=True)
    sys.exit(1)


def require_file(path):
    if not os.path.isfile(path):
        fail("-", f"missing file {path}")
    return path


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode
        except OSError as error:
            fail("-", f"{command[0]} did not start: {error.strerror}")


def digest(paths, words):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as source:
            hasher.update(source.read())
    hasher.update(" ".join(words).encode())
    return hasher.hexdigest()


# Trace only the ports of a cell model, so that the trace holds the pins that the power tool annotates
def trace_ports_only(text):
    lines = []
    ports = set()
    in_ports = False
    for line in text.split("\n"):
        header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)", line)
        if header:
            ports = {port.strip() for port in header.group(2).split(",")}
            lines += ["/* verilator tracing_on */", line]
            in_ports = True
            continue
        if in_ports and line.strip():
            direction = re.match(r"\s*(input|output|inout)\b", line)
            declared = re.match(r"\s*(wire|reg)\s+(\w+)\s*;", line)
            if not (direction or (declared and declared.group(2) in ports)):
                lines.append("/* verilator tracing_off */")
                in_ports = False
        lines.append(line)
    return "\n".join(lines) + "\n"


# Write cell models from the kit's Liberty, and from its Verilog for the clock gates, which Liberty gives as a
# state table
def write_cell_models(kit_ref, out_dir):
    liberty = require_file(f"{kit_ref}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    kit_verilog = require_file(f"{kit_ref}/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    from_liberty = os.path.join(out_dir, "cells_liberty.v")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch "
                  f"{liberty}; write_verilog -noattr {from_liberty}"], os.path.join(out_dir, "cells.log"))
    if status != 0 or not os.path.isfile(from_liberty):
        fail("-", "the cell models could not be written from Liberty")
    with open(from_liberty) as source:
        modelled = source.read()
    names = set(re.findall(r"^module (\w+)", modelled, re.M))
    with open(liberty) as source:
        wanted = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", source.read(), re.M))
    with open(kit_verilog) as source:
        kit_text = source.read()
    extra = []
    for name in sorted(wanted - names):
        found = re.search(rf"^module {name}\b.*?^endmodule", kit_text, re.M | re.S)
        if not found:
            fail("-", f"no model for {name} in Liberty or in the kit's Verilog")
        extra.append(found.group(0))
    models = os.path.join(out_dir, "cells.v")
    with open(models, "w") as target:
        target.write(trace_ports_only(modelled))
        target.write(trace_ports_only("\n".join(extra)))
    say(f"{len(names)} cell models from Liberty, {len(extra)} from the kit's Verilog ({', '.join(sorted(wanted - names))})")
    return models


# Yield each line of a SAIF file with its instance path and, for a net or pin, its counts. A line of any
# other form stops the check, so that no activity is lost unseen.
def saif_lines(path):
    groups = []
    scope = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            match = NET_LINE.match(line)
            if match:
                yield line, "/".join(scope), match
                continue
            if stripped.startswith("(INSTANCE"):
                groups.append("instance")
                scope.append(stripped.split(None, 1)[1])
            elif stripped.startswith("(SAIFILE") or stripped in ("(NET", "(PORT"):
                groups.append("group")
            elif stripped == ")":
                if not groups:
                    fail("-", f"{path}: unbalanced groups")
                if groups.pop() == "instance":
                    scope.pop()
            elif stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
                fail("-", f"{path}: timescale {stripped}, where 1ps is read")
            elif stripped and not stripped.startswith("//") and not SAIF_HEADER.match(stripped):
                fail("-", f"{path}:{number}: line not understood: {stripped[:60]}")
            yield line, "/".join(scope), None
    if groups:
        fail("-", f"{path}: {len(groups)} groups left open")


def duration_of(line):
    return int(line.strip()[len("(DURATION"):].strip(" )"))


def read_saif(path):
    nets = {}
    duration = None
    for line, scope, match in saif_lines(path):
        if line.strip().startswith("(DURATION"):
            duration = duration_of(line)
        elif match:
            nets[(scope, match.group(2))] = tuple(int(value) for value in match.groups()[2:])
    if duration is None or not nets:
        fail("-", f"{path} holds no activity")
    return duration, nets


# Write the activity of a window, which the later run counted less what the earlier one had counted by
# the window start
def write_window(earlier, later, target):
    start_duration, start_nets = read_saif(earlier)
    duration = None
    written = 0
    # Leave out the simulator's unnamed primitives inside the kit's cell models. They carry no nets, and the
    # timer refuses their names.
    skipped = 0
    with open(target, "w") as out:
        for line, scope, match in saif_lines(later):
            stripped = line.strip()
            if skipped:
                if match or stripped.startswith("(INSTANCE"):
                    fail("-", f"{scope} is an unnamed primitive with activity of its own")
                if stripped == ")":
                    skipped -= 1
                continue
            if stripped.startswith("(INSTANCE $"):
                skipped = 1
                continue
            if line.strip().startswith("(DURATION"):
                duration = duration_of(line) - start_duration
                out.write(f"(DURATION {duration})\n")
                continue
            if not match:
                out.write(line)
                continue
            key = (scope, match.group(2))
            if key not in start_nets:
                fail("-", f"{key[1]} in {key[0]} is traced at the end of the window but not at its start")
            now = [int(value) for value in match.groups()[2:]]
            counts = [after - before for after, before in zip(now, start_nets[key])]
            if min(counts) < 0:
                fail("-", f"{key[1]} in {key[0]} counts less at the end of the window than at its start")
            out.write("{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(match.group(1), match.group(2), *counts))
            written += 1
    if duration is None or duration <= 0 or written == 0:
        fail("-", f"no window between {earlier} and {later}")
    return start_duration, start_duration + duration, written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="command that runs checks/power.tcl in OpenSTA")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--most-pct", type=float, required=True)
    parser.add_argument("--load-most-mw", type=float, required=True)
    parser.add_argument("--idle-most-mw", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layout", default="", help="routed DEF of the netlist, whose wires are extracted for power")
    parser.add_argument("--spef", default="")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--period-ns", required=True, help="core clock period that the testbench runs at")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    kit_ref = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    netlist = os.path.abspath(require_file(args.netlist))
    started = time.time()

    # Build the testbench on the netlist, unless the same sources were built before
    models = write_cell_models(kit_ref, out_dir)
    sources = [os.path.join(project, "tb", "karst_dly_tb.sv"), os.path.join(project, "checks", "power_trace.sv"), netlist,
               models, f"{kit_ref}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    sources += [os.path.join(project, "sim", f"{name}.v") for name in
                ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    sources.append(f"{kit_ref}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in sources:
        require_file(path)
    options = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "power_trace", "-j", str(args.threads), "--verilate-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    object_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(object_dir, "power_trace")
    stamp = os.path.join(object_dir, "sources.sha256")
    wanted = digest(sources, options)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == wanted:
        say("simulation build is up to date")
    else:
        say(f"building the simulation of {args.netlist}")
        status = run(["verilator"] + options + ["-Mdir", object_dir, "-o", "power_trace"] + sources,
                     os.path.join(out_dir, "build.log"))
        if status != 0 or not os.path.isfile(binary):
            fail("-", f"the simulation did not build (see {out_dir}/build.log)")
        with open(stamp, "w") as out:
            out.write(wanted)
        say(f"built in {time.time() - started:.0f} s")

    # Run the workload once to read its windows, and see that it passes on the netlist
    run_log = os.path.join(out_dir, "workload.log")
    period = f"+period_ns={args.period_ns}"
    run([binary, f"+test={args.run}", period], run_log, cwd=project)
    with open(run_log) as log:
        text = log.read()
    lines = [line for line in text.split("\n") if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail("-", f"the {args.run} run does not pass on the netlist (see {run_log})")
    windows = {}
    for name in FIGURES:
        found = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
        if not found:
            fail("-", f"the {args.run} run printed no FIGURE {name}")
        windows[name] = int(found.group(1))
    if not windows["load_start_ns"] < windows["load_end_ns"] <= windows["idle_start_ns"] < windows["idle_end_ns"]:
        fail("-", f"the windows are out of order: {windows}")
    say("full load {load_start_ns} to {load_end_ns} ns, idle {idle_start_ns} to {idle_end_ns} ns".format(**windows))

    # Count activity up to each window edge, a few runs at a time
    pending = [(name, windows[name]) for name in FIGURES]
    active = []
    while pending or active:
        while pending and len(active) < args.threads:
            name, end_ns = pending.pop(0)
            saif = os.path.join(out_dir, f"{name}.saif")
            log = open(os.path.join(out_dir, f"{name}.log"), "w")
            process = subprocess.Popen([binary, f"+test={args.run}", f"+saif={saif}", f"+saif_end_ns={end_ns}", period],
                                       stdout=log, stderr=subprocess.STDOUT, cwd=project)
            active.append((name, process, log, saif))
        name, process, log, saif = active.pop(0)
        process.wait()
        log.close()
        if process.returncode != 0 or not os.path.isfile(saif):
            fail("-", f"the run up to {name} gave no activity (see {out_dir}/{name}.log)")
    say("activity counted up to each window edge")

    window_files = []
    for window, start, end in (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")):
        target = os.path.join(out_dir, f"{window}.saif")
        begin_ps, end_ps, nets = write_window(os.path.join(out_dir, f"{start}.saif"), os.path.join(out_dir, f"{end}.saif"),
                                              target)
        if (begin_ps, end_ps) != (windows[start] * 1000, windows[end] * 1000):
            fail("-", f"the {window} window runs from {begin_ps} to {end_ps} ps, not over the figures of the bench")
        say(f"{window} window: {(end_ps - begin_ps) / 1e6:.3f} us, {nets} traced nets and pins")
        window_files += [window, target]

    # Compute the power of each window at the typical corner
    design = os.path.abspath(require_file(args.layout)) if args.layout else netlist
    environment = dict(os.environ, CHECK_INPUT=design, CHECK_OUT=out_dir, POWER_SCOPE="power_trace/bench/dut",
                       FUNC_SDC=os.path.abspath(require_file(args.sdc)),
                       POWER_WINDOWS=" ".join(window_files), CHECK_SPEF=args.spef)
    power_log = os.path.join(out_dir, "power.log")
    status = run(shlex.split(args.tool) + ["-no_splash", "-exit", os.path.join(project, "checks", "power.tcl")], power_log,
                 cwd=project, env=environment)
    groups = {}
    with open(power_log) as log:
        for line in log:
            if line.startswith("power: "):
                say(line[len("power: "):].rstrip())
            fields = line.split()
            if fields and fields[0] == "WINDOW" and len(fields) == 10:
                groups[fields[1]] = [float(value) for value in fields[2:8]] + [int(fields[8]), int(fields[9])]
            elif fields and fields[0] == "FAIL":
                say("power run: " + " ".join(fields[3:]))
    if status != 0 or set(groups) != {"load", "idle"}:
        fail("-", f"the power run gave no figures (see {power_log})")

    cells = {}
    for window in ("load", "idle"):
        sequential, combinational, clock, macro, pad, total, annotated, missing = groups[window]
        cells[window] = total - macro
        coverage = 100.0 * annotated / max(annotated + missing, 1)
        say(f"{window}: standard cells {cells[window] * 1e3:.3f} mW (registers {sequential * 1e3:.3f}, logic "
            f"{combinational * 1e3:.3f}, clock tree {clock * 1e3:.3f}), macros {macro * 1e3:.3f} mW, "
            f"{coverage:.1f}% of pins annotated")
        if coverage < 95.0:
            fail("-", f"only {coverage:.1f}% of pins have activity in the {window} window")
    if cells["load"] <= 0.0:
        fail("-", "no standard-cell power under full load")
    share = 100.0 * cells["idle"] / cells["load"]
    load_mw = cells["load"] * 1e3
    idle_mw = cells["idle"] * 1e3
    say(f"full-load power {load_mw:.3f} mW, at most {args.load_most_mw:g} mW wanted")
    say(f"idle power {idle_mw:.3f} mW, at most {args.idle_most_mw:g} mW wanted")
    say(f"idle power is {share:.1f}% of full-load power, at most {args.most_pct:g}% wanted ({time.time() - started:.0f} s)")

    # Name every figure that misses its target
    misses = []
    if load_mw > args.load_most_mw:
        misses.append((f"{load_mw:.3f}mW", f"full-load power over {args.load_most_mw:g} mW"))
    if idle_mw > args.idle_most_mw:
        misses.append((f"{idle_mw:.3f}mW", f"idle power over {args.idle_most_mw:g} mW"))
    if share > args.most_pct:
        misses.append((f"{share:.1f}%", f"of full-load power at idle, over {args.most_pct:g}%"))
    if misses:
        reasons = [misses[0][1]] + [f"{figure} {reason}" for figure, reason in misses[1:]]
        fail(misses[0][0], "; ".join(reasons))
    print(f"PASS {NAME} {share:.1f}% of {load_mw:.3f} mW at full load, {idle_mw:.3f} mW idle", flush=True)


if __name__ == "__main__":
    main()
