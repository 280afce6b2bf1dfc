# ADC stimulus for sanderling-hfe

from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE_HZ = 4.25e9
SAMPLES_PER_WORD = 4
NOMINAL_IF_HZ = SAMPLE_RATE_HZ / 4

# Set the peak IF amplitude in ADC codes of one polarization at 0 dB with the
# power split evenly. The power average A then settles near its reset value
# 2**29, as the A column of model/loop_study.py shows.
NOMINAL_AMPLITUDE = 100.5


def nco_word(frequency_hz):
    return int(round(frequency_hz / SAMPLE_RATE_HZ * 2.0**32)) & 0xFFFFFFFF


def offset_word(frequency_hz):
    return int(round(frequency_hz / SAMPLE_RATE_HZ * 2.0**32))


@dataclass
class Stimulus:
    words: int
    level_db: float = 0.0
    x_share: float = 0.5
    if_hz: float = NOMINAL_IF_HZ
    if_offset_hz: float = 0.0
    if_steps: list = field(default_factory=list)
    if_ramp_hz_per_word: float = 0.0
    samples_per_symbol: int = 16
    tone: bool = False
    image: tuple = ((0.08, 0.7, 0.03, -1.3), (0.06, -2.1, 0.025, 0.4))
    snr_db: float = 24.0
    phase_steps: list = field(default_factory=list)
    carrier_phase: tuple = (0.3, 1.9)
    seed: int = 1


def symbols(count, rng):
    bits = rng.integers(0, 4, size=(2, count))
    return ((2 * (bits & 1) - 1) + 1j * (2 * (bits >> 1) - 1)) / np.sqrt(2.0)


def offset_per_sample(stimulus):
    samples = stimulus.words * SAMPLES_PER_WORD
    index = np.arange(samples)
    offset = np.full(samples, stimulus.if_offset_hz, dtype=float)
    offset += stimulus.if_ramp_hz_per_word * index / SAMPLES_PER_WORD
    for word, step_hz in stimulus.if_steps:
        offset[word * SAMPLES_PER_WORD:] += step_hz
    return offset


def baseband(stimulus, rng):
    samples = stimulus.words * SAMPLES_PER_WORD
    if stimulus.tone:
        return np.ones((2, samples), dtype=complex)
    count = -(-samples // stimulus.samples_per_symbol)
    held = np.repeat(symbols(count, rng), stimulus.samples_per_symbol, axis=1)
    return held[:, :samples]


def add_image(envelope, image):
    # add a conjugate image mirrored about the nominal IF, with one delayed term
    result = np.empty_like(envelope)
    for pol in range(2):
        gain0, angle0, gain1, angle1 = image[pol]
        conjugate = np.conj(envelope[pol])
        delayed = np.concatenate(([conjugate[0]] * 2, conjugate[:-2]))
        result[pol] = (envelope[pol] + gain0 * np.exp(1j * angle0) * conjugate
                       + gain1 * np.exp(1j * angle1) * delayed)
    return result


def adc_samples(stimulus):
    """Return the signed 8-bit ADC samples, shape (2, 4 * words)."""
    rng = np.random.default_rng(stimulus.seed)
    samples = stimulus.words * SAMPLES_PER_WORD
    index = np.arange(samples)

    # turn the envelope by the offset, its ramp and its steps
    offset = offset_per_sample(stimulus) / SAMPLE_RATE_HZ
    phase = 2.0 * np.pi * np.concatenate(([0.0], np.cumsum(offset)[:-1]))
    for sample, radians in stimulus.phase_steps:
        phase[sample:] += radians
    envelope = baseband(stimulus, rng)
    for pol in range(2):
        envelope[pol] *= np.exp(1j * (phase + stimulus.carrier_phase[pol]))
    if not stimulus.tone:
        envelope = add_image(envelope, stimulus.image)
    carrier = np.exp(2j * np.pi * stimulus.if_hz / SAMPLE_RATE_HZ * index)

    # scale to the level and split the power
    amplitude = NOMINAL_AMPLITUDE * 10.0 ** (stimulus.level_db / 20.0)
    shares = (stimulus.x_share, 1.0 - stimulus.x_share)
    result = np.zeros((2, samples), dtype=np.int64)
    for pol in range(2):
        scale = amplitude * np.sqrt(2.0 * shares[pol])
        real = scale * np.real(envelope[pol] * carrier)

        # add receiver noise and quantize
        if stimulus.snr_db is not None and scale > 0:
            power = np.mean(real**2)
            sigma = np.sqrt(power / 10.0 ** (stimulus.snr_db / 10.0))
            real = real + rng.normal(0.0, sigma, samples)
        result[pol] = np.clip(np.floor(real + 0.5), -128, 127).astype(np.int64)
    return result


def pack_words(samples):
    """Pack (2, 4 * words) signed samples into {adc_y_data, adc_x_data} words."""
    words = samples.shape[1] // SAMPLES_PER_WORD
    packed = np.zeros(words, dtype=np.uint64)
    for pol in range(2):
        lanes = (samples[pol].reshape(words, SAMPLES_PER_WORD) & 0xFF).astype(np.uint64)
        for k in range(SAMPLES_PER_WORD):
            packed |= lanes[:, k] << np.uint64(32 * pol + 8 * k)
    return packed


def generate(stimulus):
    return pack_words(adc_samples(stimulus))
