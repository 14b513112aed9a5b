# Amid-RXFE reference model

from dataclasses import dataclass, field

import numpy as np

TAPS = 11
PHASES = 8
ELEMENTS = 64
LANES = 4
WORDS_PER_HALF = 256
SAMPLES_PER_HALF = WORDS_PER_HALF * PHASES
CYCLES_PER_HALF = SAMPLES_PER_HALF // 2
TIMES_PER_HALF = SAMPLES_PER_HALF // ELEMENTS
BEATS_PER_HALF = 1024
UNITY_GAIN = 0x10000


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Formats:
    """Word lengths of the signal groups, by default the design's."""
    signal_bits: int = 16
    signal_fraction: int = 3
    coef_bits: int = 18
    coef_fraction: int = 16
    error_bits: int = 16
    round_update: bool = True


@dataclass
class LaneConfig:
    """Register settings of one lane, by default the reset values."""
    offset_en: int = 1
    offset_shift: int = 10
    mu: int = 1
    adapt_en: int = 0
    gains: list = field(default_factory=lambda: [UNITY_GAIN] * PHASES)


@dataclass
class WindowResult:
    y: np.ndarray
    x2: np.ndarray
    time0_sample: int
    coef_history: np.ndarray = None
    updates: int = 0


class Lane:
    """One lane's correction, carried from window to window."""

    def __init__(self, taps=TAPS, formats=None):
        self.taps = taps
        self.delay = taps // 2
        self.formats = formats or Formats()
        self.core_reset()

    def core_reset(self):
        self.accumulator = np.zeros(PHASES, dtype=np.int64)
        self.coef = np.zeros((PHASES, self.taps), dtype=np.int64)
        self.coef[:, self.delay] = 1 << self.formats.coef_fraction

    @property
    def offsets(self):
        return saturate((self.accumulator + 2048) >> 12, 12)

    # offset, gain and zero substitution
    def front_end(self, words, real, tagged, config):
        fmt = self.formats
        shift = max(config.offset_shift, 4)
        gains = np.array(config.gains, dtype=np.int64)
        gain_shift = 16 - fmt.signal_fraction
        gain_round = 1 << (gain_shift - 1)
        x2 = np.zeros(words.shape, dtype=np.int64)

        update = np.asarray(real) & np.asarray(tagged) & bool(config.offset_en)
        if not update.any():
            x1 = words - self.offsets
            x2 = saturate((x1 * gains + gain_round) >> gain_shift, fmt.signal_bits)
            x2[~np.asarray(real)] = 0
            return x2

        accumulator = self.accumulator.copy()
        for w in range(words.shape[0]):
            offset = saturate((accumulator + 2048) >> 12, 12)
            if real[w]:
                x1 = words[w] - offset
                x2[w] = saturate((x1 * gains + gain_round) >> gain_shift, fmt.signal_bits)
            if update[w]:
                accumulator = accumulator + (((words[w] << 12) - accumulator) >> shift)
        self.accumulator = accumulator
        return x2

    # filter output of a set of samples
    def filter(self, windows, rows):
        fmt = self.formats
        total = np.einsum("ij,ij->i", windows, rows)
        return saturate((total + (1 << (fmt.coef_fraction - 1))) >> fmt.coef_fraction,
                        fmt.signal_bits)

    def window(self, words, time0, halves, config=None, real=None, keep_history=False):
        """Run one receive window.

        words holds the converter words that the lane reads in the window,
        first read first, as an array of shape (count, 8) of signed samples.
        Word time0 is time 0, the next halves * 256 words are tagged, and the
        word after them is the look-ahead word. real marks the words that
        hold converter data, and the others count as substituted by zeros.
        """
        config = config or LaneConfig()
        fmt = self.formats
        words = np.asarray(words, dtype=np.int64)
        tagged_words = halves * WORDS_PER_HALF
        read = time0 + tagged_words + 1
        if words.shape[0] < read:
            raise ValueError(f"window needs {read} words, got {words.shape[0]}")
        words = words[:read]
        real = np.ones(read, dtype=bool) if real is None else np.asarray(real[:read], dtype=bool)
        tagged = np.zeros(read, dtype=bool)
        tagged[time0:time0 + tagged_words] = True

        # correct the words in read order
        x2 = self.front_end(words, real, tagged, config)

        # tap windows, with the cleared history ahead of the first word
        stream = np.concatenate([np.zeros(self.delay, dtype=np.int64), x2.reshape(-1),
                                 np.zeros(self.taps, dtype=np.int64)])
        windows = np.lib.stride_tricks.sliding_window_view(stream, self.taps)
        start = time0 * PHASES
        count = tagged_words * PHASES
        sample_real = np.repeat(real, PHASES)[start:start + count]

        adapt_mask = config.adapt_en & 0xFE
        pairs = tagged_words // 2
        history = np.empty((pairs, PHASES, self.taps), dtype=np.int64) if keep_history else None
        if adapt_mask == 0:
            index = np.arange(start, start + count)
            y = self.filter(windows[index], self.coef[index % PHASES])
            y[~sample_real] = 0
            if keep_history:
                history[:] = self.coef
            return WindowResult(y, x2, start, history, 0)

        adapting = [p for p in range(1, PHASES) if adapt_mask >> p & 1]
        update_shift = 2 * fmt.signal_fraction + 26 + config.mu - fmt.coef_fraction
        update_round = 1 << (update_shift - 1) if fmt.round_update else 0
        phase_rows = np.tile(np.arange(PHASES), 2)
        y = np.empty(count, dtype=np.int64)
        pending = None
        updates = 0
        for m in range(pairs):
            word = time0 + 2 * m
            base = word * PHASES
            if keep_history:
                history[m] = self.coef

            # both words of the pair, one phase a cycle
            pair_windows = windows[base:base + 2 * PHASES]
            pair_y = self.filter(pair_windows, self.coef[phase_rows])
            pair_y[~np.repeat(real[word:word + 2], PHASES)] = 0
            y[2 * PHASES * m:2 * PHASES * (m + 1)] = pair_y

            # delayed update, visible from two pairs on
            if pending is not None:
                self.coef[adapting] = saturate(self.coef[adapting] + pending, fmt.coef_bits)
                pending = None
            usable = word >= 1 and real[word - 1] and real[word] and real[word + 1]
            if usable:
                reference_a = x2[word, 0]
                reference_b = x2[word + 1, 0]
                phases = np.array(adapting)
                desired = ((PHASES - phases) * reference_a + phases * reference_b) >> 3
                error = saturate(desired - pair_y[phases], fmt.error_bits)
                pending = (error[:, None] * pair_windows[phases] + update_round) >> update_shift
                updates += 1
        if pending is not None:
            self.coef[adapting] = saturate(self.coef[adapting] + pending, fmt.coef_bits)
        return WindowResult(y, x2, start, history, updates)


def element_samples(y, halves):
    """Arrange one lane's tagged samples as [time][element]."""
    return np.asarray(y).reshape(halves * TIMES_PER_HALF, ELEMENTS)


def uplink_beats(lane_outputs, halves, half_numbers=None):
    """Uplink beats of the given halves as (up_half, up_data) pairs."""
    half_numbers = list(range(halves)) if half_numbers is None else half_numbers
    samples = [element_samples(y, halves) & 0xFFFF for y in lane_outputs]
    beats = []
    for h in half_numbers:
        for k in range(LANES):
            for q in range(32):
                element = 16 * (q // 8) + q % 8
                for v in range(8):
                    data = 0
                    for i in range(4):
                        t = h * TIMES_PER_HALF + 4 * v + i
                        data |= int(samples[k][t, element]) << (32 * i)
                        data |= int(samples[k][t, element + 8]) << (32 * i + 16)
                    beats.append((h % 256, data))
    return beats


def pack_word(samples, sync):
    word = int(bool(sync)) << 96
    for p in range(PHASES):
        word |= (int(samples[p]) & 0xFFF) << (12 * p)
    return word


def unpack_word(word):
    samples = [to_signed(word >> (12 * p), 12) for p in range(PHASES)]
    return samples, word >> 96 & 1


# Frame-buffer slots and overrun verdicts
QUEUE_CREDIT = 9
READ_TO_BEAT = 6
COMPLETION_TO_FIRST_BEAT = 7
VERDICT_DELAY = 39


def uplink_schedule(halves, ready):
    """Which halves are kept, and when each beat is accepted.

    Cycle 0 is the cycle in which up_valid first rises in the window, and
    ready(cycle) gives up_ready. Returns the kept half numbers and a list of
    (cycle, half, beat) for every accepted beat.
    """
    completion = [BEATS_PER_HALF * n - COMPLETION_TO_FIRST_BEAT for n in range(halves)]
    kept = {0: True}
    released = {}
    issued = {n: 0 for n in range(halves)}
    presented = []
    accepted = []
    outstanding = 0
    cycle = completion[0]
    pending_verdict = None

    while len(accepted) < BEATS_PER_HALF * sum(kept.values()) or pending_verdict is not None:
        # place the next half when the previous one completes
        for n in range(1, halves):
            if completion[n - 1] == cycle:
                held = [h for h in kept if kept[h] and h not in released]
                if len(held) < 2:
                    kept[n] = True
                else:
                    pending_verdict = (n, min(held), cycle + VERDICT_DELAY)

        # issue one read of the oldest complete kept half
        if outstanding < QUEUE_CREDIT:
            for n in sorted(kept):
                if kept[n] and completion[n] < cycle and issued[n] < BEATS_PER_HALF:
                    presented.append((cycle + READ_TO_BEAT, n, issued[n]))
                    issued[n] += 1
                    outstanding += 1
                    if issued[n] == BEATS_PER_HALF:
                        released[n] = cycle
                    break

        # accept the beat on the uplink
        if presented and presented[0][0] <= cycle and ready(cycle):
            _, n, beat = presented.pop(0)
            accepted.append((cycle, n, beat))
            outstanding -= 1

        # take a verdict at the end of its cycle
        if pending_verdict is not None and pending_verdict[2] == cycle:
            n, oldest, _ = pending_verdict
            kept[n] = oldest in released
            pending_verdict = None
        cycle += 1

    return [n for n in sorted(kept) if kept[n]], accepted
