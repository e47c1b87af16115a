import numpy as np

from model.arith import bit_reverse, round_shift, saturate, twiddle, wrap


def test_round_half_up():
    assert list(round_shift([3, -3, 5, -5, 4, -4], 1)) == [2, -1, 3, -2, 2, -2]
    assert int(round_shift(16384, 15)) == 1
    assert int(round_shift(-16384, 15)) == 0
    assert int(round_shift(-16385, 15)) == -1


def test_saturate_and_wrap():
    assert list(saturate([70000, -70000, 65535, -65536], 17)) == [65535, -65536, 65535, -65536]
    assert list(wrap([0xFFFF, 0x8000, 0x7FFF], 16)) == [-1, -32768, 32767]


def test_twiddle_formula():
    cos, sin = twiddle(np.array([0, 32, 64, 96]), 256)
    assert list(cos) == [32767, 23170, 0, -23170]
    assert list(sin) == [0, 23170, 32767, 23170]


def test_bit_reverse():
    assert list(bit_reverse(np.array([0, 1, 2, 128, 255]))) == [0, 128, 64, 1, 255]
