# Zaruma-FTE test signals

import numpy as np

SAMPLE_RATE_HZ = 15.36e6
BURST_SAMPLES = 256
TAPS = 128
STREAMS = 8


def sync_burst(chips, delay, freq_hz, amplitude, phase, noise_std, seed):
    """256 (i, q) samples holding the replica from sample delay on.

    amplitude is the size of each part of an unrotated chip, so 127 gives a
    full-scale matched burst. The rotation runs from sample 0 of the burst.
    """
    if not 0 <= delay < TAPS:
        raise ValueError("delay %d is not 0 to 127" % delay)
    if len(chips) != TAPS:
        raise ValueError("a replica has 128 chips, not %d" % len(chips))

    # place the symbol
    symbol = np.array([a + 1j * b for a, b in chips])
    clean = np.zeros(BURST_SAMPLES, dtype=complex)
    clean[delay:delay + TAPS] = amplitude * symbol

    # rotate it
    index = np.arange(BURST_SAMPLES)
    clean *= np.exp(1j * (2 * np.pi * freq_hz * index / SAMPLE_RATE_HZ + phase))

    # add noise and quantize
    noise = np.random.default_rng(seed).standard_normal((BURST_SAMPLES, 2)) * noise_std
    i = np.clip(np.rint(clean.real + noise[:, 0]), -128, 127).astype(int)
    q = np.clip(np.rint(clean.imag + noise[:, 1]), -128, 127).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def stream_bursts(chips, delay, freq_hz, amplitude, noise_std, seed, phases=None, amplitudes=None):
    """One burst for each of the eight streams.

    Each stream has its own phase, drawn from seed unless phases is given, and
    its own noise. amplitudes, if given, replaces amplitude stream by stream.
    """
    if phases is None:
        phases = np.random.default_rng(seed).uniform(0, 2 * np.pi, STREAMS)
    if amplitudes is None:
        amplitudes = [amplitude] * STREAMS
    return [sync_burst(chips, delay, freq_hz, amplitudes[n], phases[n], noise_std, [seed, n])
            for n in range(STREAMS)]


def bus_words(bursts_by_stream):
    """256 sample bus words of 128 bits."""
    if len(bursts_by_stream) != STREAMS:
        raise ValueError("the bus carries 8 streams, not %d" % len(bursts_by_stream))
    words = []
    for t in range(BURST_SAMPLES):
        word = 0
        for n, burst in enumerate(bursts_by_stream):
            i, q = burst[t]
            word |= (((int(i) & 0xFF) << 8) | (int(q) & 0xFF)) << (16 * n)
        words.append(word)
    return words
