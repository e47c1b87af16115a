import numpy as np

from model import chain, signals


def test_beamformer_exact():
    rng = np.random.default_rng(5)
    x_i, x_q = rng.integers(-32768, 32768, (2, 50, 16))
    w_i, w_q = rng.integers(-32768, 32768, (2, 8, 16))
    b_i, b_q = chain.beamform(x_i, x_q, w_i, w_q)
    for s in range(50):
        for b in range(8):
            acc_i = sum(int(x_i[s, e]) * int(w_i[b, e]) - int(x_q[s, e]) * int(w_q[b, e]) for e in range(16))
            acc_q = sum(int(x_i[s, e]) * int(w_q[b, e]) + int(x_q[s, e]) * int(w_i[b, e]) for e in range(16))
            assert b_i[s, b] == max(-32768, min(32767, (acc_i + 16384) >> 15))
            assert b_q[s, b] == max(-32768, min(32767, (acc_q + 16384) >> 15))


def test_three_multiplier_form():
    rng = np.random.default_rng(6)
    a_i, a_q = rng.integers(-65536, 65536, (2, 1000))
    b_i, b_q = rng.integers(-32768, 32768, (2, 1000))
    common = b_i * (a_i + a_q)
    re = common - a_q * (b_i + b_q)
    im = common + a_i * (b_q - b_i)
    assert np.array_equal(re, a_i * b_i - a_q * b_q)
    assert np.array_equal(im, a_i * b_q + a_q * b_i)


def test_overlap_save_gate_positions():
    taps = np.zeros(128, dtype=complex)
    taps[0] = 0.5
    taps[100] = -0.25j
    ref_i, ref_q = signals.quantize_spectrum(signals.spectrum_of_taps(taps))
    window = np.zeros(chain.WINDOW_SAMPLES, dtype=np.int64)
    for position in (127, 400, 1150):
        window[position] = 16000
    gates_i, gates_q = chain.compress_line(window, np.zeros_like(window), ref_i, ref_q)
    y = gates_i + 1j * gates_q
    expected = np.zeros(chain.N_GATES, dtype=complex)
    for position in (127, 400, 1150):
        for k, value in ((0, 8000), (100, -4000j)):
            g = position - 127 + k
            if 0 <= g < chain.N_GATES:
                expected[g] += value
    assert np.abs(y - expected).max() <= 4
