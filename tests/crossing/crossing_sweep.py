#!/usr/bin/env python3
"""Gate-level sweep of each reset across the decision edges of the register crossing."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests" / "crossing" / "crossing_sweep_tb.sv"
SDF_SCRIPT = ROOT / "tests" / "crossing" / "write_sdf.tcl"
SYNTH_SCRIPT = ROOT / "flow" / "lib" / "synth.tcl"
WRAPPER = "zc_crossing_wrapper"

# The crossing as the top wires it: both halves, the slave, every reset
# synchronizer, and any two-flop synchronizer between kept instances.
KEPT_MODULES = {"zc_reset_sync", "zc_crossing_request", "zc_crossing_response", "zc_ahb_slave"}
BRIDGE_MODULE = "zc_sync_2ff"
LEAF_FILES = ["zc_clock_gate.sv", "zc_sync_2ff.sv", "zc_reset_sync.sv", "zc_crossing_request.sv",
              "zc_crossing_response.sv", "zc_ahb_slave.sv"]

# Sweeps: the reset that falls, the instant it is swept from (found in a
# trial without reset), and the range and step of the offsets in ps. The
# decision edges are the sample edge that starts an access (accept) and the
# fabric edge that ends its wait states (response), of the commit and of the
# read behind it. The address sweeps cross the whole handshake more
# coarsely, and the release sweep moves the rise of rst_sample_n across a
# fabric edge ahead of a read.
FINE = (-1500, 500, 5)
SWEEPS = [
    ("fabric", "commit_accept", FINE),
    ("sample", "commit_accept", FINE),
    ("fabric", "commit_response", FINE),
    ("sample", "commit_response", FINE),
    ("fabric", "read_accept", FINE),
    ("sample", "read_accept", FINE),
    ("fabric", "read_response", FINE),
    ("sample", "read_response", FINE),
    ("fabric", "address", (-10000, 340000, 50)),
    ("sample", "address", (-10000, 340000, 50)),
    ("sample", "release", FINE),
]
WORKERS = 4

# Ports the bench connects
WRAPPER_PORTS = {
    "clk_sample", "clk_fabric", "rst_sample_n", "rst_fabric_n", "scan_mode", "scan_enable", "ahb_hsel",
    "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "ahb_hreadyout",
    "ahb_hrdata", "ahb_hresp", "ahb_irq", "access_valid", "access_address", "access_write", "access_run",
    "access_data", "access_done", "access_rdata", "access_error", "run", "sample_rst_n", "sticky_fabric",
}


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    refs = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
    paths = {
        "liberty": refs / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        "cells": refs / "verilog" / "sg13g2_stdcell.v",
        "primitives": refs / "verilog" / "sg13g2_udp.v",
    }
    for path in paths.values():
        if not path.exists():
            raise SystemExit(f"FAIL: kit file {path} not found")
    return paths


# Wrapper from the top's own wiring

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def module_ports(path):
    """Port directions of the first module in path."""
    text = strip_comments(path.read_text())
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise SystemExit(f"FAIL: no module header in {path}")
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1)):
        ports[name] = direction
    return ports


def top_instances(text):
    """Instances of the top as (module, parameters, name, {port: net}, span)."""
    instances = []
    pattern = re.compile(r"(?m)^\s*(zc_\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
    for match in pattern.finditer(text):
        end = text.index(");", match.end())
        body = text[match.end():end]
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances.append((match.group(1), match.group(2) or "", match.group(3), connections,
                          (match.start(), end + 2)))
    return instances


def write_wrapper(rtl, target):
    """Writes the crossing of rtl's top as a module of its own; returns its ports and instances."""
    top_text = strip_comments((rtl / "zoom_channelizer.sv").read_text())
    instances = top_instances(top_text)
    directions = {}
    for module in KEPT_MODULES | {BRIDGE_MODULE}:
        directions[module] = module_ports(rtl / f"{module}.sv")

    def outputs_of(instance):
        module, _, _, connections, _ = instance
        return {net for port, net in connections.items() if directions[module].get(port) == "output"}

    def inputs_of(instance):
        module, _, _, connections, _ = instance
        return {net for port, net in connections.items() if directions[module].get(port) == "input"}

    kept = [instance for instance in instances if instance[0] in KEPT_MODULES]
    driven = set().union(*(outputs_of(instance) for instance in kept))
    read = set().union(*(inputs_of(instance) for instance in kept))
    for instance in instances:
        if instance[0] == BRIDGE_MODULE and instance[3]["d"] in driven and instance[3]["q"] in read:
            kept.append(instance)
    if not any(instance[0] == "zc_crossing_response" for instance in kept):
        raise SystemExit("FAIL: no zc_crossing_response in the top")

    # Nets and their ranges, from the top's declarations
    ranges = {}
    top_directions = {}
    header_end = top_text.index(");")
    for match in re.finditer(r"\b(input|output)?\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*[,;)]", top_text):
        ranges[match.group(3)] = match.group(2) or ""
        if match.group(1) and match.start() < header_end:
            top_directions[match.group(3)] = match.group(1)

    outside = top_text
    for instance in sorted(kept, key=lambda item: -item[4][0]):
        start, end = instance[4]
        outside = outside[:start] + outside[end:]
    outside = re.sub(r"(?m)^\s*(input|output)?\s*logic\b[^;,]*[;,]", "", outside)

    driven = set().union(*(outputs_of(instance) for instance in kept))
    nets = set()
    for instance in kept:
        for port, net in instance[3].items():
            if not re.fullmatch(r"\w+", net):
                raise SystemExit(f"FAIL: {instance[2]}.{port} is connected to '{net}', not to a net")
            nets.add(net)

    ports = []
    wires = []
    for net in sorted(nets):
        if net not in ranges:
            raise SystemExit(f"FAIL: net {net} is not declared in the top")
        if net in top_directions:
            ports.append((top_directions[net], net))
        elif net not in driven:
            ports.append(("input", net))
        elif re.search(rf"\b{net}\b", outside):
            ports.append(("output", net))
        else:
            wires.append(net)

    lines = [f"// Generated by tests/crossing/crossing_sweep.py from {rtl / 'zoom_channelizer.sv'}",
             f"module {WRAPPER} ("]
    lines.append(",\n".join(f"  {direction:6} logic {ranges[net] + ' ' if ranges[net] else ''}{net}"
                            for direction, net in ports))
    lines.append(");")
    lines.append("")
    for net in wires:
        lines.append(f"  logic {ranges[net] + ' ' if ranges[net] else ''}{net};")
    lines.append("")
    for module, parameters, name, connections, _ in kept:
        lines.append(f"  {module} {parameters + ' ' if parameters else ''}{name} (")
        lines.append(",\n".join(f"    .{port} ({net})" for port, net in connections.items()))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return ports, [instance[2] for instance in kept]


# Netlist and SDF

def plain_names(source, target):
    """Writes a copy of the netlist with every escaped name made a plain identifier."""
    # Icarus reads each dot of an SDF instance path as a level of hierarchy,
    # even inside an escaped name, so the flattened names must lose them.
    text = source.read_text()
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
    names = {}

    def rename(match):
        name = match.group(1)
        if name not in names:
            plain = "x_" + re.sub(r"\W", "_", name).strip("_")
            while plain in taken:
                plain += "_"
            taken.add(plain)
            names[name] = plain
        return names[name] + " "

    target.write_text(re.sub(r"\\(\S+)\s", rename, text))
    return len(names)


def icarus_sdf(source, target):
    """Writes a copy of the SDF that Icarus takes; returns the number of timing-check blocks dropped."""
    # Icarus checks no timing and warns at every TIMINGCHECK. It takes the
    # typical value of each triplet, and the header's voltage and
    # temperature have none.
    text = source.read_text()
    if not re.search(r"\(IOPATH [^()]*\([-0-9.]+:[-0-9.]+:[-0-9.]+\)", text):
        raise SystemExit(f"FAIL: {source} has no typical delays")
    text, dropped = re.subn(r"(?m)^  \(TIMINGCHECK\n(?:   .*\n)*?  \)\n", "", text)
    text = re.sub(r"\((VOLTAGE|TEMPERATURE) ([-0-9.]+)::([-0-9.]+)\)", r"(\1 \2:\2:\3)", text)
    target.write_text(text)
    return dropped


def run_logged(command, log, env=None, timeout=600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"FAIL: {command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-5:]
        raise SystemExit(f"FAIL: {command[0]} exited with {result.returncode}: " + " | ".join(tail))


def build(rtl, out, kit):
    ports, kept = write_wrapper(rtl, out / "wrapper.sv")
    names = {net for _, net in ports}
    if names != WRAPPER_PORTS:
        raise SystemExit(f"FAIL: the crossing of {rtl} has ports {sorted(names ^ WRAPPER_PORTS)} "
                         "where the bench expects others")
    print(f"crossing of {rtl / 'zoom_channelizer.sv'}: {', '.join(kept)}")

    # Synthesis as the flow does it, at the typical corner
    env = dict(os.environ, TMPDIR="/tmp", FLOW_TOP=WRAPPER, FLOW_OUT=str(out), FLOW_CELL_LIB=str(kit["liberty"]),
               FLOW_MACRO_LIBS="", FLOW_PARAMS="", FLOW_PERIOD_PS="7518",
               FLOW_FILES=" ".join([str(rtl / name) for name in LEAF_FILES] + [str(out / "wrapper.sv")]))
    if "FLOW_HOME" not in env:
        raise SystemExit("FAIL: FLOW_HOME is not set")
    run_logged(["yosys", "-c", str(SYNTH_SCRIPT)], out / "synth.log", env)
    renamed = plain_names(out / "1_synth.v", out / "netlist.v")
    cells = len(re.findall(r"(?m)^\s*sg13g2_\w+\s", (out / "netlist.v").read_text()))
    print(f"netlist: {cells} cells, {renamed} names made plain")

    env = dict(os.environ, SDF_LIBERTY=str(kit["liberty"]), SDF_NETLIST=str(out / "netlist.v"), SDF_TOP=WRAPPER,
               SDF_OUT=str(out / "typ.sdf"))
    run_logged(["sta", "-no_splash", "-threads", "1", "-exit", str(SDF_SCRIPT)], out / "sdf.log", env)
    problems = [line for line in (out / "sdf.log").read_text().splitlines()
                if re.search(r"warning|error", line, flags=re.I)]
    if problems:
        raise SystemExit("FAIL: SDF not clean: " + " | ".join(problems[:5]))
    dropped = icarus_sdf(out / "typ.sdf", out / "annotation.sdf")
    clock = [float(value) for value in re.findall(r"\(INTERCONNECT clk_fabric \S+ \([-0-9.]+:([-0-9.]+):[-0-9.]+\)",
                                                  (out / "annotation.sdf").read_text())]
    if not clock:
        raise SystemExit("FAIL: no delay from clk_fabric to a register in the SDF")
    print(f"clk_fabric reaches its registers {min(clock) * 1000:.0f} to {max(clock) * 1000:.0f} ps after the port")
    annotated = len(re.findall(r"\(CELLTYPE ", (out / "annotation.sdf").read_text()))
    print(f"SDF: {annotated} cells at the typical corner, {dropped} timing-check blocks dropped "
          "(Icarus checks no timing)")

    image = out / "sweep.vvp"
    run_logged(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "crossing_sweep_tb", "-o", str(image),
                str(BENCH), str(out / "netlist.v"), str(kit["cells"]), str(kit["primitives"])],
               out / "compile.log")
    return image, round(max(clock) * 1000)


# Sweeps

def offset_ranges(offsets, step):
    """Runs of offsets a step apart, as text."""
    runs = []
    for offset in offsets:
        if runs and offset - runs[-1][1] == step:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


def judge(log, expected_trials, step):
    """Verdict of one sweep's log: (passed, summary lines)."""
    if not log.exists():
        return False, ["no log"]
    text = log.read_text()
    summary = re.search(r"^SUMMARY .*trials=(\d+) failed_trials=(\d+) checks=(\d+) failed=(\d+)$", text,
                        flags=re.M)
    lines = []
    lines += re.findall(r"^NOTE .*$", text, flags=re.M)
    failed_offsets = []
    reasons = {}
    trial_offsets = {}
    outcomes = {}
    for match in re.finditer(r"^TRIAL (\d+) offset (-?\d+) ps: (.*), (pass|FAIL)$", text, flags=re.M):
        trial_offsets[match.group(1)] = int(match.group(2))
        outcomes[match.group(3)] = outcomes.get(match.group(3), 0) + 1
        if match.group(4) == "FAIL":
            failed_offsets.append(int(match.group(2)))
    for match in re.finditer(r"^SWEEP FAIL trial (\d+): (.*)$", text, flags=re.M):
        reason = re.sub(r"\d+ ps", "N ps", match.group(2))
        reason = re.sub(r"data [0-9a-fx]+", "data D", reason)
        reasons.setdefault(reason, []).append(trial_offsets.get(match.group(1)))
    other = re.findall(r"^SWEEP FAIL: .*$", text, flags=re.M)
    lines += other
    passed = (summary is not None and "SWEEP PASS" in text and not other and not failed_offsets
              and int(summary.group(1)) == expected_trials and int(summary.group(4)) == 0)
    if summary is None:
        lines.append("no SUMMARY line: the simulation did not finish")
    else:
        lines.append(summary.group(0))
        if int(summary.group(1)) != expected_trials:
            lines.append(f"{summary.group(1)} trials, expected {expected_trials}")
    for outcome, count in sorted(outcomes.items(), key=lambda item: -item[1]):
        lines.append(f"  {count:5d} trials: {outcome}")
    if failed_offsets:
        lines.append(f"failing offsets (ps): {offset_ranges(failed_offsets, step)}")
        for reason, offsets in reasons.items():
            offsets = sorted({offset for offset in offsets if offset is not None})
            lines.append(f"  {reason}: {offset_ranges(offsets, step)}")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder with the RTL sources (rtl, or that of another checkout)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=300, help="limit for each sweep in seconds")
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("sweep_*.log"):
        stale.unlink()
    if not (rtl / "zoom_channelizer.sv").exists():
        print(f"FAIL: no zoom_channelizer.sv in {rtl}")
        return 1

    image, fabric_clock_ps = build(rtl, out, kit_paths())

    # Sweeps, a few at a time
    jobs = []
    for reset, anchor, (low, high, step) in SWEEPS:
        log = out / f"sweep_{reset}_{anchor}.log"
        command = ["vvp", "-n", str(image), f"+sdf={out / 'annotation.sdf'}", f"+reset={reset}",
                   f"+anchor={anchor}", f"+from_ps={low}", f"+to_ps={high}", f"+step_ps={step}",
                   f"+fabric_clock_ps={fabric_clock_ps}"]
        jobs.append((reset, anchor, (high - low) // step + 1, step, log, command))
    running = []
    timed_out = set()
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < WORKERS:
            job = pending.pop(0)
            handle = open(job[4], "w")
            process = subprocess.Popen(job[5], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
            running.append((job, process, handle, time.monotonic()))
        time.sleep(0.2)
        for entry in list(running):
            job, process, handle, started = entry
            if process.poll() is None and time.monotonic() - started < arguments.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                timed_out.add(job[4])
            handle.close()
            running.remove(entry)

    anchors = re.search(r"^ANCHOR (.*)$", jobs[0][4].read_text(), flags=re.M)
    print(f"decision edges (ps from the start of a trial): {anchors.group(1) if anchors else 'not found'}")
    failed = 0
    for reset, anchor, trials, step, log, _ in jobs:
        passed, lines = judge(log, trials, step)
        if log in timed_out:
            passed = False
            lines.append(f"timed out after {arguments.timeout} s")
        failed += not passed
        print(f"{reset} reset across {anchor}, {trials} trials {step} ps apart: {'PASS' if passed else 'FAIL'}")
        for line in lines:
            print(f"  {line}")
    print(f"crossing sweep of {rtl}: {len(jobs) - failed} of {len(jobs)} sweeps passed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
