#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases/ from the reference model."""
import argparse
import pathlib
import random
import sys

import zc_model
from zc_model import Entry, FRAME, MASK32

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# Stimulus

def noise(frames, seed):
    generator = random.Random(seed)
    samples = []
    for _ in range(frames * FRAME // 2):
        for pol in (0, 1):
            i = generator.getrandbits(10) - 512
            q = generator.getrandbits(10) - 512
            samples.append((pol, i, q))
    return samples


def constant(frames, value):
    return [(pol, value, value) for _ in range(frames * FRAME // 2) for pol in (0, 1)]


def tone(frames, step, amplitude, y_offset, y_step=None):
    steps = (step, step if y_step is None else y_step)
    samples = []
    for m in range(frames * FRAME // 2):
        for pol, offset in ((0, 0), (1, y_offset)):
            cosine, sine = zc_model.nco((m * steps[pol] + offset) & MASK32)
            samples.append((pol, (amplitude * cosine + 16384) >> 15, (amplitude * sine + 16384) >> 15))
    return samples


def words(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(32) for _ in range(count)]


def mark_last(entries):
    return entries[:-1] + [Entry(entries[-1].context, entries[-1].channel, entries[-1].word,
                                 entries[-1].dwell, True)]


# Cases

def case_workload():
    channels = [3, 12, 0, 15, 5, 9, 1, 14]
    fws = [0x00000000, 0x00A3D70A, 0xFFC00000, 0x19999999, 0x80000000, 0xE6666667, 0x04000000, 0x7FFFFFFF]
    schedule = mark_last([Entry(k, channels[k], fws[k], 64) for k in range(8)])
    return dict(samples=noise(2 * 512 + 4, 101), schedule=schedule)


def case_dwell1():
    fws = [0] + words(15, 102)
    schedule = mark_last([Entry(k, 0 if k % 2 == 0 else 15, fws[k], 1) for k in range(16)])
    return dict(samples=noise(64 * 16 + 4, 103), schedule=schedule)


def case_tone():
    schedule = [Entry(0, 0, 0x20000000, 64, True)]
    return dict(samples=constant(256 + 4, 511), schedule=schedule)


def case_retune():
    # X and Y carry the same tone, a quarter turn apart. Its rotation per
    # frame in coarse channel 3 is exactly the word A, so the mixer brings it
    # to DC, and the retuned slots add 2^21 a frame.
    step = 0x33333333
    word = (16 * step) & MASK32
    schedule = [
        Entry(5, 3, word, 32),
        Entry(9, 3, word, 64),
        Entry(5, 3, (word + (1 << 21)) & MASK32, 32, True),
    ]
    return dict(samples=tone(4 * 128 + 4, step, 300, 1 << 30), schedule=schedule)


def case_stopband():
    # X carries a tone 3.2 channels above the centre of channel 0, and Y one
    # 0.2 above it. Each slot sees one tone in its channel and one at least
    # 2.8 channels away, and both turn by 0.2 of a turn a frame in either
    # channel, so the mixer brings the leak to DC along with the tone.
    word = 0x33333333
    schedule = [Entry(0, 0, word, 64), Entry(1, 3, word, 64, True)]
    return dict(samples=tone(2 * 128 + 4, word, 500, 0, word >> 4), schedule=schedule)


def case_overflow():
    fws = words(64, 104)
    schedule = mark_last([Entry(k, (7 * k) % 16, fws[k], 1) for k in range(64)])
    return dict(samples=noise(8 * 64 + 4, 105), schedule=schedule)


def case_switch():
    channels = [2, 7, 11, 4, 13, 8]
    fws = words(8, 106)
    schedule = mark_last([Entry(20 + k, channels[k], fws[k], 64) for k in range(6)])
    changes = {
        3: Entry(40, 6, fws[6], 64),
        4: Entry(41, 10, fws[7], 64),
    }
    return dict(samples=noise(3 * 384 + 4, 107), schedule=schedule, schedule_b=changes, switch_frame=384)


def short_schedule():
    channels = [1, 14, 6, 9]
    fws = [0x01000000, 0xF8000000, 0x00000000, 0x5A5A5A5A]
    return mark_last([Entry(k, channels[k], fws[k], 8) for k in range(4)])


def case_short():
    return dict(samples=noise(16 * 32 + 4, 108), schedule=short_schedule())


def case_drop():
    # An extra X sample where a Y is due is dropped, so the case must give
    # exactly the results of short. The second one sits at the end of a frame.
    samples = noise(16 * 32 + 4, 108)
    for position in (32 * 301 + 30, 32 * 100 + 10):
        samples.insert(position + 1, (0, 511, -512))
    return dict(samples=samples, schedule=short_schedule(), drops=2)


CASES = {
    "workload": (case_workload, "Peak workload, 8 contexts at dwell 64 with full-scale noise"),
    "short": (case_short, "4 contexts at dwell 8, replayed after resets and BIST runs"),
    "dwell1": (case_dwell1, "16 contexts at dwell 1 on channels 0 and 15, slots back to back"),
    "tone": (case_tone, "Constant 511 on I and Q, NCO at 45 degrees a frame (headroom)"),
    "retune": (case_retune, "Tone in channel 3, context 5 retuned by 2^21 (phase on resume)"),
    "stopband": (case_stopband, "Tones at 0.2 (Y) and 3.2 (X) channels, slots on channels 0 and 3 (stopband)"),
    "overflow": (case_overflow, "64 contexts at dwell 1, all emitting in pass 8, one result a frame"),
    "switch": (case_switch, "Schedule B replaces entries 3 and 4 from frame 384"),
    "drop": (case_drop, "Case short with two extra X samples, so its results equal short's"),
}


# Files

def expected_results(outcome):
    return [r for r in outcome.results if FRAME * r.frame + 95 < outcome.positions]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def encode_sample(sample):
    pol, i, q = sample
    return f"{(pol << 20) | ((q & 0x3FF) << 10) | (i & 0x3FF):06x}"


def write_case(folder, spec):
    folder.mkdir(parents=True, exist_ok=True)
    samples = spec["samples"]
    schedule = spec["schedule"]
    changes = spec.get("schedule_b", {})
    switch_frame = spec.get("switch_frame", 0)
    first_frame = spec.get("first_frame", 0)
    outcome = zc_model.run(samples, schedule, first_frame, changes, switch_frame, taps=zc_model.design_taps())
    if outcome.drops != spec.get("drops", 0):
        raise AssertionError(f"{folder.name}: {outcome.drops} drops")
    if sum(outcome.saturations.values()) and folder.name == "tone":
        raise AssertionError(f"tone saturates: {dict(outcome.saturations)}")
    expected = expected_results(outcome)

    params = [len(samples), len(schedule), len(expected), first_frame, switch_frame, len(changes)]
    write_lines(folder / "params.hex", [f"{value:08x}" for value in params])
    write_lines(folder / "samples.hex", [encode_sample(s) for s in samples])
    write_lines(folder / "schedule.hex", [f"{entry.image():016x}" for entry in schedule])
    write_lines(folder / "expected.hex", [result.line() for result in expected])
    changes_path = folder / "schedule_b.hex"
    if changes:
        write_lines(changes_path, [f"{index:02x}{entry.image():016x}" for index, entry in sorted(changes.items())])
    elif changes_path.exists():
        changes_path.unlink()
    return len(samples), len(expected), outcome


README = """\
Test cases
==========

The case folders below are generated by ``model/make_cases.py`` from the
reference model and must not be edited by hand. Each case is one run from
a restart with ``F0`` = 0. The files are read with ``$readmemh``, and their formats
are given in the reference model document (section Case files).

============  ========  =======  ====================================================================
Case          Samples   Results  Purpose
============  ========  =======  ====================================================================
{rows}
============  ========  =======  ====================================================================

To regenerate every case after a change to the model or the coefficients::

    python3 model/make_cases.py

The model tests compare a fresh run of the generator with these files, so a
stale case fails ``make model-test``.
"""


def write_readme(folder, rows):
    table = "\n".join(f"{('``' + name + '``'):<12}  {samples:>8}  {results:>7}  {note}"
                      for name, samples, results, note in rows)
    (folder / "README.rst").write_text(README.format(rows=table))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args(argv)

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {', '.join(unknown)}")

    rows = []
    for name in names:
        build, note = CASES[name]
        samples, results, _ = write_case(args.out / name, build())
        rows.append((name, samples, results, note))
        print(f"{name}: {samples} samples, {results} results")
    if not args.names:
        write_readme(args.out, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
