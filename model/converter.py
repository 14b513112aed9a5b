# Converter and element signal model

from dataclasses import dataclass

import numpy as np

from rxfe_model import ELEMENTS, PHASES

# One converter delivers 8 sub-converter samples per 337.5 MHz cycle.
STREAM_RATE = 8 * 337.5e6


@dataclass
class Mismatch:
    """Per-phase gain error, sampling skew (in stream samples) and offset (LSB)."""
    gain: np.ndarray
    skew: np.ndarray
    offset: np.ndarray

    @classmethod
    def none(cls):
        zero = np.zeros(PHASES)
        return cls(zero, zero.copy(), zero.copy())


# mismatch of the experiments, phase 0 as the reference
TYPICAL = Mismatch(
    gain=np.array([0.0, 0.012, -0.008, 0.005, -0.015, 0.009, -0.003, 0.014]),
    skew=np.array([0.0, 0.02, -0.03, 0.01, 0.025, -0.015, 0.03, -0.02]),
    offset=np.array([1.0, 6.0, -4.0, 9.0, -7.0, 3.0, -10.0, 5.0]),
)


class CommonTone:
    """One tone on every element, so the stream is a plain sampled tone."""

    def __init__(self, cycles_per_sample, amplitude, phase=0.3):
        self.frequency = cycles_per_sample
        self.amplitude = amplitude
        self.phase = phase

    def __call__(self, instant, element):
        return self.amplitude * np.cos(2 * np.pi * self.frequency * instant + self.phase)


class IndependentElements:
    """Each element carries its own sum of tones inside the echo band."""

    def __init__(self, rng, band_hz=(2e6, 8e6), tones=6, rms=450.0):
        low, high = (f / STREAM_RATE for f in band_hz)
        self.frequency = rng.uniform(low, high, (ELEMENTS, tones))
        self.phase = rng.uniform(0, 2 * np.pi, (ELEMENTS, tones))
        amplitude = rng.uniform(0.5, 1.0, (ELEMENTS, tones))
        self.amplitude = amplitude * rms * np.sqrt(2.0 / (amplitude ** 2).sum(1, keepdims=True))

    def __call__(self, instant, element):
        angle = 2 * np.pi * self.frequency[element] * instant[:, None] + self.phase[element]
        return (self.amplitude[element] * np.cos(angle)).sum(1)


def convert(signal, first, count, mismatch, rng=None, noise=0.3, step=1.0):
    """Converter samples s[n] for n = first .. first + count - 1, in 12-bit LSB.

    A step other than 1 models a converter of another resolution over the
    same full scale, and gives samples that are no longer integers.
    """
    n = np.arange(first, first + count)
    phase = n % PHASES
    element = n % ELEMENTS
    instant = n + mismatch.skew[phase]
    value = (1 + mismatch.gain[phase]) * signal(instant, element) + mismatch.offset[phase]
    if rng is not None and noise > 0:
        value = value + rng.normal(0, noise, count)
    levels = np.clip(np.round(value / step), -2048 / step, 2048 / step - 1)
    if step == 1.0:
        return levels.astype(np.int64)
    return levels * step


def ideal(signal, first, count):
    """Element signal at the nominal instants, in input LSB."""
    n = np.arange(first, first + count)
    return signal(n.astype(float), n % ELEMENTS)


def words_from_samples(samples):
    return np.asarray(samples).reshape(-1, PHASES)
