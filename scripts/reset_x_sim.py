#!/usr/bin/env python3
"""Four-state reset simulation: no control output of the block is unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ROOT, kit_paths, patched_cell_models, run_label, sram_model_files  # noqa: E402

BENCH = ROOT / "tests" / "scan" / "reset_x_tb.sv"
PERIOD_NS = {"S": 7.518, "F": 20.0}
SETTLE_CYCLES = 4

# Fields of the bench's sample lines, in order
FIELDS = {
    "S": [("out_valid", 1), ("out_context", 6), ("out_data", 64), ("scan_out[6:0]", 7)],
    "F": [("ahb_hreadyout", 1), ("ahb_hresp", 1), ("ahb_irq", 1), ("ahb_hrdata", 32), ("scan_out[7]", 1)],
}
DOMAIN = {"S": "sample", "F": "fabric"}

# out_data comes from the output FIFO's entries, which have no reset, so it is
# reported and not held to the check. ahb_hrdata is reset and is checked.
REPORTED_ONLY = {"out_data"}


def source_files(target, kit, out_dir):
    models = out_dir / "sg13g2_stdcell_qdelay.v"
    patched_cell_models(kit["cells"], models)
    if target.endswith(".json"):
        # Paths in a design description count from the project's root, as
        # sign-off reads them, wherever the description itself lies.
        base = ROOT
        design = json.loads(Path(target).read_text())
        files = [base / name for name in design["files"]]
        options = [f"-I{base / folder}" for folder in design.get("inc") or []]
        defines = design.get("defines") or {}
        if isinstance(defines, dict):
            options += [f"-D{name}={value}" for name, value in defines.items()]
        else:
            options += [f"-D{name}" for name in defines]
        macros = set(design.get("macros") or [])
    else:
        files = [Path(target)]
        options = []
        macros = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(target).read_text(), flags=re.M))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    files += [models, kit["primitives"]] + sram_model_files(macros, kit["sram"])
    return options, files


def bit_ranges(bits):
    """Bit numbers as ranges, highest first: 63:60,7,3:0."""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else str(high) for high, low in ranges)


def x_bits(value, width):
    """Bit numbers (MSB first in the text) that are X or Z."""
    return [width - 1 - position for position, bit in enumerate(value) if bit not in "01"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="'rtl' for the sources in design.json, another design.json for a copy "
                        "of them, else a gate-level Verilog netlist")
    parser.add_argument("--out", help="run folder (default build/scan/reset_x/<target name>)")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    arguments = parser.parse_args()

    target = str(ROOT / "design.json") if arguments.target == "rtl" else os.path.abspath(arguments.target)
    label = "rtl" if arguments.target == "rtl" else run_label(Path(target))
    if not Path(target).is_file():
        print(f"FAIL: {arguments.target} not found")
        print("0 passed, 1 failed")
        return 1
    out_dir = Path(arguments.out) if arguments.out else ROOT / "build" / "scan" / "reset_x" / label
    out_dir.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"FAIL: {message}")
        print("0 passed, 1 failed")
        return 1

    try:
        options, files = source_files(target, kit_paths(), out_dir)
    except FileNotFoundError as error:
        return fail(f"not found: {error}")

    image = out_dir / "reset_x.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image)] + options
    compile_command += [str(BENCH)] + [str(path) for path in files]
    (out_dir / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    with open(out_dir / "compile.log", "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        lines = (out_dir / "compile.log").read_text().splitlines()
        errors = [line for line in lines if "error" in line.lower()][:10]
        return fail(f"iverilog failed (exit {result.returncode}): " + " | ".join(errors or lines[-5:]))

    run_command = ["vvp", "-n", str(image)]
    (out_dir / "run.cmd").write_text(" ".join(run_command) + "\n")
    try:
        with open(out_dir / "run.log", "w") as log:
            result = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"simulation timed out after {arguments.timeout} s")
    text = (out_dir / "run.log").read_text()
    if result.returncode != 0 or "RESET X DONE" not in text:
        return fail(f"simulation did not finish (exit {result.returncode}); see {out_dir / 'run.log'}")

    # Samples and reset events
    releases = {}
    samples = {"S": [], "F": []}
    assertions = []
    unread = 0
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in samples:
            widths = [width for _, width in FIELDS[words[0]]]
            if len(words) != 2 + len(widths) or any(len(word) != width for word, width in zip(words[2:], widths)):
                unread += 1
                continue
            samples[words[0]].append((float(words[1]), words[2:]))
        elif words[0] == "RELEASE":
            releases.setdefault(words[1], float(words[2]))
        elif words[0] in ("ASSERT", "RESET") or line.startswith("VCD") or "$finish" in line:
            continue
        elif "ERROR" in line or "error" in line.lower():
            assertions.append(line.strip())
        elif words[0] == "Time:" and assertions:
            continue
        else:
            unread += 1

    passed = 0
    failed = 0
    for kind, fields in FIELDS.items():
        domain = DOMAIN[kind]
        if domain not in releases:
            print(f"{domain} reset: FAIL, never released")
            failed += 1
            continue
        start = releases[domain] + SETTLE_CYCLES * PERIOD_NS[kind]
        window = [values for time, values in samples[kind] if time >= start]
        if not window:
            print(f"{domain} outputs: FAIL, no samples after release")
            failed += 1
            continue
        for position, (name, width) in enumerate(fields):
            unknown = set()
            count = 0
            for values in window:
                bits = x_bits(values[position], width)
                if bits:
                    count += 1
                    unknown.update(bits)
            if width > 1 and unknown:
                where = f"bits {bit_ranges(unknown)}"
            else:
                where = "X/Z"
            summary = f"{len(window)} samples from {SETTLE_CYCLES} {domain} cycles after release"
            if name in REPORTED_ONLY:
                state = "not reset" if unknown else "known"
                detail = f", {where} unknown in {count} samples" if unknown else ""
                print(f"{name}: {state} (reported, not checked), {summary}{detail}")
                continue
            if unknown:
                print(f"{name}: FAIL, {where} unknown in {count} of {summary}")
                failed += 1
            else:
                print(f"{name}: pass, known in {summary}")
                passed += 1

    if unread:
        print(f"FAIL: {unread} lines of the run not read")
        failed += 1
    if assertions:
        print(f"FAIL: {len(assertions)} assertion messages, first: {assertions[0]}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
