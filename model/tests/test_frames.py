import numpy as np
import pytest

from model import frames
from model.crc import crc16


def test_receiver_frame_round_trip():
    rng = np.random.default_rng(4)
    frame = frames.ReceiverFrame(index=0xFFFE, trigger=True, status_index=9, dwell_ack=0xA5, status=0x1234,
                                 samples_i=list(rng.integers(-32768, 32768, 8)),
                                 samples_q=list(rng.integers(-32768, 32768, 8)))
    words = frames.encode_receiver_frame(frame)
    assert len(words) == 24 and words[0] == frames.SYNC and words[21:] == [frames.IDLE] * 3
    assert words[1] == 0x89A5 and words[2] == 0xFFFE
    assert frames.decode_receiver_frame(words) == frame


def test_receiver_frame_crc_error():
    words = frames.encode_receiver_frame(frames.ReceiverFrame(index=7))
    words[5] ^= 0x0100
    with pytest.raises(frames.FrameError):
        frames.decode_receiver_frame(words)


def test_line_frames_round_trip():
    ctx = frames.LineContext(prt_count=0x12345678, dwell=0xBEEF, wset_h=31, wset_v=17, reference=12,
                             window_start=91, link_mask=0b1010, flags=0x41)
    body = frames.line_start_body(1, ctx)
    assert body[:7] == [0x1001, 0x1234, 0x5678, 0xBEEF, (12 << 10) | (17 << 5) | 31, 91 | (0b1010 << 7), 0x41]
    kind, fields = frames.parse_body(body)
    assert kind == frames.LINE_START and fields["pol"] == 1 and fields["ctx"] == ctx

    beams_i = np.arange(8) * 1000 - 4000
    beams_q = -np.arange(8)
    body = frames.gate_body(1023, beams_i, beams_q)
    kind, fields = frames.parse_body(body)
    assert kind == frames.GATE and fields["gate"] == 1023
    assert list(fields["i"]) == list(beams_i) and list(fields["q"]) == list(beams_q)

    body = frames.line_end_body(0, 0xFFFFFFFF, 0b0100, 70000, 0x10)
    kind, fields = frames.parse_body(body)
    assert kind == frames.LINE_END and fields["zeros"] == 0xFFFF and fields["mask"] == 4

    period = frames.output_period(body)
    assert len(period) == 24 and period[18] == crc16(body) and period[19:] == [frames.IDLE] * 5


def test_line_frame_reserved_bits():
    body = frames.line_start_body(0, frames.LineContext())
    body[9] = 1
    with pytest.raises(frames.FrameError):
        frames.parse_body(body)


def test_return_lane_messages():
    message = frames.dwell_message(0x81, 0x0102, 0xDEADBEEF, 123456789)
    assert len(message) == 8 and message[1] == 0x2081
    assert frames.decode_return_message(message) == {"kind": "dwell", "sequence": 0x81, "in_force": False,
                                                     "dwell": 0x0102, "message": 0xDEADBEEF, "first_prt": 123456789}
    message = frames.dwell_message(0x07, 0x0103, 0x01234567, 5, in_force=True)
    assert message[1] == 0x2107
    assert frames.decode_return_message(message)["in_force"] is True
    message = frames.prt_message(70000, 0x5C)
    assert len(message) == 5 and message[1] == 0x105C
    assert frames.decode_return_message(message) == {"kind": "prt", "next_dwell": 0x5C, "prt_count": 70000}
    assert frames.decode_return_message(frames.prt_message(3, 0))["next_dwell"] == 0
    message[2] ^= 1
    with pytest.raises(frames.FrameError):
        frames.decode_return_message(message)


def test_return_lane_reserved_bits():
    for message, bit in ((frames.prt_message(70000, 1), 0x0100), (frames.dwell_message(1, 2, 3, 4), 0x0200)):
        body = message[1:-1]
        body[0] |= bit
        with pytest.raises(frames.FrameError):
            frames.decode_return_message([message[0]] + body + [crc16(body)])


def test_lane_mapping():
    lanes = frames.lane_bits(0xB5C3)
    assert lanes[3] == [1, 0, 1, 1] and lanes[0] == [0, 0, 1, 1]
