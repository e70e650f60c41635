# Seille-EQ test channel

import numpy as np

from seille_model import CONSTELLATIONS, quantize

OUTPUT_SCALE = 2.0 ** -13


def constellation_points(code, shift=None):
    """Points of a constellation at the slicer's levels, as complex values."""
    constellation = CONSTELLATIONS[code]
    if shift is None:
        shift = constellation.reset_shift
    half = constellation.levels // 2
    inner = half - constellation.corner
    points = []
    for i in range(-half, half):
        for q in range(-half, half):
            offset_i = i if i >= 0 else -i - 1
            offset_q = q if q >= 0 else -q - 1
            if constellation.corner and offset_i >= inner and offset_q >= inner:
                continue
            points.append(complex((2 * i + 1) << shift, (2 * q + 1) << shift))
    return np.array(points) * OUTPUT_SCALE


class Channel:
    """Two streams through transmit compression, 2x2 line-of-sight mixing with
    a few symbols of ISI, and noise. Deterministic from the seed.

    The main cursor is at delay 0 and one precursor is included, so the
    equalizer's natural decision delay is one symbol.
    """

    # ISI taps for symbol delays -1 .. 2, one row per path (output, input)
    ISI = np.array([
        [0.06 - 0.03j, 1.0, 0.22 - 0.08j, -0.07 + 0.04j],
        [0.05 + 0.02j, 1.0, 0.18 + 0.05j, -0.05 - 0.03j],
        [0.04 - 0.02j, 1.0, 0.20 - 0.06j, -0.06 + 0.02j],
        [0.07 + 0.01j, 1.0, 0.24 + 0.03j, -0.08 + 0.05j],
    ])

    def __init__(self, code=3, seed=1, snr_db=36.0, coupling=0.25,
                 compression=0.12, phase_shift=0.08, gain=0.70, shift=None):
        self.code = code
        self.points = constellation_points(code, shift)
        self.rng = np.random.default_rng(seed)
        self.snr_db = snr_db
        self.compression = compression
        self.phase_shift = phase_shift
        self.gain = gain

        # Mix with unit direct paths and a rotated cross path
        cross = coupling * np.exp(1j * 0.35 * np.pi)
        self.mixing = np.array([[1.0, cross], [cross * np.exp(0.2j), 1.0]])

    def transmit(self, count):
        """Random symbols of both streams, shape (2, count)."""
        return self.rng.choice(self.points, size=(2, count))

    def amplifier(self, symbols):
        """Third-order AM/AM and AM/PM compression of each stream."""
        power = np.abs(symbols) ** 2
        return symbols * (1.0 - self.compression * power
                          + 1j * self.phase_shift * power)

    def propagate(self, driven):
        """Mix the streams, add ISI and noise, and apply the receive gain."""
        count = driven.shape[1]
        received = np.zeros((2, count), dtype=complex)
        for output in range(2):
            for source in range(2):
                taps = self.ISI[2 * output + source] * self.mixing[output, source]
                for k, tap in enumerate(taps):
                    delay = k - 1
                    shifted = np.roll(driven[source], delay)
                    if delay > 0:
                        shifted[:delay] = 0
                    elif delay < 0:
                        shifted[delay:] = 0
                    received[output] += tap * shifted

        signal_power = np.mean(np.abs(received) ** 2)
        noise_power = signal_power * 10.0 ** (-self.snr_db / 10.0)
        noise = self.rng.normal(size=(2, count)) + 1j * self.rng.normal(size=(2, count))
        received += noise * np.sqrt(noise_power / 2.0)
        return received * self.gain

    def run(self, count):
        """Sent symbols and received samples (float), both shape (2, count)."""
        sent = self.transmit(count)
        return sent, self.propagate(self.amplifier(sent))


def to_samples(received):
    """Quantize received samples to the block's input codes, one pair per symbol."""
    return [
        (quantize(received[0, n]), quantize(received[1, n]))
        for n in range(received.shape[1])
    ]


def samples_to_float(samples):
    """Input codes back to complex values, shape (2, count)."""
    array = np.array(samples, dtype=float)
    return (array[:, :, 0] + 1j * array[:, :, 1]).T / 2048.0
