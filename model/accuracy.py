import numpy as np

from . import chain, signals

FULL_SCALE = 32767
PEAK_GAIN = 0.95
CHIRP_SPACING = 200


def design_taps(window="hamming"):
    shape = signals.hamming(signals.CHIRP_TAPS) if window == "hamming" else signals.taylor(signals.CHIRP_TAPS)
    return signals.matched_taps(signals.lfm_chirp(), shape, PEAK_GAIN)


def direct_convolution(x, taps):
    gates = np.arange(chain.N_GATES)
    out = np.zeros(chain.N_GATES, dtype=complex)
    for k, tap in enumerate(taps):
        out += tap * x[gates + chain.KEPT_FROM - k]
    return out


def sqnr_db(reference, measured):
    error = measured - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


def chirp_window(amplitude, seed):
    rng = np.random.default_rng(seed)
    chirp = signals.lfm_chirp()
    x = np.zeros(chain.WINDOW_SAMPLES, dtype=complex)
    for start in range(int(rng.integers(0, 60)), chain.WINDOW_SAMPLES - signals.CHIRP_TAPS, CHIRP_SPACING):
        x[start:start + signals.CHIRP_TAPS] += amplitude * chirp * np.exp(2j * np.pi * rng.random())
    return x


def noise_window(sigma, seed):
    rng = np.random.default_rng(seed)
    return rng.normal(0, sigma, chain.WINDOW_SAMPLES) + 1j * rng.normal(0, sigma, chain.WINDOW_SAMPLES)


def measure(x, taps, compress=chain.compress_line):
    """SQNR against the quantized reference and against the design reference, in dB."""
    x_i = signals.quantize_sample(x.real)
    x_q = signals.quantize_sample(x.imag)
    ref_i, ref_q = signals.quantize_spectrum(signals.spectrum_of_taps(taps))
    gates_i, gates_q = compress(x_i, x_q, ref_i, ref_q)
    y = gates_i + 1j * gates_q
    x_quantized = x_i + 1j * x_q
    quantized_taps = signals.taps_of_spectrum(ref_i, ref_q)[:signals.CHIRP_TAPS]
    return (sqnr_db(direct_convolution(x_quantized, quantized_taps), y),
            sqnr_db(direct_convolution(x_quantized, taps), y))


def figures(seeds=range(8)):
    taps = design_taps()
    rows = []
    for label, make in [("chirp 32767", lambda s: chirp_window(FULL_SCALE, s)),
                        ("chirp 29000", lambda s: chirp_window(29000, s)),
                        ("noise sigma 8192", lambda s: noise_window(FULL_SCALE / 4, s))]:
        values = np.array([measure(make(seed), taps) for seed in seeds])
        rows.append((label, values[:, 0].min(), np.median(values[:, 0]), values[:, 1].min(), np.median(values[:, 1])))
    return rows


if __name__ == "__main__":
    print("%-18s %12s %12s %12s %12s" % ("input", "q min", "q median", "design min", "design median"))
    for row in figures():
        print("%-18s %12.2f %12.2f %12.2f %12.2f" % row)
