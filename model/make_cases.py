#!/usr/bin/env python3
import argparse
import copy
import math
import pathlib

import numpy as np

import srch_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
EXTRA = ROOT / "tests" / "extra"
COMMAND = "python3 model/make_cases.py"

SLOT = 144
SAMPLE_RATE = 7.68e6
ACCESS_CYCLES = 48                     # budget for one register access, about eleven ctl_clk cycles
POLL_CYCLES = 1500

# SIGNALS


def pss_sequence(nid2):
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return np.array([1 - 2 * x[(n + 43 * nid2) % 127] for n in range(127)], dtype=float)


def pss_waveform(nid2):
    """Time-domain PSS at 7.68 Msps, 30 kHz spacing: one 256-sample symbol of unit power."""
    spectrum = np.zeros(256, dtype=complex)
    for n, value in enumerate(pss_sequence(nid2)):
        spectrum[(n - 63) % 256] = value
    wave = np.fft.ifft(spectrum)
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def quantize_replica(wave, scale=1.7):
    parts = [np.clip(np.round(part * scale), -4, 3).astype(np.int64) for part in (wave.real, wave.imag)]
    return parts[0] + 1j * parts[1]


def pss_replicas():
    return [quantize_replica(pss_waveform(nid2)) for nid2 in range(3)]


def replica_words(replicas):
    words = []
    for taps in replicas:
        for group in range(64):
            word = 0
            for k in range(4):
                tap = taps[4 * group + k]
                word |= ((int(tap.real) & 7) | ((int(tap.imag) & 7) << 3)) << (6 * k)
            words.append(word)
    return words


def increment(hypothesis, base=0xFEC00000, step=0x002AAAAB):
    value = (base + hypothesis * step) & 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def increment_to_hz(inc):
    return inc / 2 ** 32 * SAMPLE_RATE


class Signal:
    """Two antennas of complex baseband, indexed by the design's sample count since its last reset."""

    def __init__(self, first, count, seed):
        self.first = first
        self.rng = np.random.default_rng(seed)
        self.x = np.zeros((2, count), dtype=complex)
        self.strobes = np.zeros(count, dtype=bool)

    def noise(self, sigma):
        shape = self.x.shape
        self.x += sigma * (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape)) / math.sqrt(2)

    def burst(self, start, wave, amplitude, hz, gains=(1.0, 0.8j)):
        """Adds wave from design sample index start on, shifted by hz."""
        for k, value in enumerate(wave):
            n = start + k
            j = n - self.first
            if 0 <= j < self.x.shape[1]:
                rotation = np.exp(2j * np.pi * hz * n / SAMPLE_RATE)
                for antenna in range(2):
                    self.x[antenna, j] += amplitude * value * rotation * gains[antenna]

    def tone(self, amplitude, inc, gains=(1.0, 1.0)):
        n = np.arange(self.first, self.first + self.x.shape[1])
        rotation = np.exp(2j * np.pi * inc * n / 2 ** 32)
        for antenna in range(2):
            self.x[antenna] += amplitude * rotation * gains[antenna]

    def strobe(self, index):
        self.strobes[index - self.first] = True

    def parts(self):
        q = np.clip(np.round(np.stack([self.x.real, self.x.imag], axis=-1)), -2048, 2047).astype(np.int64)
        return q, self.strobes


# SCENARIO


class Scenario:
    """Drives the model and writes the bench script of one run in step with it."""

    release = "1.3"

    def __init__(self, name, folder=CASES):
        self.name = name
        self.folder = folder
        self.model = m.SrchModel(self.release)
        self.lines = []
        self.ended = None
        self.samples = []
        self.index = 0                 # samples in the script so far
        self.flowing = False
        self.pending_cycles = 0        # bench time owed since the last sample of the script
        self.held_cycles = 0
        self.lists = []
        self.ready_percent = 100
        self.phase_known = False
        self.filler_sigma = 0.0
        self.figure = False

    def fork(self):
        twin = Scenario("probe")
        for key in ("index", "flowing", "pending_cycles", "ready_percent", "phase_known", "filler_sigma"):
            setattr(twin, key, getattr(self, key))
        twin.model = copy.deepcopy(self.model)
        return twin

    # SAMPLES
    def go(self):
        self.lines.append("G")
        self.flowing = True

    def feed(self, signal):
        parts, strobes = signal.parts()
        if signal.first != self.model.sample_count:
            raise ValueError(f"{self.name}: signal starts at {signal.first}, model at {self.model.sample_count}")
        for j in range(parts.shape[1]):
            a0 = (int(parts[0, j, 0]), int(parts[0, j, 1]))
            a1 = (int(parts[1, j, 0]), int(parts[1, j, 1]))
            self.model.sample(a0, a1, bool(strobes[j]))
            word = (int(strobes[j]) << 48) | ((a1[1] & 0xFFF) << 36) | ((a1[0] & 0xFFF) << 24)
            word |= ((a0[1] & 0xFFF) << 12) | (a0[0] & 0xFFF)
            self._sample_line(word)
        self.pending_cycles = max(0, self.pending_cycles - parts.shape[1] * SLOT)

    def zeros(self, count):
        self.feed(self.signal(count, 0))

    def _sample_line(self, word):
        if word == 0 and self.samples and self.samples[-1][0] == "Z":
            self.samples[-1] = ("Z", self.samples[-1][1] + 1)
        elif word == 0:
            self.samples.append(("Z", 1))
        else:
            self.samples.append(("S", word))
        self.index += 1

    def signal(self, count, seed):
        return Signal(self.model.sample_count, count, seed)

    def pad(self):
        """Feeds filler until the bench has had time for what the script asked since the last sample."""
        if not self.flowing:
            self.held_cycles += self.pending_cycles
        elif self.pending_cycles > 0:
            count = math.ceil(self.pending_cycles / SLOT) + 1
            signal = self.signal(count, 1000 + self.index)
            signal.noise(self.filler_sigma)
            self.feed(signal)
        self.pending_cycles = 0

    # REGISTER PORT
    def at(self):
        self.pad()
        self.lines.append(f"@ {self.index:x}")

    def _timed(self, address, write, data):
        """Accesses whose outcome depends on the sample they fall between go to a slot of their own."""
        if not self.flowing:
            return False
        if write and address in (m.FREQ_BASE, m.FREQ_STEP) and not self.model.busy:
            return True
        if write and address == m.CTRL and data & 1 and not self.model.busy:
            return True
        if address == m.STATUS and self.model.busy and not self.phase_known:
            return True
        return False

    def write(self, address, data, timed=None):
        if timed or (timed is None and self._timed(address, True, data)):
            self.at()
        self.lines.append(f"W {address:03x} {data & 0xFFFFFFFF:08x}")
        self.model.write(address, data)
        self.pending_cycles += ACCESS_CYCLES

    def read(self, address, timed=None, phase=None):
        if timed or (timed is None and self._timed(address, False, 0)):
            self.at()
        value, mask = self.model.read(address)
        if phase is not None:
            value = (value & ~m.PHASE_MASK) | (phase << m.PHASE_SHIFT)
            mask |= m.PHASE_MASK
        self.lines.append(f"R {address:03x} {value & 0xFFFFFFFF:08x} {mask & 0xFFFFFFFF:08x}")
        self.pending_cycles += ACCESS_CYCLES

    def back_to_back(self, on):
        self.lines.append(f"B {int(on)}")

    def start(self):
        self.write(m.CTRL, 1)

    def poll_phase(self, phase):
        """Polls STATUS until PHASE shows phase; only the readout and list phases stay put for it."""
        self.lines.append(f"P {phase}")
        self.pending_cycles += POLL_CYCLES
        self.phase_known = True
        if phase == m.PHASE_LIST:
            self.model.readout_done()

    # CANDIDATE PORT
    def ready(self, percent):
        mode = 0 if percent == 0 else 1 if percent == 100 else 2
        self.lines.append(f"C {mode} {percent:x}")
        self.ready_percent = percent

    def wait_list(self):
        """The bench waits for the status word; the model gives the words that come before it."""
        candidates = len(self.model.candidates())
        length = self.model.length
        words = self.model.list_taken()
        self.lists.append(words)
        self.lines.append("D")
        for word in words:
            self.lines.append(f"L {word:016x}")
        self.phase_known = False
        percent = max(self.ready_percent, 10)
        self.pending_cycles += 1000 + 4 * length + 2 * candidates + 40 * 100 // percent
        return words

    # RESETS
    def main_reset(self, low_cycles=32, mode=1):
        """mode 0 resumes samples at E3, 1 holds them until go(), 2 adds a sample at E2 that is dropped."""
        self.at()
        self.lines.append(f"X {low_cycles:x} {mode:x}")
        self.model.reset_main()
        self.flowing = mode != 1
        self.pending_cycles += low_cycles + 8

    def ctl_reset(self, low_cycles=8):
        self.lines.append(f"Y {low_cycles:x}")
        self.pending_cycles += low_cycles * 5 + 16

    def both_resets(self, main_cycles=32, ctl_cycles=8):
        self.at()
        self.lines.append(f"J {main_cycles:x} {ctl_cycles:x}")
        self.model.reset_main()
        self.flowing = True
        self.pending_cycles += max(main_cycles, ctl_cycles * 5) + 16

    def overrun(self, after):
        """A sample after cycles behind the last one, which must be dropped."""
        self.at()
        self.lines.append(f"O {after:x}")
        self.model.drop_sample()
        self.pending_cycles += SLOT

    def sweep(self, domain, op, first, last):
        """Reset sweep in the bench: domain 0 main, 1 control; op 0 read, 1 write, 2 read of ID alone."""
        if domain == 0:
            if self.flowing:
                raise ValueError("main reset sweep with samples running")
            self.model.reset_main()
        elif op != 2 and self.model.busy:
            raise ValueError("control reset sweep with writes while busy")
        if self.flowing:
            self.at()
        self.lines.append(f"Q {domain} {op} {first + 256:x} {last + 256:x}")
        self.pending_cycles += (last - first + 1) * (700 if domain == 0 else 500)

    # OUTPUT
    def test_mode(self, value):
        """Sets test_mode at the next falling edge; scan_en stays low."""
        self.lines.append(f"M {value:x}")

    def ctl_release_latency(self, low_cycles, expected):
        """Control reset, then a read of ID raised at the release, acknowledged expected ctl_clk edges later."""
        self.lines.append(f"A {low_cycles:x} {expected:x}")
        self.pending_cycles += low_cycles * 5 + expected * 5 + 16

    def main_release_latency(self, low_cycles, expected):
        """Main resets with one sample at E0, E1, ... in turn; the first taken must be the one at E expected."""
        self.at()
        self.lines.append(f"E {low_cycles:x} {expected:x}")
        self.model.reset_main()
        self.flowing = False
        self.pending_cycles += (expected + 2) * (low_cycles + 8 + ACCESS_CYCLES)

    def wait(self, cycles):
        self.lines.append(f"T {cycles:x}")
        self.pending_cycles += cycles

    def note(self, text):
        self.lines.append(f"# {text}")

    def body(self):
        """The case's text below its header line, and the bench time it estimates. The script ends here."""
        if self.ended is not None:
            return self.ended
        self.pad()
        if self.figure:
            self.lines.append("F")
        estimate = self.index * SLOT + self.held_cycles + self.pending_cycles
        body = [f"K {3 * estimate + 200000:x}"] + self.lines + [f"{kind} {value:x}" for kind, value in self.samples]
        self.ended = "".join(line + "\n" for line in body), estimate
        return self.ended

    def save(self, header_release=None):
        """Writes the case. Its header names the release whose command writes the same text: a case that a later
        release leaves as it was keeps the header of release 1.2."""
        body, estimate = self.body()
        path = self.folder / f"{self.name}.case"
        command = COMMAND
        if (header_release or self.release) != "1.2":
            command += f" --release {header_release or self.release}"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"# generated by {command}; do not edit\n" + body)
        return path, estimate


# COMMON STEPS


def load_replicas(sc, replicas):
    sc.write(m.REPLICA_PTR, 0)
    for word in replica_words(replicas):
        sc.write(m.REPLICA_DATA, word)


def configure(sc, length, periods=1, offset=0, threshold=None):
    sc.write(m.WIN_OFFSET, offset)
    sc.write(m.WIN_LEN_M1, length - 1)
    sc.write(m.PERIODS_M1, periods - 1)
    if threshold is not None:
        sc.write(m.THRESHOLD, threshold)


def with_threshold(sc, search, count):
    """Runs search on a probe to pick the threshold that passes count values, then on the scenario."""
    probe = sc.fork()
    search(probe, m.ACCUM_MAX)
    threshold = threshold_for(probe.model.last_accum, count)
    search(sc, threshold)
    return threshold


def threshold_for(accum, count):
    """Threshold that lets count accumulator values through."""
    values = np.sort(accum.ravel())[::-1]
    return int(values[min(count, len(values) - 1)])


def ranked(candidates, whole=False):
    if whole:
        return sorted(candidates, key=lambda c: (-(c[0] >> 10), c[1], c[2], c[3]))
    return sorted(candidates, key=lambda c: (-c[0], c[1], c[2], c[3]))


def entries(words):
    return [(e["hypothesis"], e["root"], e["position"]) for e in map(m.decode_entry, words[:-1])]


# WORKLOAD

WORKLOAD_LENGTH = 128
WORKLOAD_PERIODS = 4
WORKLOAD_PEAK = 100
WORKLOAD_CANDIDATES = 600


def workload_search(sc, threshold):
    length = WORKLOAD_LENGTH
    sc.write(m.THRESHOLD, threshold)
    sc.start()
    lead = 256 - WORKLOAD_PEAK
    signal = sc.signal(lead + WORKLOAD_PERIODS * length + 1, 11)
    signal.noise(60)
    for k in range(WORKLOAD_PERIODS):
        strobe = signal.first + lead + k * length
        signal.strobe(strobe)
        signal.burst(strobe + WORKLOAD_PEAK - 255, pss_waveform(1), 700, 11_300.0, gains=(1.0, 0.6 - 0.5j))
        signal.burst(strobe + 30 - 255, pss_waveform(0), 350, -21_700.0, gains=(0.7j, 0.9))
    sc.feed(signal)
    return sc.wait_list()


def workload():
    sc = Scenario("workload")
    sc.filler_sigma = 60
    load_replicas(sc, pss_replicas())
    configure(sc, WORKLOAD_LENGTH, WORKLOAD_PERIODS)
    sc.go()
    probe = sc.fork()
    workload_search(probe, m.ACCUM_MAX)
    workload_search(sc, threshold_for(probe.model.last_accum, WORKLOAD_CANDIDATES))
    sc.read(m.STATUS)
    sc.figure = True
    return sc


# REGISTER PORT

READ_WRITE = (m.WIN_OFFSET, m.WIN_LEN_M1, m.PERIODS_M1, m.THRESHOLD, m.FREQ_BASE, m.FREQ_STEP, m.REPLICA_PTR)
UNUSED = (0x00B, 0x00C, 0x00F, 0x010, 0x01A, 0x020, 0x040, 0x080, 0x100, 0x200, 0x400, 0x800, 0xFFF)
ALIASES = (0x013, 0x023, 0x043, 0x083, 0x103, 0x203, 0x403, 0x803, 0x406, 0x00D, 0x00E, 0x01E)
EVERY = (m.ID, m.CTRL, m.STATUS) + READ_WRITE + (m.REPLICA_DATA,) + UNUSED


def registers_search(sc, length):
    signal = sc.signal(4 + 2 * (length + 3) + 1, 21)
    signal.noise(90)
    signal.strobe(signal.first + 4)
    signal.strobe(signal.first + 10)
    signal.strobe(signal.first + 4 + length + 3)
    signal.burst(signal.first + 4 + 3 + 20 - 255, pss_waveform(2), 500, 1_000.0)
    sc.feed(signal)


def registers():
    sc = Scenario("registers")
    sc.filler_sigma = 90
    sc.note("reset values")
    for address in EVERY:
        sc.read(address)

    sc.note("read and write")
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for address in READ_WRITE:
            sc.write(address, pattern)
        for address in READ_WRITE:
            sc.read(address)
    for address in READ_WRITE:
        sc.write(address, m.RESET_VALUES[address] ^ (0x13579BDF & m.FIELD_MASKS[address]))
    for address in (m.ID, m.CTRL, m.STATUS, m.REPLICA_DATA) + UNUSED:
        sc.write(address, 0xFFFFFFFE if address == m.CTRL else 0xFFFFFF0F)
    for address in EVERY:
        sc.read(address)
    for address in ALIASES:
        sc.write(address, 0x000000F0)
        sc.read(address)
    for address in READ_WRITE:
        sc.read(address)

    sc.note("back-to-back requests")
    sc.back_to_back(True)
    for address in READ_WRITE:
        sc.write(address, 0x0F0F0F0F + address)
        sc.read(address)
        sc.read(m.ID)
    for address in READ_WRITE:
        sc.write(address, m.RESET_VALUES[address])
    sc.back_to_back(False)

    sc.note("replica pointer")
    sc.write(m.REPLICA_PTR, 0xC0)
    sc.write(m.REPLICA_DATA, 0xFFFFFF)
    sc.read(m.REPLICA_PTR)
    sc.write(m.REPLICA_PTR, 0xFE)
    for _ in range(3):
        sc.write(m.REPLICA_DATA, 0x249249)
        sc.read(m.REPLICA_PTR)
    sc.write(m.REPLICA_PTR, 0x7F)
    sc.write(m.REPLICA_DATA, 0x0)
    sc.read(m.REPLICA_PTR)

    sc.note("a main reset ends the frequency rule of the writes above")
    sc.main_reset(32, mode=1)
    for address in EVERY:
        sc.read(address)

    sc.note("replica load, sample overrun and sticky bits")
    load_replicas(sc, pss_replicas())
    length = 48
    configure(sc, length, periods=2, offset=3, threshold=0)
    sc.go()
    sc.zeros(2)
    sc.overrun(100)
    sc.read(m.STATUS, timed=True)
    sc.write(m.STATUS, 0xFFFFFF3F)
    sc.read(m.STATUS)
    sc.write(m.STATUS, m.SAMPLE_OVERRUN)
    sc.read(m.STATUS)
    sc.overrun(143)
    sc.read(m.STATUS, timed=True)
    sc.write(m.STATUS, m.SAMPLE_OVERRUN)

    sc.note("writes refused in the accumulate phase")
    sc.start()
    sc.read(m.STATUS)
    refused = {m.WIN_OFFSET: 0x55, m.WIN_LEN_M1: 0x12, m.PERIODS_M1: 0x21, m.THRESHOLD: 0x1FFFFF,
               m.FREQ_BASE: 0x01234567, m.FREQ_STEP: 0x0, m.REPLICA_PTR: 0x40, m.REPLICA_DATA: 0x0}
    for address, data in refused.items():
        sc.write(address, data)
        sc.read(m.STATUS)
        sc.write(m.STATUS, m.CFG_REFUSED)
    sc.write(m.ID, 0)
    sc.write(m.CTRL, 1)
    sc.write(m.CTRL, 0)
    sc.read(m.STATUS)
    for address in READ_WRITE:
        sc.read(address)
    sc.ready(0)
    registers_search(sc, length)

    sc.note("writes refused in the readout and list phases")
    sc.poll_phase(m.PHASE_READOUT)
    sc.write(m.THRESHOLD, 7)
    sc.read(m.STATUS, phase=m.PHASE_READOUT)
    sc.write(m.STATUS, m.CFG_REFUSED)
    sc.poll_phase(m.PHASE_LIST)
    sc.write(m.REPLICA_DATA, 0x3FFFF)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.write(m.FREQ_STEP, 0x1)
    sc.write(m.CTRL, 1)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.ready(100)
    sc.wait_list()
    sc.read(m.STATUS)
    for address in READ_WRITE:
        sc.read(address)
    sc.write(m.STATUS, m.STICKY)
    sc.read(m.STATUS)

    sc.note("the same search again, so replica and settings are unchanged")
    sc.start()
    registers_search(sc, length)
    sc.wait_list()
    sc.read(m.STATUS)
    return sc


# RESETS


def noise_search(length, periods, seed, sigma=1200, strobe_after=3):
    def search(sc, threshold):
        configure(sc, length, periods=periods, threshold=threshold)
        sc.start()
        signal = sc.signal(strobe_after + periods * (length + 1), seed)
        signal.noise(sigma)
        for k in range(periods):
            signal.strobe(signal.first + strobe_after + k * (length + 1))
        sc.feed(signal)
    return search


def resets():
    sc = Scenario("resets")
    sc.filler_sigma = 120
    load_replicas(sc, pss_replicas())
    configure(sc, 64, periods=2, threshold=200)
    sc.go()

    sc.note("main reset in the middle of a search")
    sc.start()
    signal = sc.signal(60, 31)
    signal.noise(1500)
    signal.strobe(signal.first + 10)
    sc.feed(signal)
    sc.read(m.STATUS)
    sc.main_reset(32, mode=1)
    for address in (m.STATUS,) + READ_WRITE:
        sc.read(address)

    sc.note("new search at once with the strobe in the first slot: the window history reads zero")
    configure(sc, 40, periods=1, threshold=0)
    sc.start()
    sc.go()
    signal = sc.signal(44, 32)
    signal.noise(300)
    signal.strobe(signal.first)
    sc.feed(signal)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("a sample at E2 is dropped, the one at E3 is sample 0")
    sc.main_reset(32, mode=2)
    sc.read(m.STATUS)
    configure(sc, 24, periods=1, threshold=0)
    sc.start()
    signal = sc.signal(40, 34)
    signal.tone(900, increment(5))
    signal.noise(100)
    signal.strobe(signal.first + 3)
    sc.feed(signal)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("control reset in the middle of transfers during a search")
    configure(sc, 48, periods=2, threshold=12)
    sc.start()
    signal = sc.signal(20, 35)
    signal.noise(300)
    signal.strobe(signal.first + 2)
    sc.feed(signal)
    sc.sweep(1, 2, 3, 3)
    sc.sweep(1, 2, 14, 14)
    sc.ctl_reset(8)
    sc.read(m.STATUS)
    signal = sc.signal(90, 36)
    signal.noise(300)
    signal.strobe(signal.first + 40)
    sc.feed(signal)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("both resets together at their minimum length")
    sc.both_resets(32, 8)
    for address in (m.ID, m.STATUS) + READ_WRITE:
        sc.read(address)
    with_threshold(sc, noise_search(16, 1, 37, strobe_after=40), 20)
    sc.wait_list()

    sc.note("control reset alone at its minimum length, then a request at F3")
    sc.ctl_reset(8)
    sc.read(m.STATUS)
    sc.write(m.THRESHOLD, 0x1234)
    sc.read(m.THRESHOLD)

    sc.note("main reset alone at its minimum length while a list is held back, samples from E3")
    sc.ready(0)
    with_threshold(sc, noise_search(16, 1, 39, strobe_after=40), 20)
    sc.poll_phase(m.PHASE_LIST)
    sc.wait(300)
    sc.main_reset(32, mode=0)
    sc.ready(100)
    sc.read(m.THRESHOLD)
    with_threshold(sc, noise_search(16, 1, 38, strobe_after=40), 20)
    sc.wait_list()
    sc.read(m.STATUS)
    return sc


# Edges of ctl_clk from the control reset's release to the acknowledge of a read raised with it: F3 takes
# the request after the synchroniser's two stages and the reset register, and the register port answers
# five edges later. In test mode the pin bypasses the two stages.
CTL_RELEASE_ACK_EDGES = 8

# The main domain leaves reset at E2, after the same two stages and its reset register, so the first
# sample it takes is the one presented at E3.
MAIN_RELEASE_FIRST_EDGE = 3


def test_mode():
    sc = Scenario("test_mode")
    sc.note("mission mode: a read raised at the control reset's release is taken at F3")
    sc.ctl_release_latency(8, CTL_RELEASE_ACK_EDGES)
    sc.note("mission mode: after the main reset's release the first sample taken is the one at E3")
    sc.main_release_latency(32, MAIN_RELEASE_FIRST_EDGE)
    sc.note("test mode, scan_en low: the pin bypasses the synchroniser's two stages")
    sc.test_mode(1)
    sc.ctl_release_latency(8, CTL_RELEASE_ACK_EDGES - 2)
    sc.main_release_latency(32, MAIN_RELEASE_FIRST_EDGE - 2)
    sc.note("mission mode again: both resets through the synchronisers, then a search")
    sc.test_mode(0)
    sc.both_resets(32, 8)
    for address in (m.ID, m.STATUS) + READ_WRITE:
        sc.read(address)
    load_replicas(sc, pss_replicas())
    with_threshold(sc, noise_search(16, 1, 41, strobe_after=40), 20)
    sc.wait_list()
    sc.read(m.STATUS)
    return sc


def reset_sweep():
    sc = Scenario("reset_sweep")
    sc.sweep(0, 1, -12, 44)
    sc.sweep(0, 0, -12, 44)
    sc.sweep(1, 1, 0, 40)
    sc.sweep(1, 0, 0, 40)
    for address in (m.ID, m.STATUS) + READ_WRITE:
        sc.read(address)
    return sc


# BACKPRESSURE


def backpressure():
    sc = Scenario("backpressure")
    sc.filler_sigma = 100
    load_replicas(sc, pss_replicas())
    sc.go()
    sc.ready(0)
    with_threshold(sc, noise_search(32, 1, 41, sigma=300), 40)
    sc.poll_phase(m.PHASE_LIST)
    sc.wait(3000)
    sc.write(m.CTRL, 1)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.pad()
    strobes = sc.signal(8, 42)
    strobes.noise(100)
    strobes.strobe(strobes.first + 2)
    strobes.strobe(strobes.first + 5)
    sc.feed(strobes)
    sc.read(m.STATUS, timed=True, phase=m.PHASE_LIST)
    sc.wait(20000)
    sc.write(m.CTRL, 1)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.ready(35)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("the next start is taken")
    sc.write(m.STATUS, m.STICKY)
    with_threshold(sc, noise_search(24, 2, 43, sigma=300), 30)
    sc.ready(60)
    sc.wait_list()
    sc.read(m.STATUS)
    return sc


# ZERO INPUT, ONE NON-ZERO POSITION AND THE THRESHOLD

PULSE_LENGTH = 1024


def pulse_search(sc, length, threshold):
    """A single sample pulse on the last window position: one non-zero position per hypothesis and root."""
    configure(sc, length, periods=1, threshold=threshold)
    sc.start()
    signal = sc.signal(length + 6, 51)
    strobe = signal.first + 4
    signal.strobe(strobe)
    signal.x[0, strobe + length - 1 - signal.first] = 2047 + 2047j
    signal.x[1, strobe + length - 1 - signal.first] = -1500 + 900j
    sc.feed(signal)
    if (sc.model.last_accum[:, :, :length - 1] != 0).any():
        raise ValueError("zero_input: more than one non-zero position")
    return sc.model.last_accum[:, :, length - 1]


def zero_input():
    sc = Scenario("zero_input")
    load_replicas(sc, pss_replicas())
    configure(sc, 32, periods=1, threshold=0)
    sc.go()
    sc.note("all-zero input gives an empty list, and the next start is taken")
    sc.start()
    signal = sc.signal(3 + 32 + 1, 50)
    signal.strobe(signal.first + 3)
    sc.feed(signal)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("one non-zero position in a window of 1024: every metric is 2^20, a power equal to THRESHOLD fails")
    probe = sc.fork()
    powers = pulse_search(probe, PULSE_LENGTH, 0)
    levels = [int(t) for t in np.unique(powers) if (powers > t).sum() >= 3]
    if not levels:
        raise ValueError("zero_input: no power at the threshold")
    threshold = max(levels)
    pulse_search(sc, PULSE_LENGTH, threshold)
    words = sc.wait_list()
    if len(words) - 1 != min(16, int((powers > threshold).sum())):
        raise ValueError("zero_input: threshold count")
    if any(m.decode_entry(w)["metric"] != PULSE_LENGTH * 1024 for w in words[:-1]):
        raise ValueError("zero_input: metric")
    sc.read(m.STATUS)
    return sc


# LIMITS


def saturation_search(sc, amplitude, threshold=m.ACCUM_MAX):
    configure(sc, 1, periods=64, threshold=threshold)
    sc.start()
    lead = 64
    signal = sc.signal(lead + 64 + 2, 60)
    signal.tone(amplitude, increment(7))
    signal.noise(2)
    for k in range(64):
        signal.strobe(signal.first + lead + k)
    sc.feed(signal)
    return sc.model.last_accum


def limits():
    sc = Scenario("limits")
    replicas = pss_replicas()
    replicas[0] = np.full(256, 3 + 3j)
    load_replicas(sc, replicas)
    sc.go()
    sc.note("one-position window, 64 periods on consecutive strobes, saturation late in the search")
    probe = sc.fork()
    peak = saturation_search(probe, 40).max()
    if peak >= m.ACCUM_MAX:
        raise ValueError("limits: probe saturated")
    amplitude = 40 * math.sqrt(m.ACCUM_MAX / 58 / (peak / 64))
    probe = sc.fork()
    accum = saturation_search(probe, amplitude)
    saturation_search(sc, amplitude, threshold_for(accum, 12))
    words = sc.wait_list()
    if not (words[-1] >> 5) & 1 or m.ACCUM_MAX not in [m.decode_entry(w)["power"] for w in words[:-1]]:
        raise ValueError("limits: no saturation")
    sc.read(m.STATUS)

    sc.note("window offset 0x12F with a one-position window, strobes in the offset ignored")
    offset = 0x12F
    configure(sc, 1, periods=1, offset=offset, threshold=0)
    sc.start()
    sc.read(m.STATUS)
    spacing = offset + 2
    signal = sc.signal(3 + spacing + 2, 61)
    signal.noise(300)
    for k in range(1):
        strobe = signal.first + 3 + k * spacing
        signal.strobe(strobe)
        signal.strobe(strobe + 0x100)
        signal.burst(strobe + offset - 255, pss_waveform(2), 900, 16_000.0)
    sc.feed(signal)
    sc.wait_list()
    sc.read(m.STATUS)
    if sc.release != "1.2":
        list_limit(sc)
    return sc


# LIST LENGTH

LIST_WINDOW = 32
FULL_WINDOW = 64
READOUT_READS = 16


def counted_search(sc, count, seed):
    """A search with exactly count candidates: the threshold lies between the count-th value and the next."""
    for attempt in range(seed, seed + 20):
        search = noise_search(LIST_WINDOW, 1, attempt, sigma=300)
        probe = sc.fork()
        search(probe, m.ACCUM_MAX)
        values = np.sort(probe.model.last_accum.ravel())[::-1]
        if values[count - 1] > values[count]:
            search(sc, int(values[count]))
            if len(sc.model.candidates()) != count:
                raise ValueError(f"list_limit: {len(sc.model.candidates())} candidates, not {count}")
            return
    raise ValueError(f"list_limit: no threshold passes exactly {count} values")


def list_limit(sc):
    sc.note("16 candidates fill the list and leave LIST_TRUNCATED clear, in the readout too")
    sc.ready(0)
    counted_search(sc, m.LIST_LENGTH, 141)
    sc.poll_phase(m.PHASE_READOUT)
    sc.read(m.STATUS)
    sc.ready(100)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("17 candidates set it, seen in the list phase and after the status word")
    sc.ready(0)
    counted_search(sc, m.LIST_LENGTH + 1, 161)
    sc.poll_phase(m.PHASE_LIST)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.ready(100)
    sc.wait_list()
    sc.read(m.STATUS)

    sc.note("an accepted start clears it, a start refused in the readout leaves it")
    configure(sc, FULL_WINDOW, periods=1, threshold=0)
    sc.start()
    sc.read(m.STATUS)
    sc.ready(0)
    signal = sc.signal(3 + FULL_WINDOW + 1, 181)
    signal.noise(300)
    signal.strobe(signal.first + 3)
    sc.feed(signal)
    offered = len(sc.model.candidates())
    if offered <= m.LIST_LENGTH:
        raise ValueError(f"list_limit: {offered} candidates at THRESHOLD 0")
    sc.note(f"{offered} candidates above THRESHOLD 0")
    sc.poll_phase(m.PHASE_READOUT)
    sc.back_to_back(True)
    for _ in range(READOUT_READS):
        sc.read(m.STATUS)
    sc.back_to_back(False)
    sc.write(m.CTRL, 1)
    sc.read(m.STATUS)
    sc.poll_phase(m.PHASE_LIST)
    sc.read(m.STATUS, phase=m.PHASE_LIST)
    sc.ready(100)
    sc.wait_list()
    sc.write(m.STATUS, m.STICKY | m.LIST_TRUNCATED)
    sc.read(m.STATUS)

    sc.note("a main reset clears it")
    sc.main_reset(32, mode=1)
    sc.read(m.STATUS)


# TIES

TIE_LENGTH = 64
TIE_PERIOD = 16


def fraction_search(sc, seed, amplitude):
    length = 8
    configure(sc, length, periods=1, threshold=0)
    sc.start()
    signal = sc.signal(m.FREQ_SETTLE + length + 6, 100 + seed)
    signal.noise(500)
    strobe = signal.first + m.FREQ_SETTLE + 2
    signal.strobe(strobe)
    signal.burst(strobe + length - 1 - 255, pss_waveform(0), amplitude, increment_to_hz(increment(15)))
    sc.feed(signal)
    return sc.model.candidates()


def ties():
    sc = Scenario("ties")
    sc.filler_sigma = 300
    replicas = pss_replicas()
    replicas[1] = replicas[0].copy()
    load_replicas(sc, replicas)
    sc.go()
    sc.ready(70)

    sc.note("fraction bits keep a peak that an integer metric would rank below noise")
    for seed in range(400):
        amplitude = 120 + 20 * (seed % 8)
        probe = sc.fork()
        found = fraction_search(probe, seed, amplitude)
        peak = max(found, key=lambda c: (c[1] == 15, c[0]))
        top = [c[1:4] for c in ranked(found)[:16]]
        whole = [c[1:4] for c in ranked(found, whole=True)[:16]]
        if peak[1:4] == (15, 0, 7) and peak[1:4] in top and peak[1:4] not in whole:
            fraction_search(sc, seed, amplitude)
            sc.wait_list()
            break
    else:
        raise ValueError("ties: no fraction case")
    sc.read(m.STATUS)

    sc.note("FREQ_BASE and FREQ_STEP 0: equal metrics in every hypothesis, roots 0 and 1, four positions")
    sc.write(m.FREQ_STEP, 0)
    sc.write(m.FREQ_BASE, 0)
    configure(sc, TIE_LENGTH, periods=1, threshold=0)
    sc.start()
    rng = np.random.default_rng(70)
    pattern = rng.integers(-900, 900, TIE_PERIOD) + 1j * rng.integers(-900, 900, TIE_PERIOD)
    signal = sc.signal(300 + TIE_LENGTH + 4, 71)
    n = np.arange(signal.x.shape[1])
    signal.x[0] = pattern[n % TIE_PERIOD]
    signal.x[1] = pattern[(n + 5) % TIE_PERIOD] * 0.5j
    signal.strobe(signal.first + 300)
    sc.feed(signal)
    words = sc.wait_list()
    listed = entries(words)
    best = listed[0][2] % TIE_PERIOD
    wanted = [(h, r, best + TIE_PERIOD * k) for h in (0, 1) for r in (0, 1) for k in range(4)]
    if listed != wanted or len(set(m.decode_entry(w)["metric"] for w in words[:-1])) != 1:
        raise ValueError(f"ties: list {listed}")
    sc.read(m.STATUS)
    return sc


# LAST POSITION OF THE LAST SLICE

PEAK_LENGTH = 40


def peak_search(sc, threshold):
    length = PEAK_LENGTH
    inc15 = 15 * 0x10000000
    sc.write(m.THRESHOLD, threshold)
    sc.start()
    signal = sc.signal(3 + 2 * (length + 1), 81)
    signal.noise(80)
    for k in range(2):
        strobe = signal.first + 3 + k * (length + 1)
        signal.strobe(strobe)
        signal.burst(strobe + length - 1 - 255, pss_waveform(2), 600, 0.0)
    n = np.arange(signal.first, signal.first + signal.x.shape[1])
    signal.x *= np.exp(2j * np.pi * inc15 * n / 2 ** 32)
    sc.feed(signal)
    return sc.model.last_accum


def last_peak():
    sc = Scenario("last_peak")
    sc.filler_sigma = 80
    load_replicas(sc, pss_replicas())
    sc.go()
    sc.ready(50)
    sc.write(m.FREQ_BASE, 0)
    sc.write(m.FREQ_STEP, 0x10000000)
    configure(sc, PEAK_LENGTH, periods=2)
    sc.zeros(260)
    probe = sc.fork()
    accum = peak_search(probe, m.ACCUM_MAX)
    threshold = int(np.sort(accum[:14].ravel())[-12])
    counts = [int((accum[2 * s:2 * s + 2] > threshold).sum()) for s in range(8)]
    if counts[7] <= max(counts[:7]) or accum[15, 2, PEAK_LENGTH - 1] != accum.max():
        raise ValueError(f"last_peak: slice counts {counts}")
    peak_search(sc, threshold)
    words = sc.wait_list()
    if entries(words)[0] != (15, 2, PEAK_LENGTH - 1):
        raise ValueError("last_peak: peak not first")
    sc.read(m.STATUS)
    sc.slice_counts = counts
    return sc


# FREQUENCY RULE

RULE_WINDOW = 24


def freq_rule():
    sc = Scenario("freq_rule")
    sc.filler_sigma = 150
    load_replicas(sc, pss_replicas())
    configure(sc, RULE_WINDOW, periods=1, offset=2, threshold=200)
    sc.go()
    for register, value in ((m.FREQ_BASE, 0xFEB00000), (m.FREQ_STEP, 0x00300000)):
        sc.note(f"write {register:03x}, then strobes 254 and 255 samples later")
        sc.write(register, value)
        first = sc.model.sample_count
        sc.start()
        signal = sc.signal(first + 255 - sc.model.sample_count, 91 + register)
        signal.noise(150)
        signal.burst(first + 255 + 2 + 10 - 255, pss_waveform(1), 800, 14_000.0)
        signal.strobe(first + 254)
        sc.feed(signal)
        sc.read(m.STATUS)
        signal = sc.signal(RULE_WINDOW + 8, 92 + register)
        signal.noise(150)
        signal.strobe(first + 255)
        signal.strobe(first + 255 + 5)
        sc.feed(signal)
        sc.wait_list()
        sc.read(m.STATUS)
        sc.write(m.STATUS, m.STICKY)
    return sc


# LONG WINDOW AND LARGE SUMS

LONG_STEP = 0x01000000                 # 30 kHz, so a burst on one hypothesis is nulled in the others
LONG_LENGTH = 1024
LONG_PEAKS = ((0, 0, 100), (0, 1, 330), (0, 2, 600), (0, 0, 880),
              (1, 2, 180), (1, 0, 460), (1, 1, 700), (1, 2, 1000), (5, 1, 640))
SUM_LENGTH = 96
SUM_GROWTH = 1.001                     # tone amplitude per sample, so later positions rank first
SUM_REPLICAS = (3 + 3j, -4 + 2j, 1 - 4j)


def long_search(sc, threshold):
    configure(sc, LONG_LENGTH, periods=1, threshold=threshold)
    sc.start()
    lead = 260
    signal = sc.signal(lead + LONG_LENGTH + 2, 111)
    signal.noise(60)
    strobe = signal.first + lead
    signal.strobe(strobe)
    for hypothesis, root, position in LONG_PEAKS:
        hz = increment_to_hz(increment(hypothesis, step=LONG_STEP))
        signal.burst(strobe + position - 255, pss_waveform(root), 600, hz, gains=(1.0, 0.7 + 0.4j))
    sc.feed(signal)
    return sc.model.last_accum


def sum_search(sc, amplitude, threshold):
    configure(sc, SUM_LENGTH, periods=1, threshold=threshold)
    sc.start()
    lead = 260
    signal = sc.signal(lead + SUM_LENGTH + 2, 121)
    inc = (increment(12, step=LONG_STEP) + increment(13, step=LONG_STEP)) // 2
    n = np.arange(signal.first, signal.first + signal.x.shape[1])
    envelope = amplitude * SUM_GROWTH ** (n - signal.first)
    rotation = np.exp(2j * np.pi * inc * n / 2 ** 32)
    signal.x[0] = envelope * rotation
    signal.x[1] = 0.8j * envelope * rotation
    signal.noise(3)
    signal.strobe(signal.first + lead)
    sc.feed(signal)
    return sc.model.last_accum


def long_window():
    sc = Scenario("long_window")
    sc.filler_sigma = 60
    load_replicas(sc, pss_replicas())
    sc.go()
    sc.write(m.FREQ_STEP, LONG_STEP)

    sc.note("1024 positions with peaks in every quarter of slice 0 and in quarter 2 of hypothesis 5")
    probe = sc.fork()
    accum = long_search(probe, m.ACCUM_MAX)
    peaks = [int(accum[h, r, p]) for h, r, p in LONG_PEAKS]
    beside = [int(accum[h, r, p + side]) for h, r, p in LONG_PEAKS for side in (-1, 1) if p + side < LONG_LENGTH]
    threshold = max(beside)
    if threshold >= min(peaks):
        raise ValueError("long_window: peaks too close to their neighbours")
    long_search(sc, threshold)
    words = sc.wait_list()
    listed = entries(words)
    for hypothesis, root, position in LONG_PEAKS:
        if (hypothesis, root, position) not in listed:
            raise ValueError(f"long_window: peak {hypothesis} {root} {position} not listed in {listed}")
    sc.read(m.STATUS)

    sc.note("window sums of slice 6 with bit 23 set, every hypothesis and root of slice 6 listed")
    replicas = [np.full(256, value) for value in SUM_REPLICAS]
    load_replicas(sc, replicas)
    sc.pad()
    for amplitude in range(1150, 1400, 4):
        probe = sc.fork()
        accum = sum_search(probe, amplitude, m.ACCUM_MAX)
        sums = accum.sum(axis=2)
        if all((int(sums[h, r]) >> 23) & 1 for h in (12, 13) for r in range(3)):
            break
    else:
        raise ValueError("long_window: no amplitude sets bit 23 of the slice 6 sums")
    others = np.delete(accum, [12, 13], axis=0)
    sum_search(sc, amplitude, int(others.max()))
    words = sc.wait_list()
    pairs = {(h, r) for h, r, _ in entries(words)}
    if pairs != {(h, r) for h in (12, 13) for r in range(3)}:
        raise ValueError(f"long_window: listed {sorted(pairs)}")
    sc.read(m.STATUS)
    return sc


# TWO PERIODS OVER EVERY BANK

BANK_LENGTH = 1024
BANK_PERIODS = 2
BANK_SIGMA = 300
BANK_AMPLITUDE = 600
BANK_CANDIDATES = 400


def bank_peaks():
    """One peak for every hypothesis, in quarter h mod 4 of its window."""
    return [(h, h % 3, 256 * (h % 4) + 37 + 11 * h) for h in range(m.HYPOTHESES)]


class PeriodModel(m.SrchModel):
    """Keeps the accumulators at the end of every period."""

    def _accumulate(self, n, position):
        super()._accumulate(n, position)
        if position == self.length - 1:
            self.period_ends.append(self.accum.copy())


def bank_search(sc, threshold, amplitudes):
    configure(sc, BANK_LENGTH, periods=BANK_PERIODS, threshold=threshold)
    sc.start()
    lead = 260
    signal = sc.signal(lead + BANK_PERIODS * (BANK_LENGTH + 1) + 1, 131)
    signal.noise(BANK_SIGMA)
    for k in range(BANK_PERIODS):
        strobe = signal.first + lead + k * (BANK_LENGTH + 1)
        signal.strobe(strobe)
        for (hypothesis, root, position), amplitude in zip(bank_peaks(), amplitudes):
            hz = increment_to_hz(increment(hypothesis, step=LONG_STEP))
            signal.burst(strobe + position - 255, pss_waveform(root), amplitude, hz, gains=(1.0, 0.7 + 0.4j))
    sc.feed(signal)
    return sc.model.last_accum


def peak_metrics(accum):
    sums = accum.sum(axis=2)
    return np.array([accum[h, r, p] * BANK_LENGTH * 1024 / sums[h, r] for h, r, p in bank_peaks()])


def missed_read_lists(model, first, last):
    """The list of the search with the second period's reads of one bank missed, for each bank in turn.

    A missed read leaves the macro's output at its last access. That is the write-back of the position
    before, which returned its word of the first period, or at a quarter's first position the write of its
    last position in the first period, which returned the store's start value of zero."""
    power = last - first
    found = {}
    for hypothesis in range(m.HYPOTHESES):
        for quarter in range(4):
            start = 256 * quarter
            stale = np.zeros((m.ROOTS, 256), dtype=np.int64)
            stale[:, 1:] = first[hypothesis, :, start:start + 255]
            accum = last.copy()
            total = stale + power[hypothesis, :, start:start + 256]
            accum[hypothesis, :, start:start + 256] = np.minimum(total, m.ACCUM_MAX)
            twin = copy.copy(model)
            twin.accum = accum
            twin.search_saturated = model.search_saturated or bool((total > m.ACCUM_MAX).any())
            bank = f"slice {hypothesis // 2} bank {4 * (hypothesis % 2) + quarter}"
            found[bank] = twin._rank()
    return found


def two_periods():
    sc = Scenario("two_periods", EXTRA)
    sc.filler_sigma = BANK_SIGMA
    load_replicas(sc, pss_replicas())
    sc.go()
    sc.write(m.FREQ_STEP, LONG_STEP)

    sc.note("1024 positions over two periods, one peak for every hypothesis, quarters 0 to 3 in turn")

    # The bursts of other hypotheses raise some peaks' neighbours above the weakest peaks, so the
    # amplitudes are levelled once on a probe.
    metrics = peak_metrics(bank_search(sc.fork(), m.ACCUM_MAX, [BANK_AMPLITUDE] * m.HYPOTHESES))
    amplitudes = [round(BANK_AMPLITUDE * math.sqrt(metrics.mean() / metric)) for metric in metrics]
    accum = bank_search(sc.fork(), m.ACCUM_MAX, amplitudes)
    threshold = threshold_for(accum, BANK_CANDIDATES)

    # The scenario's own model keeps the accumulators of each period for the missed-read check.
    sc.model.__class__ = PeriodModel
    sc.model.period_ends = []
    bank_search(sc, threshold, amplitudes)
    first, last = sc.model.period_ends
    if (last >= m.ACCUM_MAX).any():
        raise ValueError("two_periods: saturated")
    lists = missed_read_lists(sc.model, first, last)
    words = sc.wait_list()
    if sorted(entries(words)) != sorted(bank_peaks()):
        raise ValueError(f"two_periods: listed {entries(words)}")
    unseen = [bank for bank, missed in lists.items() if missed == words]
    if unseen:
        raise ValueError(f"two_periods: a missed read leaves the list unchanged in {', '.join(unseen)}")
    sc.read(m.STATUS)
    return sc


# MAIN RESET IN THE SCAN OF A READOUT

SCAN_RESET_LENGTH = 64
SCAN_RESET_SIGMA = 1200
SCAN_RESET_AFTER = (6, 9)             # samples from the window's last one to the main reset
CHECK_LENGTH = 64
CHECK_AMPLITUDE = 500


def check_peaks():
    """One root 0 peak in the even hypothesis of every slice, which the slice scans first."""
    return [(2 * k, 0, 8 + 6 * k) for k in range(m.HYPOTHESES // 2)]


def check_search(sc, threshold):
    configure(sc, CHECK_LENGTH, threshold=threshold)
    sc.start()
    lead = 260
    signal = sc.signal(lead + CHECK_LENGTH + 1, 51 + sc.model.sample_count % 7)
    signal.noise(100)
    strobe = signal.first + lead
    signal.strobe(strobe)
    for hypothesis, root, position in check_peaks():
        hz = increment_to_hz(increment(hypothesis, step=LONG_STEP))
        signal.burst(strobe + position - 255, pss_waveform(root), CHECK_AMPLITUDE, hz, gains=(1.0, 0.6j))
    sc.feed(signal)


def first_entries(model):
    """The above-threshold roots of the first entry that each slice scans: hypothesis 2 k from position 0
    up, then hypothesis 2 k + 1."""
    above = model.accum > model.threshold
    found = []
    for k in range(m.HYPOTHESES // 2):
        for hypothesis in (2 * k, 2 * k + 1):
            positions = np.nonzero(above[hypothesis].any(axis=0))[0]
            if len(positions):
                found.append((hypothesis, int(positions[0]), tuple(bool(b) for b in above[hypothesis, :, positions[0]])))
                break
        else:
            found.append(None)
    return found


def readout_reset():
    sc = Scenario("readout_reset", EXTRA)
    sc.filler_sigma = 300
    load_replicas(sc, pss_replicas())
    sc.go()
    for after in SCAN_RESET_AFTER:
        sc.note(f"THRESHOLD 0: nearly every position of every hypothesis has all three roots over it; main reset {after} samples "
                "after the window's last one, in the scan of the readout")
        noise_search(SCAN_RESET_LENGTH, 1, 60 + after, sigma=SCAN_RESET_SIGMA)(sc, 0)
        full = (sc.model.last_accum > 0).all(axis=1).mean()
        if full < 0.9:
            raise ValueError(f"readout_reset: {full:.0%} of the entries have all three roots over THRESHOLD")
        filler = sc.signal(after, 70 + after)
        filler.noise(sc.filler_sigma)
        sc.feed(filler)
        sc.main_reset(32, mode=0)
        sc.read(m.STATUS)
        sc.write(m.FREQ_STEP, LONG_STEP)
        sc.note("a search whose first scanned entry in every slice has root 0 over THRESHOLD, every candidate listed")
        probe = sc.fork()
        check_search(probe, m.ACCUM_MAX)
        check_search(sc, min(int(probe.model.last_accum[peak]) for peak in check_peaks()) - 1)
        firsts = first_entries(sc.model)
        if any(first is None or not first[2][0] for first in firsts):
            raise ValueError(f"readout_reset: first entries {firsts}")
        if len(sc.model.candidates()) > m.LIST_LENGTH:
            raise ValueError("readout_reset: more candidates than list entries")
        words = sc.wait_list()
        listed = set(entries(words))
        missing = [(h, 0, p) for h, p, _ in firsts if (h, 0, p) not in listed]
        if missing:
            raise ValueError(f"readout_reset: first entries not listed {missing}")
        sc.read(m.STATUS)
    return sc


BUILDERS = {
    "workload": workload,
    "registers": registers,
    "resets": resets,
    "reset_sweep": reset_sweep,
    "test_mode": test_mode,
    "backpressure": backpressure,
    "zero_input": zero_input,
    "limits": limits,
    "ties": ties,
    "last_peak": last_peak,
    "freq_rule": freq_rule,
    "long_window": long_window,
    "two_periods": two_periods,
    "readout_reset": readout_reset,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases into tests/cases and tests/extra.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--release", choices=m.RELEASES, default="1.3", help="release of the design's function (default: 1.3, which release 2.0 keeps)")
    args = parser.parse_args()
    for name in args.names or BUILDERS:
        header_release = None
        if args.release != "1.2":
            Scenario.release = "1.2"
            base_body, _ = BUILDERS[name]().body()
        Scenario.release = args.release
        sc = BUILDERS[name]()
        if args.release != "1.2" and sc.body()[0] == base_body:
            header_release = "1.2"
        path, estimate = sc.save(header_release)
        lists = ", ".join(str(len(words) - 1) for words in sc.lists)
        print(f"{path.relative_to(ROOT)}: {sc.index} samples, about {estimate} cycles, list entries {lists}")

if __name__ == "__main__":
    main()
