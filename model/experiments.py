#!/usr/bin/env python3
# Adaptation experiments on the lane model

import argparse
import sys
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from converter import (STREAM_RATE, TYPICAL, CommonTone, IndependentElements,  # noqa: E402
                       convert, ideal, words_from_samples)
from rxfe_model import (CYCLES_PER_HALF, PHASES, SAMPLES_PER_HALF, TAPS,  # noqa: E402
                        WORDS_PER_HALF, Formats, Lane, LaneConfig, element_samples,
                        saturate)

HISTORY_WORDS = 8
MEASURE_HALVES = 8
WINDOW_HALVES = 8
TONE = 1 / 512
AMPLITUDE = 1800.0
ADAPT_ALL = 0xFE

# The tone runs on while the lane is stopped between windows, so every window
# starts at another phase of it. The offset estimator then holds a stale part
# of the tone, which decays over the window.
GAP_WORDS = 2500


def decibels(ratio):
    return 20 * np.log10(max(ratio, 1e-12))


class Source:
    """Consecutive stretches of one converter stream, one per window."""

    def __init__(self, signal, mismatch=TYPICAL, seed=1, bits=12, gap_words=0):
        self.signal = signal
        self.mismatch = mismatch
        self.gap = gap_words * PHASES
        self.rng = np.random.default_rng(seed)
        self.bits = bits
        self.next_sample = 0

    def window(self, halves):
        first = self.next_sample - HISTORY_WORDS * PHASES
        count = (HISTORY_WORDS + halves * WORDS_PER_HALF + 1) * PHASES
        step = 2.0 ** (12 - self.bits)
        samples = convert(self.signal, first, count, self.mismatch, self.rng, step=step)
        reference = ideal(self.signal, self.next_sample, halves * SAMPLES_PER_HALF)
        self.next_sample += halves * SAMPLES_PER_HALF + self.gap
        return words_from_samples(samples), reference


class FloatLane:
    """The lane's correction in floating point, in input LSB."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.delay = taps // 2
        self.accumulator = np.zeros(PHASES)
        self.coef = np.zeros((PHASES, taps))
        self.coef[:, self.delay] = 1.0

    def window(self, words, time0, halves, config):
        words = np.asarray(words, dtype=float)
        tagged_words = halves * WORDS_PER_HALF
        read = time0 + tagged_words + 1
        words = words[:read]
        gains = np.array(config.gains) / 65536.0
        step = 2.0 ** -max(config.offset_shift, 4)
        x = np.empty_like(words)
        for w in range(read):
            x[w] = (words[w] - self.accumulator) * gains
            if config.offset_en and time0 <= w < time0 + tagged_words:
                self.accumulator += step * (words[w] - self.accumulator)

        stream = np.concatenate([np.zeros(self.delay), x.reshape(-1), np.zeros(self.taps)])
        windows = np.lib.stride_tricks.sliding_window_view(stream, self.taps)
        start = time0 * PHASES
        count = tagged_words * PHASES
        adapting = [p for p in range(1, PHASES) if config.adapt_en >> p & 1]
        mu = 2.0 ** -(26 + config.mu)
        y = np.empty(count)
        rows = np.tile(np.arange(PHASES), 2)
        pending = None
        for m in range(tagged_words // 2):
            word = time0 + 2 * m
            base = word * PHASES
            pair_windows = windows[base:base + 2 * PHASES]
            pair_y = np.einsum("ij,ij->i", pair_windows, self.coef[rows])
            y[16 * m:16 * m + 16] = pair_y
            if pending is not None:
                self.coef[adapting] += pending
                pending = None
            if adapting:
                phases = np.array(adapting)
                desired = ((PHASES - phases) * x[word, 0] + phases * x[word + 1, 0]) / 8
                error = desired - pair_y[phases]
                pending = mu * error[:, None] * pair_windows[phases]
        if pending is not None:
            self.coef[adapting] += pending
        return y


# spur levels of a coherent tone
def spurs(y, tone_bin):
    size = len(y)
    spectrum = np.abs(np.fft.rfft(y))
    carrier = spectrum[tone_bin]

    def folded(index):
        index %= size
        return size - index if index > size // 2 else index

    interleave = [spectrum[folded(k * size // 8 + s * tone_bin)]
                  for k in range(1, 8) for s in (-1, 1)]
    offset = [spectrum[k * size // 8] for k in range(1, 5)]
    return decibels(max(interleave) / carrier), decibels(max(offset) / carrier)


def sinad(y, tone_bin):
    power = np.abs(np.fft.rfft(y - y.mean())) ** 2
    carrier = power[tone_bin]
    return 10 * np.log10(carrier / (power.sum() - carrier))


def settle_time(track, final, margin=3.0):
    return first_below(track, final + margin)


def first_below(track, level):
    return next((index + 1 for index, value in enumerate(track) if value <= level), None)


def calibrate(mu=1, offset_shift=10, tone=TONE, amplitude=AMPLITUDE, windows=6,
              formats=None, seed=1, bits=12, floating=False, adapt_en=ADAPT_ALL, gap_words=0):
    """Calibrate on a common tone, then measure with adaptation off."""
    lane = FloatLane() if floating else Lane(formats=formats)
    scale = 1.0 if floating else 2.0 ** lane.formats.signal_fraction
    source = Source(CommonTone(tone, amplitude), seed=seed, bits=bits, gap_words=gap_words)
    half_bin = round(tone * SAMPLES_PER_HALF)
    measure_bin = round(tone * SAMPLES_PER_HALF * MEASURE_HALVES)

    def run(config, halves):
        words, _ = source.window(halves)
        result = lane.window(words, HISTORY_WORDS, halves, config)
        y = result if floating else result.y
        return np.asarray(y, dtype=float) / scale

    raw = run(LaneConfig(offset_en=0), MEASURE_HALVES)
    before = spurs(raw, measure_bin)

    adapt = LaneConfig(mu=mu, offset_shift=offset_shift, adapt_en=adapt_en)
    track = []
    for _ in range(windows):
        y = run(adapt, WINDOW_HALVES)
        for h in range(WINDOW_HALVES):
            track.append(spurs(y[h * SAMPLES_PER_HALF:(h + 1) * SAMPLES_PER_HALF], half_bin))

    y = run(replace(adapt, adapt_en=0), MEASURE_HALVES)
    after = spurs(y, measure_bin)
    interleave_track = [value[0] for value in track]
    offset_track = [value[1] for value in track]
    return {
        "before": before,
        "after": after,
        "settle": settle_time(interleave_track, after[0]),
        "offset_track": offset_track,
        "sinad": sinad(y, measure_bin),
        "output": y,
        "lane": lane,
    }


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print(line)


def halves_text(halves):
    if halves is None:
        return "not reached"
    return f"{halves} ({halves * CYCLES_PER_HALF:,} cycles)"


# common calibration tone, recommended settings
def experiment_calibration(mu):
    print(f"calibration: tone at fs/512, {AMPLITUDE:.0f} LSB, MU={mu}, OFFSET_SHIFT=10")
    result = calibrate(mu=mu, windows=6)
    print("calibration: the same with adaptation off")
    fixed = calibrate(mu=mu, windows=6, adapt_en=0)
    rows = [
        ["converter stream, no correction", f"{result['before'][0]:.1f}",
         f"{result['before'][1]:.1f}"],
        ["offset and gain only", f"{fixed['after'][0]:.1f}", f"{fixed['after'][1]:.1f}"],
        ["offset, gain and adaptation", f"{result['after'][0]:.1f}",
         f"{result['after'][1]:.1f}"],
    ]
    print_table("Spur levels on the calibration tone (dBc)",
                ["case", "worst k*fs/8 +- fin", "worst k*fs/8"], rows)
    lane = result["lane"]
    print(f"gain and skew spurs come within 3 dB of their final level in "
          f"{halves_text(result['settle'])} halves")
    print(f"offset spurs first below -70 dBc in "
          f"{halves_text(first_below(result['offset_track'], -70.0))} halves")
    gain_error = (lane.coef.sum(1) / 65536.0 - 1 + TYPICAL.gain) * 100
    print("residual gain per phase (%): " + " ".join(f"{value:+.2f}" for value in gain_error))
    return result


# step size and update rounding against calibration level
def experiment_step_size():
    rows = []
    flooring = Formats(round_update=False)
    for amplitude in (1800.0, 900.0, 450.0):
        level = 20 * np.log10(amplitude / 2048)
        for mu in (0, 1, 2, 4):
            print(f"step size: tone at {level:.0f} dBFS, MU={mu}")
            rounded = calibrate(mu=mu, amplitude=amplitude, windows=4)
            floor = calibrate(mu=mu, amplitude=amplitude, windows=4, formats=flooring)
            rows.append([f"{level:.0f}", mu, f"{rounded['before'][0]:.1f}",
                         f"{rounded['after'][0]:.1f}", halves_text(rounded["settle"]),
                         f"{floor['after'][0]:.1f}"])
    print_table("Interleaving spur after adaptation against MU and tone level (dBc)",
                ["tone (dBFS)", "MU", "before", "after", "settles (halves)",
                 "after, floor instead of rounding"], rows)


# loop stability with a large gain
def experiment_stability():
    rows = []
    gain = 0x1E000
    for mu in (0, 1):
        print(f"stability: gain {gain / 65536:.3f} on every phase, tone at -0.2 dBFS, MU={mu}")
        lane = Lane()
        source = Source(CommonTone(TONE, 2000.0), seed=3)
        config = LaneConfig(mu=mu, adapt_en=ADAPT_ALL, gains=[gain] * PHASES)
        for _ in range(2):
            words, _ = source.window(WINDOW_HALVES)
            lane.window(words, HISTORY_WORDS, WINDOW_HALVES, config)
        outer = np.delete(lane.coef, lane.delay, axis=1)
        rows.append([mu, int(np.abs(outer).max())])
    print_table("Largest off-centre coefficient after 16 halves (LSB of Q2.16)",
                ["MU", "coefficient"], rows)


# bandwidth of the smooth-stream model
def experiment_bandwidth(mu):
    rows = []
    for divider in (1024, 512, 256, 128, 64):
        frequency = STREAM_RATE / divider / 1e6
        print(f"bandwidth: tone at fs/{divider} ({frequency:.1f} MHz), MU={mu}")
        result = calibrate(mu=mu, tone=1 / divider, windows=4)
        rows.append([f"fs/{divider}", f"{frequency:.1f}", f"{result['before'][0]:.1f}",
                     f"{result['after'][0]:.1f}"])
    print_table("Interleaving spur against calibration tone frequency",
                ["tone", "MHz", "before (dBc)", "after (dBc)"], rows)
    print("The reference is phase 0 interpolated linearly over 8 samples, so the stream")
    print("must be smooth across elements: the calibration signal must lie below about")
    print(f"fs/256 ({STREAM_RATE / 256 / 1e6:.1f} MHz) for at least 15 dB of spur reduction.")


# offset estimator time constant
def experiment_offset_shift(mu):
    rows = []
    for shift in (8, 10, 12):
        print(f"offset estimator: OFFSET_SHIFT={shift}")
        result = calibrate(mu=mu, offset_shift=shift, windows=8, gap_words=GAP_WORDS)
        window_starts = result["offset_track"][-4 * WINDOW_HALVES::WINDOW_HALVES]
        rows.append([shift, f"{result['before'][1]:.1f}",
                     halves_text(first_below(result["offset_track"], -70.0)),
                     f"{max(window_starts):.1f}", f"{result['after'][1]:.1f}"])
    print_table("Offset spur against OFFSET_SHIFT (dBc)",
                ["OFFSET_SHIFT", "before", "first below -70 (halves)",
                 "worst window start, last 4", "after"], rows)


def element_correlation(output, reference):
    output = output - output.mean(0)
    reference = reference - reference.mean(0)
    return (output * reference).sum(0) / np.sqrt((output ** 2).sum(0) * (reference ** 2).sum(0))


def fixed_filter(x2, coef, start, count, formats):
    """Correction with fixed coefficients, written out tap by tap."""
    taps = coef.shape[1]
    delay = taps // 2
    stream = np.concatenate([np.zeros(delay, dtype=np.int64), x2.reshape(-1),
                             np.zeros(taps, dtype=np.int64)])
    index = np.arange(start, start + count)
    total = np.zeros(count, dtype=np.int64)
    for j in range(taps):
        total += coef[index % PHASES, j] * stream[index + j]
    return saturate((total + (1 << (formats.coef_fraction - 1))) >> formats.coef_fraction,
                    formats.signal_bits)


# 64 independent element signals
def experiment_independent(mu, calibrated_lane):
    halves = MEASURE_HALVES
    rows = []

    def measure(lane, source, config):
        words, reference = source.window(halves)
        result = lane.window(words, HISTORY_WORDS, halves, config)
        output = element_samples(result.y, halves) / 8.0
        return element_correlation(output, reference.reshape(-1, 64)), result

    def per_phase(correlation):
        phase = np.arange(64) % PHASES
        return [correlation[phase == p].mean() for p in range(PHASES)]

    for step in (mu, 4):
        print(f"independent elements: adaptation with MU={step}")
        source = Source(IndependentElements(np.random.default_rng(7)), seed=8)
        lane = Lane()
        first, _ = measure(lane, source, LaneConfig())
        for _ in range(6):
            measure(lane, source, LaneConfig(mu=step, adapt_en=ADAPT_ALL))
        last, _ = measure(lane, source, LaneConfig())
        rows.append([f"identity, before adaptation (MU={step})"]
                    + [f"{value:.3f}" for value in per_phase(first)])
        rows.append([f"after 48 halves of adaptation (MU={step})"]
                    + [f"{value:.3f}" for value in per_phase(last)])

    print("independent elements: tone-calibrated coefficients, ADAPT_EN cleared")
    source = Source(IndependentElements(np.random.default_rng(7)), seed=8)
    lane = Lane()
    lane.accumulator = calibrated_lane.accumulator.copy()
    lane.coef = calibrated_lane.coef.copy()
    held_before = lane.coef.copy()
    correlation, result = measure(lane, source, LaneConfig(mu=mu, adapt_en=0))
    rows.append(["tone-calibrated, ADAPT_EN cleared"]
                + [f"{value:.3f}" for value in per_phase(correlation)])
    print_table("Correlation of each element's output with its own signal, mean per phase",
                ["coefficients"] + [f"p{p}" for p in range(PHASES)], rows)

    held = bool((lane.coef == held_before).all())
    expected = fixed_filter(result.x2, held_before, result.time0_sample, len(result.y),
                            lane.formats)
    same = bool((expected == result.y).all())
    leak = 1 - correlation ** 2
    crosstalk = 10 * np.log10(leak[np.arange(64) % PHASES != 0].max() + 1e-12)
    print(f"ADAPT_EN cleared: coefficients held {held}, output equals the fixed filter {same}")
    print(f"worst crosstalk from the tone-calibrated filter: {crosstalk:.1f} dB")
    if not (held and same):
        raise SystemExit("FAIL: adaptation disabled but the lane changed")
    return held and same


# word length per signal group
def experiment_word_lengths(mu):
    print("word length: floating-point reference")
    reference = calibrate(mu=mu, windows=3, floating=True)
    print(f"floating-point reference: spur {reference['after'][0]:.1f} dBc, "
          f"SINAD {reference['sinad']:.1f} dB")

    # Each group is varied while the others stay far wider than the design,
    # so that a row shows that group's own error.
    design = Formats()
    wide = Formats(signal_bits=21, signal_fraction=8, coef_bits=26, coef_fraction=24,
                   error_bits=24)
    variants = [("input", f"{bits} bits", None, bits) for bits in (10, 11, 13, 14)]
    for fraction in (1, 2, 3, 4, 5):
        variants.append(("corrected signal", f"{13 + fraction} bits, {fraction} fraction",
                         replace(wide, signal_bits=13 + fraction, signal_fraction=fraction), 12))
    for fraction in (14, 16, 18, 20):
        variants.append(("coefficient", f"{fraction + 2} bits, Q2.{fraction}",
                         replace(wide, coef_bits=fraction + 2, coef_fraction=fraction), 12))
    for bits in (8, 10, 12, 16):
        variants.append(("error", f"{bits} bits", replace(wide, error_bits=bits), 12))
    variants.append(("all groups", "wide", wide, 12))
    variants.append(("all groups", "design", design, 12))

    rows = [["input", "12 bits", "reference", f"{reference['sinad']:.1f}",
             f"{reference['after'][0]:.1f}"]]
    for group, length, formats, bits in variants:
        print(f"word length: {group} at {length}")
        if group == "input":
            result = calibrate(mu=mu, windows=3, bits=bits, floating=True)
        else:
            result = calibrate(mu=mu, windows=3, formats=formats)
        difference = result["output"] - reference["output"]
        against_float = 10 * np.log10(np.mean(reference["output"] ** 2) / np.mean(difference ** 2))
        rows.append([group, length, f"{against_float:.1f}", f"{result['sinad']:.1f}",
                     f"{result['after'][0]:.1f}"])
    print_table("Word length per signal group",
                ["group", "length", "SNR vs float (dB)", "SINAD (dB)", "spur (dBc)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Run the adaptation experiments.")
    parser.add_argument("--only", nargs="*",
                        choices=["calibration", "step", "bandwidth", "offset", "independent",
                                 "wordlength"],
                        help="run only these experiments")
    parser.add_argument("--mu", type=int, default=1, help="step size of the main runs")
    args = parser.parse_args()
    chosen = set(args.only or ["calibration", "step", "bandwidth", "offset", "independent",
                               "wordlength"])
    start = time.time()

    calibrated = None
    if "calibration" in chosen or "independent" in chosen:
        calibrated = experiment_calibration(args.mu)
    if "step" in chosen:
        experiment_step_size()
        experiment_stability()
    if "bandwidth" in chosen:
        experiment_bandwidth(args.mu)
    if "offset" in chosen:
        experiment_offset_shift(args.mu)
    if "independent" in chosen:
        experiment_independent(args.mu, calibrated["lane"])
    if "wordlength" in chosen:
        experiment_word_lengths(args.mu)
    print(f"\nexperiments done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
