import numpy as np

from .arith import quantize_coefficient

CHIRP_TAPS = 128


def lfm_chirp(taps=CHIRP_TAPS, bandwidth=0.8):
    """Unit-modulus LFM chirp sweeping +-bandwidth/2 of the sample rate."""
    n = np.arange(taps)
    t = n - (taps - 1) / 2.0
    return np.exp(1j * np.pi * bandwidth / taps * t * t)


def hamming(taps):
    n = np.arange(taps)
    return 0.54 - 0.46 * np.cos(2 * np.pi * n / (taps - 1))


def taylor(taps, nbar=4, sidelobe_db=-35.0):
    a = np.arccosh(10 ** (-sidelobe_db / 20.0)) / np.pi
    sigma2 = nbar ** 2 / (a ** 2 + (nbar - 0.5) ** 2)
    m = np.arange(1, nbar)
    coeff = np.zeros(nbar - 1)
    for i, mi in enumerate(m):
        num = np.prod(1 - mi ** 2 / sigma2 / (a ** 2 + (m - 0.5) ** 2))
        den = 2 * np.prod(1 - mi ** 2 / m[m != mi] ** 2)
        coeff[i] = (-1) ** (mi + 1) * num / den
    x = (np.arange(taps) - (taps - 1) / 2.0) / taps
    w = 1 + 2 * np.sum(coeff[:, None] * np.cos(2 * np.pi * m[:, None] * x[None, :]), axis=0)
    return w / w.max()


def matched_taps(chirp, window, peak_gain):
    """Time-reversed conjugate chirp, so the compressed peak of a chirp of amplitude a is peak_gain * a."""
    taps = np.conj(chirp[::-1]) * window[::-1]
    return taps * peak_gain / np.abs(np.sum(taps * chirp[::-1]))


def spectrum_of_taps(taps, points=256):
    padded = np.zeros(points, dtype=complex)
    padded[:len(taps)] = taps
    return np.fft.fft(padded)


def quantize_spectrum(spectrum):
    return quantize_coefficient(spectrum.real), quantize_coefficient(spectrum.imag)


def taps_of_spectrum(ref_i, ref_q):
    return np.fft.ifft((np.asarray(ref_i) + 1j * np.asarray(ref_q)) / 32768.0)


def steering_weights(angles, n_elements=16, taper=None, gain=1.0):
    """Weights (beams, elements) for half-wavelength spacing, sum of magnitudes equal to gain."""
    e = np.arange(n_elements)
    taper = np.ones(n_elements) if taper is None else taper
    w = taper[None, :] * np.exp(-1j * np.pi * np.sin(np.asarray(angles))[:, None] * e[None, :])
    w *= gain / taper.sum()
    return quantize_coefficient(w.real), quantize_coefficient(w.imag)


def quantize_sample(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return np.clip(np.floor(np.asarray(value) + 0.5), -top - 1, top).astype(np.int64)
