import numpy as np

# REGISTER MAP
ID = 0x000
CTRL = 0x001
STATUS = 0x002
WIN_OFFSET = 0x003
WIN_LEN_M1 = 0x004
PERIODS_M1 = 0x005
THRESHOLD = 0x006
FREQ_BASE = 0x007
FREQ_STEP = 0x008
REPLICA_PTR = 0x009
REPLICA_DATA = 0x00A

ID_VALUE = 0x53524348

RESET_VALUES = {
    WIN_OFFSET: 0,
    WIN_LEN_M1: 1023,
    PERIODS_M1: 0,
    THRESHOLD: 4095,
    FREQ_BASE: 0xFEC00000,
    FREQ_STEP: 0x002AAAAB,
    REPLICA_PTR: 0,
}

FIELD_MASKS = {
    WIN_OFFSET: 0xFFFF,
    WIN_LEN_M1: 0x3FF,
    PERIODS_M1: 0x3F,
    THRESHOLD: 0x1FFFFF,
    FREQ_BASE: 0xFFFFFFFF,
    FREQ_STEP: 0xFFFFFFFF,
    REPLICA_PTR: 0xFF,
}

CONFIG_REGISTERS = (WIN_OFFSET, WIN_LEN_M1, PERIODS_M1, THRESHOLD, FREQ_BASE, FREQ_STEP, REPLICA_PTR,
                    REPLICA_DATA)

# STATUS BITS
BUSY = 1 << 0
PHASE_SHIFT = 1
PHASE_MASK = 0x3 << PHASE_SHIFT
START_REFUSED = 1 << 4
CFG_REFUSED = 1 << 5
SAMPLE_OVERRUN = 1 << 6
STROBE_IGNORED = 1 << 7
SATURATED = 1 << 8
LIST_COUNT_SHIFT = 9
LIST_COUNT_MASK = 0x1F << LIST_COUNT_SHIFT
LIST_TRUNCATED = 1 << 14
PERIOD_SHIFT = 16
PERIOD_MASK = 0x3F << PERIOD_SHIFT
STICKY = START_REFUSED | CFG_REFUSED | SAMPLE_OVERRUN | STROBE_IGNORED
STATUS_DEFINED = 0x003F3FF7

PHASE_IDLE = 0
PHASE_ACCUMULATE = 1
PHASE_READOUT = 2
PHASE_LIST = 3

# ARITHMETIC LIMITS
HYPOTHESES = 16
ROOTS = 3
TAPS = 256
ACCUM_MAX = (1 << 21) - 1
FREQ_SETTLE = 255
LIST_LENGTH = 16

# RELEASES
# STATUS bit 14 is LIST_TRUNCATED from release 1.3 on and reads 0 in release 1.2.
RELEASES = ("1.2", "1.3")

QUARTER_SINE = (
    0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54, 57, 60, 63, 65, 68, 71, 73,
    76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98, 100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116,
    117, 118, 120, 121, 122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127,
)


def sine_entry(angle):
    if angle <= 64:
        return QUARTER_SINE[angle]
    if angle <= 128:
        return QUARTER_SINE[128 - angle]
    if angle <= 192:
        return -QUARTER_SINE[angle - 128]
    return -QUARTER_SINE[256 - angle]


SINE = np.array([sine_entry(a) for a in range(256)], dtype=np.int64)
COSINE = np.array([sine_entry((a + 64) % 256) for a in range(256)], dtype=np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_to_window(y):
    return np.clip((y + 1024) >> 11, -128, 127)


def derotate(xi, xq, angle):
    """Derotate s12 parts by the NCO angle (arrays broadcast); returns s8 parts."""
    c = COSINE[angle]
    s = SINE[angle]
    yi = xi * c + xq * s
    yq = xq * c - xi * s
    return round_to_window(yi), round_to_window(yq)


def entry_word(hypothesis, root, position, metric, power):
    return (hypothesis << 54) | (root << 52) | (position << 42) | (metric << 21) | power


def status_word(saturated, count):
    return (1 << 63) | (int(saturated) << 5) | count


def decode_entry(word):
    return {
        "last": word >> 63,
        "hypothesis": (word >> 54) & 0xF,
        "root": (word >> 52) & 0x3,
        "position": (word >> 42) & 0x3FF,
        "metric": (word >> 21) & 0x1FFFFF,
        "power": word & 0x1FFFFF,
    }


class SrchModel:
    """Advances one accepted sample at a time. Register accesses are applied between samples in the order
    of their acknowledges. The design times the end of a search, so the caller reports the transfer of
    the status word with list_taken()."""

    def __init__(self, release="1.2"):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.replica_i = np.zeros((ROOTS, TAPS), dtype=np.int64)
        self.replica_q = np.zeros((ROOTS, TAPS), dtype=np.int64)
        self.replica_written = np.zeros((ROOTS, TAPS), dtype=bool)
        self.reset_main()

    # RESET
    def reset_main(self):
        self.regs = dict(RESET_VALUES)
        self.sticky = 0
        self.saturated_last = False
        self.list_count_last = 0
        self.list_truncated = False
        self.offers_done = False
        self.period = 0
        self.state = "idle"
        self.pending_words = None
        self.sample_count = 0
        self.nco_phase = np.zeros(HYPOTHESES, dtype=np.int64)
        self.samples_at_setting = FREQ_SETTLE
        self.window_i = np.zeros((HYPOTHESES, 2, TAPS), dtype=np.int64)
        self.window_q = np.zeros((HYPOTHESES, 2, TAPS), dtype=np.int64)
        self.words = []

    # REGISTER PORT
    @property
    def busy(self):
        return self.state != "idle"

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == CTRL:
            if data & 1:
                self._start()
            return
        if address == STATUS:
            self.sticky &= ~(data & STICKY)
            return
        if address not in CONFIG_REGISTERS:
            return
        if self.busy:
            self.sticky |= CFG_REFUSED
            return
        if address == REPLICA_DATA:
            self._write_replica(data)
            return
        self.regs[address] = data & FIELD_MASKS[address]
        if address in (FREQ_BASE, FREQ_STEP):
            self.nco_phase[:] = 0
            self.samples_at_setting = 0

    def read(self, address):
        """Returns (value, mask): only the bits under mask are defined at this point of the scenario."""
        address &= 0xFFF
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == STATUS:
            return self.status()
        if address in self.regs:
            return self.regs[address], 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def status(self):
        value = self.sticky | (int(self.saturated_last) << 8) | (self.list_count_last << LIST_COUNT_SHIFT)
        value |= self.period << PERIOD_SHIFT
        if self.list_truncated and self.release != "1.2":
            value |= LIST_TRUNCATED
        mask = 0xFFFFFFFF
        if self.busy:
            value |= BUSY | (PHASE_ACCUMULATE << PHASE_SHIFT)
            value &= ~(SATURATED | LIST_COUNT_MASK)
            # LIST_COUNT is left open while busy, and so is PERIOD between two windows.
            mask &= ~LIST_COUNT_MASK
            if self.state == "armed" and self.period_index > 0:
                mask &= ~PERIOD_MASK
            if self.state == "ending":
                mask &= ~(PHASE_MASK | SATURATED)
            # The bit rises in the readout, at an offer whose cycle the model does not know.
            if self.state == "ending" and self.list_truncated and not self.offers_done and self.release != "1.2":
                mask &= ~LIST_TRUNCATED
        return value, mask

    def _start(self):
        if self.busy:
            self.sticky |= START_REFUSED
            return
        self.state = "armed"
        self.period_index = 0
        self.period = 0
        self.saturated_last = False
        self.search_saturated = False
        self.list_truncated = False
        self.offers_done = False
        self.length = self.regs[WIN_LEN_M1] + 1
        self.offset = self.regs[WIN_OFFSET]
        self.periods = self.regs[PERIODS_M1] + 1
        self.threshold = self.regs[THRESHOLD]
        self.accum = np.zeros((HYPOTHESES, ROOTS, self.length), dtype=np.int64)
        if not self.replica_written.all():
            raise ValueError("search started with replica taps never written")

    def _write_replica(self, data):
        pointer = self.regs[REPLICA_PTR]
        root = pointer >> 6
        group = pointer & 0x3F
        if root < ROOTS:
            for k in range(4):
                tap = 4 * group + k
                self.replica_i[root, tap] = signed(data >> (6 * k), 3)
                self.replica_q[root, tap] = signed(data >> (6 * k + 3), 3)
                self.replica_written[root, tap] = True
        self.regs[REPLICA_PTR] = (pointer + 1) & 0xFF

    # FRONT END
    def drop_sample(self):
        self.sticky |= SAMPLE_OVERRUN

    def sample(self, ant0, ant1, strobe):
        """Takes one sample pair; ant0 and ant1 are (I, Q) in s12."""
        n = self.sample_count
        angle = (self.nco_phase >> 24) & 0xFF
        slot = n % TAPS
        for antenna, (xi, xq) in enumerate((ant0, ant1)):
            yi, yq = derotate(np.int64(signed(xi, 12)), np.int64(signed(xq, 12)), angle)
            self.window_i[:, antenna, slot] = yi
            self.window_q[:, antenna, slot] = yq
        base = self.regs[FREQ_BASE]
        step = self.regs[FREQ_STEP]
        increment = (base + np.arange(HYPOTHESES, dtype=np.int64) * step) & 0xFFFFFFFF
        self.nco_phase = (self.nco_phase + increment) & 0xFFFFFFFF

        if strobe:
            self._strobe(n)
        if self.state == "window" and n >= self.window_start:
            self._accumulate(n, n - self.window_start)

        self.samples_at_setting = min(self.samples_at_setting + 1, FREQ_SETTLE)
        self.sample_count = n + 1

    def _strobe(self, n):
        if self.state == "armed":
            if self.period_index == 0 and self.samples_at_setting < FREQ_SETTLE:
                self.sticky |= STROBE_IGNORED
                return
            self.state = "window"
            self.window_start = n + self.offset
            self.period = self.period_index
        elif self.state == "window":
            self.sticky |= STROBE_IGNORED

    # CORRELATION AND ACCUMULATION
    def correlate(self, n):
        """Correlations of sample n for every hypothesis, antenna and root: (I, Q), shape (16, 2, 3)."""
        order = (np.arange(TAPS) + n + 1) % TAPS
        xi = self.window_i[:, :, order]
        xq = self.window_q[:, :, order]
        ci = self.replica_i.T
        cq = self.replica_q.T
        corr_i = xi @ ci + xq @ cq
        corr_q = xq @ ci - xi @ cq
        return corr_i, corr_q

    def power(self, n):
        corr_i, corr_q = self.correlate(n)
        per_antenna = (corr_i * corr_i + corr_q * corr_q) >> 16
        return per_antenna[:, 0, :] + per_antenna[:, 1, :]

    def _accumulate(self, n, position):
        power = self.power(n)
        if self.period_index == 0:
            total = power
        else:
            total = self.accum[:, :, position] + power
        if (total > ACCUM_MAX).any():
            self.search_saturated = True
        self.accum[:, :, position] = np.minimum(total, ACCUM_MAX)
        if position == self.length - 1:
            if self.period_index == self.periods - 1:
                self.state = "ending"
                self.last_accum = self.accum.copy()
                self.pending_words = self._rank()
            else:
                self.period_index += 1
                self.state = "armed"

    # NORMALIZATION AND RANKING
    def window_sums(self):
        return self.accum.sum(axis=2)

    def candidates(self):
        """Every candidate of the finished search as (metric, hypothesis, root, position, power)."""
        sums = self.window_sums()
        found = []
        for h, r, p in zip(*np.nonzero(self.accum > self.threshold)):
            power = int(self.accum[h, r, p])
            total = int(sums[h, r])
            metric = (power * self.length * 1024) // total if total else 0
            found.append((metric, int(h), int(r), int(p), power))
        return found

    def _rank(self):
        found = self.candidates()
        self.list_truncated = len(found) > LIST_LENGTH
        ranked = sorted(found, key=lambda c: (-c[0], c[1], c[2], c[3]))[:LIST_LENGTH]
        words = [entry_word(h, r, p, metric, power) for metric, h, r, p, power in ranked]
        words.append(status_word(self.search_saturated, len(ranked)))
        return words

    # END OF SEARCH
    def readout_done(self):
        """PHASE has shown the list phase, so every candidate of the search has been offered to the list."""
        if self.state == "ending":
            self.offers_done = True

    def list_taken(self):
        """The status word has moved: returns the words of the list, best first, status word last."""
        if self.state != "ending":
            raise ValueError("no finished search to end")
        words = self.pending_words
        self.pending_words = None
        self.state = "idle"
        self.saturated_last = self.search_saturated
        self.list_count_last = len(words) - 1
        self.words.extend(words)
        return words
