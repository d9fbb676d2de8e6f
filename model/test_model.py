"""Unit tests of the reference model, its coefficients and its cases."""
import atexit
import collections
import filecmp
import importlib.util
import math
import pathlib
import random
import sys
import tempfile
import unittest

import numpy

import make_cases
import zc_model
from zc_model import Entry, MASK32

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_coefficients():
    spec = importlib.util.spec_from_file_location("coefficients", ROOT / "model" / "coefficients.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def noise_frames(frames, seed):
    return make_cases.noise(frames, seed)


def frame_of(samples):
    """(i, q) per pol and branch from one frame of (pol, i, q) samples."""
    return [[samples[2 * p + pol][1:] for p in range(16)] for pol in range(2)]


# FFT error bound and bias, propagated through the five steps

def add_interval(a, b, sign):
    if sign > 0:
        return (a[0] + b[0], a[1] + b[1])
    return (a[0] - b[1], a[1] - b[0])


def scale_interval(a, factor):
    low, high = a[0] * factor, a[1] * factor
    return (min(low, high), max(low, high))


class Error:
    """Error of one complex value against the exact DFT: interval and mean per part."""

    def __init__(self, re_=(0.0, 0.0), im_=(0.0, 0.0), mean=(0.0, 0.0)):
        self.re, self.im, self.mean = re_, im_, mean

    def minus_j(self):
        return Error(self.im, (-self.re[1], -self.re[0]), (self.mean[1], -self.mean[0]))


def error_butterfly(a, b):
    floor = (-0.5, 0.0)
    out = []
    for sign in (1, -1):
        re_ = add_interval(scale_interval(add_interval(a.re, b.re, sign), 0.5), floor, 1)
        im_ = add_interval(scale_interval(add_interval(a.im, b.im, sign), 0.5), floor, 1)
        mean = ((a.mean[0] + sign * b.mean[0]) / 2 - 0.25, (a.mean[1] + sign * b.mean[1]) / 2 - 0.25)
        out.append(Error(re_, im_, mean))
    return out


def error_twiddle(a, exponent, magnitude):
    cq = zc_model.COEF["TWIDDLE_RE"][exponent] / 65536
    sq = zc_model.COEF["TWIDDLE_IM"][exponent] / 65536
    c = math.cos(2 * math.pi * exponent / 16)
    s = -math.sin(2 * math.pi * exponent / 16)
    exact = cq * 65536 % 65536 == 0 and sq * 65536 % 65536 == 0
    rounding = (0.0, 0.0) if exact else (-0.5, 0.5)
    quantization = magnitude * (abs(cq - c) + abs(sq - s))
    spread = (-quantization, quantization)
    re_ = add_interval(add_interval(scale_interval(a.re, cq), scale_interval(a.im, sq), -1), spread, 1)
    im_ = add_interval(add_interval(scale_interval(a.re, sq), scale_interval(a.im, cq), 1), spread, 1)
    re_ = add_interval(re_, rounding, 1)
    im_ = add_interval(im_, rounding, 1)
    mean = (a.mean[0] * cq - a.mean[1] * sq, a.mean[0] * sq + a.mean[1] * cq)
    return Error(re_, im_, mean)


def fft_error_model(magnitude):
    x = [Error() for _ in range(16)]
    u = [None] * 16
    for i in range(8):
        u[i], u[i + 8] = error_butterfly(x[i], x[i + 8])
    v = [None] * 16
    for h in (0, 8):
        for i in range(4):
            b = u[h + i + 4].minus_j() if h == 8 else u[h + i + 4]
            v[h + i], v[h + i + 4] = error_butterfly(u[h + i], b)
    t = [error_twiddle(v[i], zc_model.twiddle_exponent(i), magnitude) for i in range(16)]
    w = [None] * 16
    for g in range(4):
        for i in range(2):
            w[4 * g + i], w[4 * g + i + 2] = error_butterfly(t[4 * g + i], t[4 * g + i + 2])
    z = [None] * 16
    for g in range(4):
        z[4 * g], z[4 * g + 1] = error_butterfly(w[4 * g], w[4 * g + 1])
        z[4 * g + 2], z[4 * g + 3] = error_butterfly(w[4 * g + 2], w[4 * g + 3].minus_j())
    return z


class FftTest(unittest.TestCase):
    def test_against_numpy_within_rounding_bound(self):
        magnitude = 1 << 16
        bounds = fft_error_model(magnitude)
        generator = random.Random(7)
        trials = 4000
        sums = numpy.zeros((16, 2))
        for _ in range(trials):
            x = [(generator.randrange(-magnitude, magnitude), generator.randrange(-magnitude, magnitude))
                 for _ in range(16)]
            events = collections.Counter()
            z = zc_model.fft16(x, events)
            self.assertFalse(events)
            reference = numpy.fft.fft(numpy.array([complex(*value) for value in x])) / 16
            for q in range(16):
                exact = reference[zc_model.bitrev4(q)]
                error = (z[q][0] - exact.real, z[q][1] - exact.imag)
                bound = bounds[q]
                self.assertTrue(bound.re[0] - 1e-6 <= error[0] <= bound.re[1] + 1e-6, (q, error, bound.re))
                self.assertTrue(bound.im[0] - 1e-6 <= error[1] <= bound.im[1] + 1e-6, (q, error, bound.im))
                sums[q] += error

        # The floors bias every value by a known amount, so a changed rounding
        # constant shows up in the mean even where it stays inside the bound.
        for q in range(16):
            for part in range(2):
                self.assertAlmostEqual(sums[q][part] / trials, bounds[q].mean[part], delta=0.1, msg=(q, part))
        widest = max(max(-b.re[0], b.re[1], -b.im[0], b.im[1]) for b in bounds)
        self.assertLess(widest, 4.0)

    def test_tone_lands_at_bit_reversed_position(self):
        for channel in range(16):
            x = [(round(60000 * math.cos(2 * math.pi * channel * p / 16)),
                  round(60000 * math.sin(2 * math.pi * channel * p / 16))) for p in range(16)]
            z = zc_model.fft16(x)
            for q in range(16):
                magnitude = abs(complex(*z[q]))
                if q == zc_model.bitrev4(channel):
                    self.assertAlmostEqual(magnitude, 60000, delta=3)
                else:
                    self.assertLess(magnitude, 4)

    def test_tone_through_filterbank_and_channel_select(self):
        for channel in range(16):
            step = channel << 28
            filterbank = zc_model.Filterbank()
            for n in range(5):
                samples = []
                for p in range(16):
                    cosine, sine = zc_model.nco(((16 * n + p) * step) & MASK32)
                    for pol in range(2):
                        samples.append((pol, (400 * cosine + 16384) >> 15, (400 * sine + 16384) >> 15))
                spectrum = zc_model.fft16(filterbank.frame(frame_of(samples))[0])
                if n < 3:
                    continue
                magnitudes = [abs(complex(*zc_model.select_channel(spectrum, c))) for c in range(16)]
                self.assertEqual(magnitudes.index(max(magnitudes)), channel)
                self.assertGreater(max(magnitudes), 400 * 256 * 0.93 / 8)


def branch_output(branch, samples):
    """The specification's filter output, samples[k] taken k frames earlier (missing ones zero)."""
    coef = zc_model.COEF["PFB_COEF"]
    acc = sum(coef[16 * k + 15 - branch] * value for k, value in enumerate(samples))
    return max(-(1 << 17), min((1 << 17) - 1, (acc + 256) >> 9))


def impulse_responses():
    """Filterbank output and FFT spectrum of X for a 511 impulse, by lag behind the frame's newest sample.

    Also returns the number of outputs that the impulse reached outside its own branch.
    """
    window = [None] * 64
    spectra = [None] * 64
    stray = 0
    for branch in range(16):
        filterbank = zc_model.Filterbank()
        for n in range(4):
            frame = [[(0, 0)] * 16 for _ in range(2)]
            if n == 0:
                frame[0][branch] = (511, 0)
            outputs = filterbank.frame(frame)
            lag = 16 * n + 15 - branch
            window[lag] = outputs[0][branch]
            spectra[lag] = zc_model.fft16(outputs[0])
            stray += sum(1 for pol in range(2) for p in range(16)
                         if (pol, p) != (0, branch) and outputs[pol][p] != (0, 0))
    return window, spectra, stray


def stopband_db(response, channel):
    """Highest response two or more channels from the channel's centre, in dB against the centre.

    response[i] is taken at i / len(response) cycles a sample.
    """
    size = len(response)
    offset = (numpy.arange(size) * 16 / size - channel + 8) % 16 - 8
    centre = response[channel * size // 16]
    return 20 * math.log10(response[numpy.abs(offset) >= 2].max() / centre)


class FilterbankTest(unittest.TestCase):
    def test_dc_gain(self):
        filterbank = zc_model.Filterbank()
        frame = [[(511, 511)] * 16 for _ in range(2)]
        for n in range(6):
            outputs = filterbank.frame(frame)
            for pol in range(2):
                for p in range(16):
                    expected = branch_output(p, [511] * (min(n, 3) + 1))
                    self.assertEqual(outputs[pol][p], (expected, expected), (n, pol, p))
                    if n >= 3:
                        gain = outputs[pol][p][0] / (511 * 256)
                        self.assertTrue(0.935 <= gain <= 0.983, (p, gain))

    def test_window_is_prototype(self):
        # The sample L places older than the newest of its frame and
        # polarization must be weighted with prototype tap L.
        coef = zc_model.COEF["PFB_COEF"]
        window, _, stray = impulse_responses()
        response = numpy.abs(numpy.fft.fft([value[0] for value in window], 4096))
        self.assertLessEqual(stopband_db(response, 0), -80)
        self.assertEqual(stray, 0)
        for lag in range(64):
            self.assertEqual(window[lag], ((511 * coef[lag] + 256) >> 9, 0), lag)

    def test_channel_stopband(self):
        # A tone at frequency f reaches channel c with the transform of the
        # channel's impulse response at f, so every channel must keep 60 dB
        # of rejection two or more channels from its centre.
        _, spectra, _ = impulse_responses()
        for channel in range(16):
            impulse = [complex(*spectra[lag][zc_model.bitrev4(channel)]) for lag in range(64)]
            response = numpy.abs(numpy.fft.fft(impulse, 4096))
            self.assertEqual(int(numpy.argmax(response)), channel * 256, channel)
            self.assertLessEqual(stopband_db(response, channel), -60, channel)

    def test_history_age_hides_old_memory(self):
        generator = random.Random(11)
        garbage = [[[(generator.randrange(-512, 512), generator.randrange(-512, 512)) for _ in range(3)]
                    for _ in range(16)] for _ in range(2)]
        clean = zc_model.Filterbank()
        dirty = zc_model.Filterbank(garbage)
        samples = noise_frames(6, 12)
        for n in range(6):
            frame = frame_of(samples[32 * n:32 * n + 32])
            self.assertEqual(clean.frame(frame), dirty.frame(frame), n)


class HalfbandTest(unittest.TestCase):
    def test_dc_gain_is_one(self):
        for taps in (7, 11):
            self.assertEqual(2 * sum(zc_model.halfband_coefficients(taps)) + 65536, 1 << 17)
            for level in (12345, -20000, 32767, -32768):
                value = (level, -level - 1)
                cascade = zc_model.Cascade(taps)
                outputs = [cascade.step(value) for _ in range(400)]
                outputs = [result for result in outputs if result is not None]
                self.assertEqual(len(outputs), 50)

                # the third stage holds only settled inputs from its 19th output on
                for result in outputs[25:]:
                    self.assertEqual(result, value, (taps, level))
                for stage in cascade.stages:
                    self.assertEqual(stage.line, [value] * (taps - 1))

    def test_mirror_band_attenuation(self):
        limits = {11: 10 ** (-34 / 20), 7: 10 ** (-32 / 20)}
        amplitude = 30000
        for taps, limit in limits.items():
            coef = zc_model.halfband_coefficients(taps)
            for k in range(11):
                frequency = 0.4 + 0.01 * k
                response = (65536 + 2 * sum(c * math.cos(2 * math.pi * frequency * (2 * i + 1))
                                            for i, c in enumerate(coef))) / 131072
                self.assertLessEqual(abs(response), limit, (taps, frequency))
                stage = zc_model.Halfband(taps)
                outputs = []
                for m in range(200):
                    angle = 2 * math.pi * frequency * m
                    value = (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))
                    result = stage.step(value)
                    if result is not None and m > 2 * taps:
                        outputs.append(abs(complex(*result)))
                measured = sum(outputs) / len(outputs) / amplitude
                self.assertAlmostEqual(measured, abs(response), delta=2.0 / amplitude, msg=(taps, frequency))
                self.assertLessEqual(measured, limit + 2.0 / amplitude, (taps, frequency))


class MixerTest(unittest.TestCase):
    def test_table_quadrants(self):
        for index in range(1024):
            cosine, sine = zc_model.nco(index << 22)
            angle = 2 * math.pi * (index + 0.5) / 1024
            self.assertLessEqual(abs(cosine - 32767 * math.cos(angle)), 1.0, index)
            self.assertLessEqual(abs(sine - 32767 * math.sin(angle)), 1.0, index)

    def test_shifts_down(self):
        cosine, sine = zc_model.nco(1 << 30)
        re_, im_ = zc_model.mix((16000, 0), cosine, sine)
        self.assertLess(abs(re_), 60)
        self.assertAlmostEqual(im_, -16000, delta=2)


def phases(outcome, context):
    return [(frame, phase) for frame, ctx, phase in outcome.trace if ctx == context]


class ResumeTest(unittest.TestCase):
    def test_constant_word_matches_continuous_accumulator(self):
        word = 0x9E3779B9
        schedule = [Entry(7, 2, word, 5), Entry(8, 4, 0x12345678, 3), Entry(7, 2, word, 11),
                    Entry(9, 1, 0x00400000, 2, True)]
        outcome = zc_model.run(noise_frames(120, 13), schedule, first_frame=3)
        visits = phases(outcome, 7)
        self.assertGreater(len(visits), 60)
        gaps = sum(1 for (a, _), (b, _) in zip(visits, visits[1:]) if b != a + 1)
        self.assertGreater(gaps, 10)
        first = visits[0][0]
        self.assertEqual(first, 3)
        for frame, phase in visits:
            self.assertEqual(phase, (word * (frame - first)) & MASK32, frame)

    def test_stop_saves_and_start_begins_at_entry_zero(self):
        word = 0x01234567
        schedule = [Entry(3, 2, word, 8), Entry(4, 5, 0x7654321, 8, True)]
        outcome = zc_model.run(noise_frames(54, 16), schedule, stops=[(13, 30)])
        visits = phases(outcome, 3)
        self.assertEqual([frame for frame, _ in visits], list(range(8)) + list(range(30, 38)) + list(range(46, 54)))
        for frame, phase in visits:
            self.assertEqual(phase, (word * frame) & MASK32, frame)
        visits = phases(outcome, 4)
        self.assertEqual([frame for frame, _ in visits], list(range(8, 13)) + list(range(38, 46)))
        for frame, phase in visits:
            self.assertEqual(phase, (0x7654321 * (frame - 8)) & MASK32, frame)
        with self.assertRaises(ValueError):
            zc_model.run(noise_frames(4, 16), schedule, stops=[(3, 3)])

    def test_retune_advances_gap_with_saved_word(self):
        a = 0x0ABCDEF1
        b = (a + (1 << 21)) & MASK32
        schedule = [Entry(5, 3, a, 4), Entry(9, 3, a, 6), Entry(5, 3, b, 4, True)]
        outcome = zc_model.run(noise_frames(40, 14), schedule)
        visits = dict(phases(outcome, 5))

        # pass 1: slot at 0 with a, gap of 6, slot at 10 with b
        self.assertEqual(visits[3], (3 * a) & MASK32)
        self.assertEqual(visits[10], (10 * a) & MASK32)
        self.assertEqual(visits[11], (10 * a + b) & MASK32)
        self.assertNotEqual(visits[10], (4 * a + 6 * b) & MASK32)

        # back to back at the pass wrap, then a gap advanced with a
        end_of_pass = (10 * a + 4 * b) & MASK32
        self.assertEqual(visits[14], end_of_pass)
        self.assertEqual(visits[15], (end_of_pass + a) & MASK32)
        self.assertEqual(visits[24], (end_of_pass + 4 * a + 6 * a) & MASK32)
        self.assertEqual(visits[28], (end_of_pass + 10 * a + 4 * b) & MASK32)

    def test_specification_example_and_wrap(self):
        a = 0x0ABCDEF1
        self.assertEqual(zc_model.resume_phase(0, a, 1000, 2024), (1024 * a) & MASK32)
        self.assertEqual(zc_model.resume_phase(0x11111111, a, 0xFFFFFFF0, 0x10),
                         (0x11111111 + 0x20 * a) & MASK32)
        self.assertEqual(zc_model.resume_phase(7, a, 5, 5 + 0x12345), (7 + 0x12345 * a) & MASK32)


class SaturationTest(unittest.TestCase):
    def test_filterbank(self):
        # Every tap against the sign of its coefficient, in the branch whose
        # coefficients have the largest magnitudes
        coef = zc_model.COEF["PFB_COEF"]
        weights = [[coef[16 * k + 15 - p] for k in range(4)] for p in range(16)]
        branch = max(range(16), key=lambda p: sum(abs(c) for c in weights[p]))
        taps = [511 if c < 0 else -512 for c in weights[branch]]
        raw = (sum(c * value for c, value in zip(weights[branch], taps)) + 256) >> 9
        self.assertLess(raw, -(1 << 17))

        filterbank = zc_model.Filterbank()
        events = collections.Counter()
        for n in range(4):
            frame = [[(0, 0)] * 16 for _ in range(2)]
            frame[0][branch] = (taps[3 - n], 0)
            outputs = filterbank.frame(frame, events)
            self.assertEqual(outputs[0][branch], (branch_output(branch, taps[3 - n:]), 0), n)
        self.assertEqual(outputs[0][branch], (-(1 << 17), 0))
        self.assertEqual(events["pfb"], 1)

    def test_twiddle(self):
        top, bottom = (1 << 17) - 1, -(1 << 17)
        x = [(0, 0)] * 16
        x[1], x[9] = (top, top), (bottom, bottom)
        x[5], x[13] = (bottom, top), (top, bottom)
        events = collections.Counter()
        _, v, t, _, _ = zc_model.fft16_steps(x, events)
        self.assertEqual(v[9], (top, top))
        self.assertGreater(v[9][0] * 60547 + v[9][1] * 25080, top << 16)
        self.assertEqual(t[9], (top, 70933))
        self.assertGreater(events["twiddle"], 0)

    def test_channel_select(self):
        # From an 18-bit FFT value the clamp cannot engage (the largest
        # result is 16,384), so it is driven here with wider values.
        events = collections.Counter()
        spectrum = [((1 << 17) - 1, -(1 << 17))] * 16
        self.assertEqual(zc_model.select_channel(spectrum, 0, events), (16384, -16384))
        self.assertFalse(events)
        spectrum = [(300000, -300000)] * 16
        self.assertEqual(zc_model.select_channel(spectrum, 5, events), (32767, -32768))
        self.assertEqual(events["channel"], 2)

    def test_mixer(self):
        events = collections.Counter()
        cosine, sine = zc_model.nco(0x20000000)
        self.assertEqual(zc_model.mix((32767, 32767), cosine, sine, events)[0], 32767)
        self.assertEqual(zc_model.mix((-32768, -32768), cosine, sine, events)[0], -32768)
        self.assertEqual(events["mixer"], 2)

        # every table phase with the largest channel-select values stays in range
        for index in range(1024):
            cosine, sine = zc_model.nco(index << 22)
            for value in ((16384, 16384), (16384, -16384), (-16384, 16384), (-16384, -16384)):
                for part in zc_model.mix_raw(value, cosine, sine):
                    self.assertTrue(-32768 <= part <= 32767)

    def test_each_halfband(self):
        for taps in (7, 11):
            centre = (taps - 1) // 2
            coef = zc_model.halfband_coefficients(taps)
            pattern = [0] * taps
            pattern[centre] = 32767
            for i, c in enumerate(coef):
                level = 32767 if c > 0 else -32768
                pattern[centre - 2 * i - 1] = level
                pattern[centre + 2 * i + 1] = level
            for j in range(3):
                cascade = zc_model.Cascade(taps)
                stage = cascade.stages[j]
                stage.line = [(value, -value - 1) for value in pattern[1:]]
                stage.phase = 1
                events = collections.Counter()
                result = stage.step((pattern[0], -pattern[0] - 1), events)
                self.assertEqual(result, (32767, -32768), (taps, j))
                self.assertEqual(events[f"hb{j + 1}"], 2, (taps, j))

    def test_tone_headroom(self):
        spec = make_cases.case_tone()
        outcome = zc_model.run(spec["samples"], spec["schedule"])
        self.assertEqual(sum(outcome.saturations.values()), 0, dict(outcome.saturations))
        pair = outcome.pairs[10]
        self.assertEqual(pair[0], (15679, 15679))
        cosine, sine = zc_model.nco(0x20000000)
        self.assertLess(max(zc_model.mix_raw(pair[0], cosine, sine)), 23000)

        # Without the headroom bit the same tone passes 32,767 in the mixer.
        narrow = zc_model.run(spec["samples"], spec["schedule"], headroom_shift=2)
        self.assertEqual(narrow.pairs[10][0], (31359, 31359))
        self.assertGreater(max(zc_model.mix_raw(narrow.pairs[10][0], cosine, sine)), 44000)
        self.assertGreater(narrow.saturations["mixer"], 0)
        self.assertGreater(max(zc_model.mix_raw((32704, 32704), cosine, sine)), 46000)


class ContextTest(unittest.TestCase):
    def test_pack_round_trip(self):
        generator = random.Random(15)
        for taps in (7, 11):
            state = zc_model.new_context(taps)
            phases = [generator.getrandbits(1) for _ in range(3)]
            for cascade in state.cascades:
                for j, stage in enumerate(cascade.stages):
                    stage.line = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                                  for _ in range(taps - 1)]
                    stage.phase = phases[j]
            state.phase, state.stamp, state.word = (generator.getrandbits(32) for _ in range(3))
            words = zc_model.pack_context(state)
            self.assertEqual(len(words), 32)
            self.assertTrue(all(0 <= word < 1 << 64 for word in words))
            copy = zc_model.unpack_context(words, taps)
            for pol in range(2):
                for j in range(3):
                    self.assertEqual(copy.cascades[pol].stages[j].line, state.cascades[pol].stages[j].line)
                    self.assertEqual(copy.cascades[pol].stages[j].phase, phases[j])
            self.assertEqual((copy.phase, copy.stamp, copy.word), (state.phase, state.stamp, state.word))
            self.assertEqual(words[31] >> 35, 0)
            if taps == 7:
                self.assertEqual(words[9:15], [0] * 6)
                self.assertEqual(words[25:31], [0] * 6)
        self.assertEqual(zc_model.context_sram_address(5, 15), (3, 23))
        self.assertEqual(zc_model.context_sram_address(5, 16), (4, 20))


class ScheduleTest(unittest.TestCase):
    def order(self, schedule, slots, **options):
        sequencer = zc_model.Sequencer(schedule, **options)
        return [sequencer.extend() for _ in range(slots)]

    def test_wrap_at_last_flag_or_count(self):
        flagged = [Entry(0, 0, 0, 2), Entry(1, 0, 0, 3, True), Entry(2, 0, 0, 1)]
        self.assertEqual([s.index for s in self.order(flagged, 5)], [0, 1, 0, 1, 0])
        self.assertEqual([s.start for s in self.order(flagged, 5)], [0, 2, 5, 7, 10])
        unflagged = [Entry(0, 0, 0, 1), Entry(1, 0, 0, 1), Entry(2, 0, 0, 1)]
        self.assertEqual([s.index for s in self.order(unflagged, 5, first_frame=4)], [0, 1, 2, 0, 1])
        self.assertEqual(self.order(unflagged, 1, first_frame=4)[0].start, 4)

    def test_schedule_b_read_time(self):
        schedule = [Entry(k, 0, 0, 2) for k in range(5)] + [Entry(5, 0, 0, 2, True)]
        change = {3: Entry(40, 1, 1, 2)}
        with self.assertRaises(ValueError):
            self.order(schedule, 12, schedule_b=change, switch_frame=12)
        schedule = [Entry(k, 0, 0, 64) for k in range(5)] + [Entry(5, 0, 0, 64, True)]
        slots = self.order(schedule, 18, schedule_b=change, switch_frame=384)
        self.assertEqual([s.entry.context for s in slots if s.index == 3], [3, 40, 40])
        with self.assertRaises(ValueError):
            self.order(schedule, 18, schedule_b=change, switch_frame=400)

    def test_drop_rule(self):
        stream = [(0, 1, 0), (1, 2, 0), (0, 3, 0), (0, 4, 0), (1, 5, 0), (1, 6, 0), (0, 7, 0)]
        positioned, drops = zc_model.align(stream)
        self.assertEqual(drops, 2)
        self.assertEqual([i for i, _ in positioned], [1, 2, 3, 5, 7])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()]


class CaseTest(unittest.TestCase):
    def test_coefficient_package_up_to_date(self):
        coefficients = load_coefficients()
        with tempfile.TemporaryDirectory() as folder:
            fresh = pathlib.Path(folder) / "zc_coef_pkg.sv"
            coefficients.write_package(fresh)
            self.assertTrue(filecmp.cmp(fresh, ROOT / "rtl" / "zc_coef_pkg.sv", shallow=False))
        self.assertEqual(zc_model.read_package(ROOT / "rtl" / "zc_coef_pkg.sv"), zc_model.COEF)

    def test_cases_up_to_date(self):
        committed = ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            make_cases.main(["--out", folder])
            fresh = pathlib.Path(folder)
            names = sorted(p.relative_to(fresh) for p in fresh.rglob("*") if p.is_file())
            present = [pathlib.Path("README.rst")] if (committed / "README.rst").exists() else []
            for case in make_cases.CASES:
                present += [p.relative_to(committed) for p in (committed / case).rglob("*") if p.is_file()]
            self.assertEqual(names, sorted(present))
            for name in names:
                self.assertTrue(filecmp.cmp(fresh / name, committed / name, shallow=False), str(name))

    def test_case_files(self):
        expected_counts = {"workload": 128, "short": 64, "dwell1": 128, "tone": 32, "retune": 64,
                           "stopband": 32, "overflow": 64, "switch": 144, "drop": 64}
        widths = {"params.hex": 8, "samples.hex": 6, "schedule.hex": 16, "expected.hex": 18,
                  "schedule_b.hex": 18}
        for name, count in expected_counts.items():
            folder = ROOT / "tests" / "cases" / name
            for path in folder.iterdir():
                for line in path.read_text().splitlines():
                    self.assertEqual(len(line), widths[path.name], (name, path.name))
                    int(line, 16)
            params = read_hex(folder / "params.hex")
            self.assertEqual(len(params), 6)
            samples, entries, results, first, switch, changes = params
            self.assertEqual(len(read_hex(folder / "samples.hex")), samples)
            self.assertLess(samples, 40000)
            self.assertEqual(len(read_hex(folder / "schedule.hex")), entries)
            self.assertEqual(len(read_hex(folder / "expected.hex")), results)
            self.assertEqual(results, count, name)
            self.assertEqual(first, 0)
            self.assertEqual((folder / "schedule_b.hex").exists(), changes > 0)
            self.assertEqual(changes, 2 if name == "switch" else 0)
            self.assertEqual(switch, 384 if name == "switch" else 0)

        short = (ROOT / "tests" / "cases" / "short" / "expected.hex").read_text()
        drop = (ROOT / "tests" / "cases" / "drop" / "expected.hex").read_text()
        self.assertEqual(short, drop)

    def test_stopband_leak(self):
        # Slots on channel 0 have Y in band, slots on channel 3 have X. The
        # first slot of each context holds the cascade's settling.
        spec = make_cases.case_stopband()
        outcome = zc_model.run(spec["samples"], spec["schedule"], taps=zc_model.design_taps())
        channels = {entry.context: entry.channel for entry in spec["schedule"]}
        seen = collections.Counter()
        settled = 0
        for result in outcome.results:
            seen[result.context] += 1
            if seen[result.context] <= 8:
                continue
            inside, outside = (result.y, result.x) if channels[result.context] == 0 else (result.x, result.y)
            self.assertLessEqual(abs(complex(*outside)), abs(complex(*inside)) / 1000, result.frame)
            self.assertGreater(abs(complex(*inside)), 10000, result.frame)
            settled += 1
        self.assertEqual(settled, 16)

    def test_overflow_burst_and_switch(self):
        spec = make_cases.case_overflow()
        outcome = zc_model.run(spec["samples"], spec["schedule"])
        frames = [result.frame for result in outcome.results]
        self.assertEqual(frames, list(range(448, 512)))
        self.assertEqual([result.context for result in outcome.results], list(range(64)))

        spec = make_cases.case_switch()
        outcome = zc_model.run(spec["samples"], spec["schedule"], 0, spec["schedule_b"], spec["switch_frame"])
        seen = collections.defaultdict(list)
        for result in outcome.results:
            seen[result.context].append(result.frame)
        self.assertEqual(min(seen[40]), 384 + 3 * 64 + 7)
        self.assertEqual(max(seen[23]), 3 * 64 + 63)
        self.assertEqual(len(seen[41]), 16)


def load_tests(loader, standard_tests, pattern):
    suite = CountingSuite()
    suite.addTests(standard_tests)
    return suite


class CountingSuite(unittest.TestSuite):
    def run(self, result, debug=False):
        outcome = super().run(result, debug)
        failed = len(result.failures) + len(result.errors) + len(result.skipped) + \
            len(result.unexpectedSuccesses)
        passed = result.testsRun - failed
        atexit.register(lambda: print(f"{passed} passed, {failed} failed", file=sys.stderr))
        return outcome


if __name__ == "__main__":
    unittest.main()
