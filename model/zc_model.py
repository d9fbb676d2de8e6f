"""Bit-exact reference model of the zoom channelizer."""
import collections
import dataclasses
import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "zc_coef_pkg.sv"

FRAME = 32
BRANCHES = 16
PFB_TAPS = 4
MASK32 = (1 << 32) - 1

TABLES = {"PFB_COEF": 64, "HB7_COEF": 2, "HB11_COEF": 3, "TWIDDLE_RE": 16, "TWIDDLE_IM": 16, "SINE_TABLE": 256}


def read_package(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    pattern = re.compile(r"function\s+automatic\s+int\s+(\w+)\s*\(input int index\);(.*?)endfunction", re.S)
    tables = {}
    for match in pattern.finditer(text):
        name, body = match.group(1).upper(), match.group(2)
        entries = [(int(index), int(value)) for index, value in re.findall(r"^\s*(\d+):\s*return\s+(-?\d+);", body, re.M)]
        values = [value for _, value in entries]
        if [index for index, _ in entries] != list(range(len(entries))):
            raise ValueError(f"{path}: {name} entries are not numbered 0 upwards")
        if name in TABLES and len(values) != TABLES[name]:
            raise ValueError(f"{path}: {name} holds {len(values)} values, expected {TABLES[name]}")
        tables[name] = values
    missing = [name for name in TABLES if name not in tables]
    if missing:
        raise ValueError(f"{path}: tables not found: {', '.join(missing)}")
    return tables


COEF = read_package()

TOP = PACKAGE.parent / "zoom_channelizer.sv"


def design_taps(path=TOP):
    """HB_TAPS as the top module sets it by default."""
    match = re.search(r"parameter\s+int\s+HB_TAPS\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if match is None:
        raise ValueError(f"{path}: no HB_TAPS default")
    return int(match.group(1))


# Number helpers

def saturate(value, bits, key=None, events=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        if events is not None:
            events[key] += 1
        return high
    if value < low:
        if events is not None:
            events[key] += 1
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


# Polyphase filter

class Filterbank:
    """History words per polarization and branch, oldest tap last."""

    def __init__(self, initial_history=None):
        if initial_history is None:
            initial_history = [[[(0, 0)] * 3 for _ in range(BRANCHES)] for _ in range(2)]
        self.history = [[list(word) for word in pol] for pol in initial_history]
        self.age = 0

    def frame(self, samples, events=None):
        """samples[pol][branch] = (i, q); returns outputs[pol][branch] = (re, im)."""
        coef = COEF["PFB_COEF"]
        outputs = [[None] * BRANCHES for _ in range(2)]
        for pol in range(2):
            for branch in range(BRANCHES):
                stored = self.history[pol][branch]
                past = [stored[k - 1] if k <= self.age else (0, 0) for k in range(1, PFB_TAPS)]
                taps = [samples[pol][branch]] + past
                acc_i = sum(coef[16 * k + 15 - branch] * taps[k][0] for k in range(PFB_TAPS))
                acc_q = sum(coef[16 * k + 15 - branch] * taps[k][1] for k in range(PFB_TAPS))
                outputs[pol][branch] = (
                    saturate((acc_i + 256) >> 9, 18, "pfb", events),
                    saturate((acc_q + 256) >> 9, 18, "pfb", events),
                )
                self.history[pol][branch] = taps[:3]
        self.age = min(self.age + 1, 3)
        return outputs


# FFT

def times_minus_j(value):
    return (value[1], -value[0])


def butterfly(a, b):
    return (((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1),
            ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1))


def twiddle_exponent(index):
    return (index % 4) * ((index >> 3) + 2 * ((index >> 2) % 2))


def twiddle(value, exponent, events=None):
    c = COEF["TWIDDLE_RE"][exponent]
    s = COEF["TWIDDLE_IM"][exponent]
    re_ = value[0] * c - value[1] * s
    im_ = value[0] * s + value[1] * c
    return (saturate((re_ + 32768) >> 16, 18, "twiddle", events),
            saturate((im_ + 32768) >> 16, 18, "twiddle", events))


def fft16_steps(x, events=None):
    """Branch-order input; returns u, v, t, w and z, the last in output-position order."""
    u = [None] * 16
    for i in range(8):
        u[i], u[i + 8] = butterfly(x[i], x[i + 8])

    v = [None] * 16
    for h in (0, 8):
        for i in range(4):
            b = u[h + i + 4]
            if h == 8:
                b = times_minus_j(b)
            v[h + i], v[h + i + 4] = butterfly(u[h + i], b)

    t = [twiddle(v[i], twiddle_exponent(i), events) for i in range(16)]

    w = [None] * 16
    for g in range(4):
        for i in range(2):
            w[4 * g + i], w[4 * g + i + 2] = butterfly(t[4 * g + i], t[4 * g + i + 2])

    z = [None] * 16
    for g in range(4):
        z[4 * g], z[4 * g + 1] = butterfly(w[4 * g], w[4 * g + 1])
        z[4 * g + 2], z[4 * g + 3] = butterfly(w[4 * g + 2], times_minus_j(w[4 * g + 3]))
    return u, v, t, w, z


def fft16(x, events=None):
    """Output position q carries bin bitrev4(q)."""
    return fft16_steps(x, events)[-1]


# Channel select

def select_channel(spectrum, channel, events=None, shift=3):
    """Coarse channel c is DFT bin c, found at output position bitrev4(c)."""
    value = spectrum[bitrev4(channel)]
    half = 1 << (shift - 1)
    return (saturate((value[0] + half) >> shift, 16, "channel", events),
            saturate((value[1] + half) >> shift, 16, "channel", events))


# NCO and mixer

def nco(phase):
    table = COEF["SINE_TABLE"]
    index = (phase >> 22) & 1023
    quadrant, address = index >> 8, index & 255
    if quadrant == 0:
        return table[255 - address], table[address]
    if quadrant == 1:
        return -table[address], table[255 - address]
    if quadrant == 2:
        return -table[255 - address], -table[address]
    return table[address], -table[255 - address]


def mix_raw(value, cosine, sine):
    return ((value[0] * cosine + value[1] * sine + 16384) >> 15,
            (value[1] * cosine - value[0] * sine + 16384) >> 15)


def mix(value, cosine, sine, events=None):
    re_, im_ = mix_raw(value, cosine, sine)
    return (saturate(re_, 16, "mixer", events), saturate(im_, 16, "mixer", events))


def resume_phase(saved_phase, saved_word, stamp, frame):
    return (saved_phase + saved_word * ((frame - stamp) & MASK32)) & MASK32


# Halfband cascade

def halfband_coefficients(taps):
    if taps == 11:
        return COEF["HB11_COEF"]
    if taps == 7:
        return COEF["HB7_COEF"]
    raise ValueError(f"HB_TAPS must be 7 or 11, not {taps}")


class Halfband:
    """One stage of one polarization: delay line v[1..N-1], newest first, and its phase bit."""

    def __init__(self, taps, key="hb"):
        self.taps = taps
        self.coef = halfband_coefficients(taps)
        self.key = key
        self.line = [(0, 0)] * (taps - 1)
        self.phase = 0

    def step(self, value, events=None):
        result = None
        if self.phase:
            v = [value] + self.line
            centre = (self.taps - 1) // 2
            out = []
            for part in range(2):
                acc = v[centre][part] * 65536
                for i, c in enumerate(self.coef):
                    d = 2 * i + 1
                    acc += c * (v[centre - d][part] + v[centre + d][part])
                out.append(saturate((acc + 65536) >> 17, 16, self.key, events))
            result = tuple(out)
        self.line = [value] + self.line[:-1]
        self.phase ^= 1
        return result


class Cascade:
    def __init__(self, taps):
        self.stages = [Halfband(taps, f"hb{j + 1}") for j in range(3)]

    def step(self, value, events=None):
        for stage in self.stages:
            value = stage.step(value, events)
            if value is None:
                return None
        return value


# Context store

@dataclasses.dataclass
class ContextState:
    cascades: list
    phase: int = 0
    stamp: int = 0
    word: int = 0


def new_context(taps):
    return ContextState([Cascade(taps), Cascade(taps)])


def pack_sample(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_sample(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_context(state):
    """Sixteen 64-bit words per polarization, X then Y, as the context SRAMs hold them."""
    words = []
    phases = sum(stage.phase << j for j, stage in enumerate(state.cascades[0].stages))
    for pol, cascade in enumerate(state.cascades):
        samples = [value for stage in cascade.stages for value in stage.line]
        block = [0] * 16
        for m, value in enumerate(samples):
            block[m // 2] |= pack_sample(value) << (32 * (m % 2))
        if pol == 0:
            block[15] = ((state.stamp & MASK32) << 32) | (state.phase & MASK32)
        else:
            block[15] = (phases << 32) | (state.word & MASK32)
        words.extend(block)
    return words


def unpack_context(words, taps):
    state = new_context(taps)
    length = taps - 1
    for pol, cascade in enumerate(state.cascades):
        block = words[16 * pol:16 * pol + 16]
        samples = [unpack_sample(block[m // 2] >> (32 * (m % 2))) for m in range(3 * length)]
        for j, stage in enumerate(cascade.stages):
            stage.line = samples[j * length:(j + 1) * length]
    phases = (words[31] >> 32) & 7
    for cascade in state.cascades:
        for j, stage in enumerate(cascade.stages):
            stage.phase = (phases >> j) & 1
    state.phase = words[15] & MASK32
    state.stamp = (words[15] >> 32) & MASK32
    state.word = words[31] & MASK32
    return state


def context_sram_address(context, word):
    """(SRAM index 0..7, address) of word 0..31 of a context (words 16..31 are Y)."""
    pol, local = divmod(word, 16)
    return 4 * pol + local % 4, 4 * context + local // 4


# Schedule

@dataclasses.dataclass(frozen=True)
class Entry:
    context: int
    channel: int
    word: int
    dwell: int
    last: bool = False

    def upper(self):
        return (int(self.last) << 31) | (self.context << 20) | (self.channel << 16) | self.dwell

    def image(self):
        return (self.upper() << 32) | (self.word & MASK32)

    @staticmethod
    def from_image(image):
        upper = image >> 32
        return Entry(context=(upper >> 20) & 63, channel=(upper >> 16) & 15,
                     word=image & MASK32, dwell=upper & 0xFFFF, last=bool(upper >> 31))


@dataclasses.dataclass(frozen=True)
class Slot:
    start: int
    index: int
    entry: Entry


# A commit of schedule B is taken as done within this many frames of the
# first slot of the pass that starts at the switch frame.
COMMIT_FRAMES = 8


class Sequencer:
    """Slots in order. Entry e is read when the slot two places before it begins."""

    def __init__(self, schedule, first_frame=0, schedule_b=None, switch_frame=0):
        if not schedule:
            raise ValueError("empty schedule")
        for entry in schedule:
            if entry.dwell < 1:
                raise ValueError("dwell must be at least 1")
        self.schedule = list(schedule)
        self.changes = dict(schedule_b or {})
        self.switch_frame = switch_frame
        for index in self.changes:
            if not 0 <= index < len(self.schedule):
                raise ValueError(f"schedule B entry {index} is not committed in schedule A")
        self.slots = []
        self.first_frame = first_frame
        self.next_start = first_frame
        self.next_index = 0
        self.pass_start = first_frame

    def version(self, index, read_frame):
        if index not in self.changes or read_frame <= self.switch_frame:
            return self.schedule[index]
        if read_frame < self.switch_frame + COMMIT_FRAMES:
            raise ValueError(f"entry {index} is read at frame {read_frame}, while schedule B is committed")
        return self.changes[index]

    def extend(self):
        # Entries 0 and 1 are read as soon as the sequencer is ready, before
        # its first frame.
        k = len(self.slots)
        read_frame = self.slots[k - 2].start if k >= 2 else self.first_frame - 1
        entry = self.version(self.next_index, read_frame)
        slot = Slot(self.next_start, self.next_index, entry)
        self.slots.append(slot)
        if entry.last or self.next_index == len(self.schedule) - 1:
            end = self.next_start + entry.dwell
            if self.changes and self.pass_start < self.switch_frame < end:
                raise ValueError("the switch frame must be the start of a pass")
            self.pass_start = end
            self.next_index = 0
        else:
            self.next_index += 1
        self.next_start += entry.dwell
        return slot

    def slot_at(self, frame):
        """The slot that holds frame, or None before the first slot."""
        while self.next_start <= frame:
            self.extend()
        for slot in reversed(self.slots):
            if slot.start <= frame:
                return slot
        return None


# Whole chain

@dataclasses.dataclass
class Result:
    frame: int
    context: int
    x: tuple
    y: tuple

    def out_data(self):
        return (pack_sample(self.y) << 32) | pack_sample(self.x)

    def line(self):
        return f"{(self.context << 64) | self.out_data():018x}"


@dataclasses.dataclass
class Run:
    results: list
    positions: int
    drops: int
    frames: int
    saturations: collections.Counter
    trace: list
    pairs: list


def align(samples):
    """Apply the drop rule; returns the positioned samples and the number of drops."""
    positioned = []
    drops = 0
    for pol, i, q in samples:
        if pol != len(positioned) % 2:
            drops += 1
            continue
        positioned.append((i, q))
    return positioned, drops


def run(samples, schedule, first_frame=0, schedule_b=None, switch_frame=0, taps=11,
        initial_history=None, headroom_shift=3, stops=()):
    """samples: (pol, i, q) in arrival order. schedule_b: {entry index: Entry}.

    stops: (stop frame, start frame or None) pairs in order. The sequencer
    runs no slot from the stop frame on, and starts again at entry 0 from
    the start frame, with the contexts kept.
    """
    positioned, drops = align(samples)
    frames = len(positioned) // FRAME
    events = collections.Counter()
    filterbank = Filterbank(initial_history)
    sequencer = Sequencer(schedule, first_frame, schedule_b, switch_frame)
    pending = list(stops)
    for stop, start in pending:
        if start is not None and start <= stop:
            raise ValueError(f"a start at frame {start} must follow its stop at frame {stop}")
    running = True
    store = {}
    results = []
    trace = []
    pairs = []
    state = None
    slot = None

    for n in range(frames):
        block = positioned[FRAME * n:FRAME * (n + 1)]
        frame_samples = [[block[2 * p + pol] for p in range(BRANCHES)] for pol in range(2)]
        branches = filterbank.frame(frame_samples, events)
        spectra = [fft16(branches[pol], events) for pol in range(2)]

        if pending and running and n == pending[0][0]:
            if slot is not None and n < slot.start + slot.entry.dwell:
                state.stamp = n & MASK32
                state.word = slot.entry.word
                store[slot.entry.context] = pack_context(state)
            slot = None
            running = False
        if pending and not running and n == pending[0][1]:
            sequencer = Sequencer(schedule, n, schedule_b, switch_frame)
            first_frame = n
            pending.pop(0)
            running = True

        current = sequencer.slot_at(n) if running and n >= first_frame else None
        if current is None:
            pairs.append(None)
            continue

        if current is not slot:
            slot = current
            words = store.get(slot.entry.context)
            if words is None:
                state = new_context(taps)
            else:
                state = unpack_context(words, taps)
                state.phase = resume_phase(state.phase, state.word, state.stamp, n)

        entry = slot.entry
        pair = [select_channel(spectra[pol], entry.channel, events, headroom_shift) for pol in range(2)]
        pairs.append(pair)
        cosine, sine = nco(state.phase)
        trace.append((n, entry.context, state.phase))
        mixed = [mix(pair[pol], cosine, sine, events) for pol in range(2)]
        state.phase = (state.phase + entry.word) & MASK32
        outputs = [state.cascades[pol].step(mixed[pol], events) for pol in range(2)]
        if (outputs[0] is None) != (outputs[1] is None):
            raise AssertionError("X and Y cascades lost step")
        if outputs[0] is not None:
            results.append(Result(n, entry.context, outputs[0], outputs[1]))

        if n == slot.start + entry.dwell - 1:
            state.stamp = (n + 1) & MASK32
            state.word = entry.word
            store[entry.context] = pack_context(state)

    return Run(results, len(positioned), drops, frames, events, trace, pairs)
