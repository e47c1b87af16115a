from dataclasses import dataclass, field

import numpy as np

from .arith import to_unsigned, wrap
from .crc import crc16

SYNC = 0xB5C3
IDLE = 0x3C3C
RL_SYNC = 0x7E81
RL_IDLE = 0x5555
LINK_SLOTS = 24

LINE_START = 1
GATE = 2
LINE_END = 3

FLAG_PRT_MISMATCH = 0
FLAG_UNDERRUN = 1
FLAG_MISSING_TRIGGER = 2
FLAG_IGNORED_EDGE = 3
FLAG_MISALIGNED = 4
FLAG_WEIGHT_IN_USE = 5
FLAG_REFERENCE_IN_USE = 6
FLAG_WRONG_DWELL = 7
FLAG_DROPPED = 8
FLAG_REPHASE = 9


class FrameError(ValueError):
    pass


# receiver link frame

def dwell_code(seq):
    """Dwell in use as H0[14:12] carries it: 0 for none, and a code that differs for any three numbers in a row."""
    return 0 if seq == 0 else 1 + (seq - 1) % 7


@dataclass
class ReceiverFrame:
    index: int
    trigger: bool = False
    status_index: int = 0
    dwell_ack: int = 0
    dwell_in_use: int = 0
    status: int = 0
    samples_i: list = field(default_factory=lambda: [0] * 8)
    samples_q: list = field(default_factory=lambda: [0] * 8)


def encode_receiver_frame(frame, idle_words=3):
    body = [(int(frame.trigger) << 15) | ((frame.dwell_in_use & 7) << 12) | ((frame.status_index & 0xF) << 8) |
            (frame.dwell_ack & 0xFF),
            frame.index & 0xFFFF]
    for c in range(8):
        body += [int(to_unsigned(frame.samples_i[c], 16)), int(to_unsigned(frame.samples_q[c], 16))]
    body.append(frame.status & 0xFFFF)
    return [SYNC] + body + [crc16(body)] + [IDLE] * idle_words


def decode_receiver_frame(words):
    if len(words) < 21 or words[0] != SYNC:
        raise FrameError("no SYNC")
    body = list(words[1:20])
    if crc16(body) != words[20]:
        raise FrameError("CRC")
    data = wrap(np.array(body[2:18]), 16)
    return ReceiverFrame(index=body[1], trigger=bool(body[0] >> 15), status_index=(body[0] >> 8) & 0xF,
                         dwell_ack=body[0] & 0xFF, dwell_in_use=(body[0] >> 12) & 7, status=body[18],
                         samples_i=[int(v) for v in data[0::2]], samples_q=[int(v) for v in data[1::2]])


# output link frames, words 1..17

@dataclass
class LineContext:
    prt_count: int = 0
    dwell: int = 0
    wset_h: int = 0
    wset_v: int = 0
    reference: int = 0
    window_start: int = 0
    link_mask: int = 0
    flags: int = 0


def line_start_body(pol, ctx):
    words = [(LINE_START << 12) | (pol & 1),
             (ctx.prt_count >> 16) & 0xFFFF, ctx.prt_count & 0xFFFF,
             ctx.dwell & 0xFFFF,
             (ctx.wset_h & 0x1F) | ((ctx.wset_v & 0x1F) << 5) | ((ctx.reference & 0xF) << 10),
             (ctx.window_start & 0x7F) | ((ctx.link_mask & 0xF) << 7),
             ctx.flags & 0xFFFF]
    return words + [0] * 10


def gate_body(gate, beams_i, beams_q):
    words = [(GATE << 12) | (gate & 0x3FF)]
    for b in range(8):
        words += [int(to_unsigned(beams_i[b], 16)), int(to_unsigned(beams_q[b], 16))]
    return words


def line_end_body(pol, prt_count, mask, zeros, flags):
    words = [(LINE_END << 12) | (pol & 1),
             (prt_count >> 16) & 0xFFFF, prt_count & 0xFFFF,
             mask & 0xF, min(zeros, 0xFFFF), flags & 0xFFFF]
    return words + [0] * 11


def output_period(body):
    assert len(body) == 17
    return [SYNC] + list(body) + [crc16(body)] + [IDLE] * 5


def idle_period():
    return [IDLE] * LINK_SLOTS


def parse_body(body):
    """Split a 17-word body into (kind, fields); raises FrameError on reserved bits."""
    kind = body[0] >> 12
    if kind == GATE:
        if body[0] & 0x0C00:
            raise FrameError("reserved bits in gate header")
        data = wrap(np.array(body[1:17]), 16)
        return kind, {"gate": body[0] & 0x3FF, "i": data[0::2], "q": data[1::2]}
    if kind == LINE_START:
        if body[0] & 0x0FFE or body[5] & 0xC000 or body[6] & 0xF800 or any(body[8:17]):
            raise FrameError("reserved bits in line-start frame")
        ctx = LineContext(prt_count=(body[1] << 16) | body[2], dwell=body[3],
                          wset_h=body[4] & 0x1F, wset_v=(body[4] >> 5) & 0x1F, reference=(body[4] >> 10) & 0xF,
                          window_start=body[5] & 0x7F, link_mask=(body[5] >> 7) & 0xF, flags=body[6])
        return kind, {"pol": body[0] & 1, "ctx": ctx}
    if kind == LINE_END:
        if body[0] & 0x0FFE or body[3] & 0xFFF0 or any(body[6:17]):
            raise FrameError("reserved bits in line-end frame")
        return kind, {"pol": body[0] & 1, "prt_count": (body[1] << 16) | body[2], "mask": body[3] & 0xF,
                      "zeros": body[4], "flags": body[5]}
    raise FrameError("unknown frame type %d" % kind)


# return lane

def prt_message(prt_count, next_dwell):
    body = [(1 << 12) | (next_dwell & 0xFF), (prt_count >> 16) & 0xFFFF, prt_count & 0xFFFF]
    return [RL_SYNC] + body + [crc16(body)]


def dwell_message(sequence, dwell, message, first_prt, in_force=False):
    body = [(2 << 12) | (int(in_force) << 8) | (sequence & 0xFF), dwell & 0xFFFF,
            (message >> 16) & 0xFFFF, message & 0xFFFF, (first_prt >> 16) & 0xFFFF, first_prt & 0xFFFF]
    return [RL_SYNC] + body + [crc16(body)]


def decode_return_message(words):
    if not words or words[0] != RL_SYNC:
        raise FrameError("no RL_SYNC")
    kind = words[1] >> 12
    length = {1: 5, 2: 8}.get(kind)
    if length is None or len(words) < length:
        raise FrameError("bad return-lane message")
    body = list(words[1:length - 1])
    if crc16(body) != words[length - 1]:
        raise FrameError("CRC")
    if kind == 1:
        if body[0] & 0x0F00:
            raise FrameError("reserved bits in PRT message")
        return {"kind": "prt", "next_dwell": body[0] & 0xFF, "prt_count": (body[1] << 16) | body[2]}
    if body[0] & 0x0E00:
        raise FrameError("reserved bits in dwell message")
    return {"kind": "dwell", "sequence": body[0] & 0xFF, "in_force": bool(body[0] >> 8 & 1), "dwell": body[1],
            "message": (body[2] << 16) | body[3], "first_prt": (body[4] << 16) | body[5]}


def serialize_words(words):
    """Return-lane bit stream, MSB first."""
    return [(w >> b) & 1 for w in words for b in range(15, -1, -1)]


def lane_bits(word):
    """Bits of a link word per lane, first bit first: lane l carries W[4l+3:4l]."""
    return [[(word >> (4 * lane + 3 - k)) & 1 for k in range(4)] for lane in range(4)]
