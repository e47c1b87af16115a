import argparse
import os
import sys

import numpy as np

from . import chain, frames, signals
from .gen_case import reference_values

T_READ = 7_400
T_GATE0 = 10_400
BLOCK_PERIOD = 2_580
BEAM_SLOT = 256
PRT = 25_000
FIRST_LINE = 10_000
REF_LOAD_START = 200
TRANSPOSE_LATENCY = 4
LINE_END_AHEAD = 100

LINES = [
    # reference, stimulus, context fields
    (0, "echoes", dict(prt_count=0x00010000, dwell=0x1234, wset_h=3, wset_v=30, window_start=0, link_mask=0, flags=0x0001)),
    (5, "random", dict(prt_count=0x00010001, dwell=0x1234, wset_h=3, wset_v=30, window_start=91, link_mask=4, flags=0x0008)),
    (15, "full_scale", dict(prt_count=0xFFFFFFFF, dwell=0xFFFF, wset_h=31, wset_v=0, window_start=45, link_mask=0xF, flags=0x0003)),
]
REFERENCES = {0: ("matched", "hamming", 0.95), 5: ("random", 77, 0.2), 15: ("matched", "taylor", 0.95)}


def beam_windows(kind, rng):
    n = chain.WINDOW_SAMPLES
    if kind == "random":
        return rng.integers(-8000, 8001, (8, n)), rng.integers(-8000, 8001, (8, n))
    chirp = signals.lfm_chirp()
    amplitude = 12000 if kind == "echoes" else 32767
    x = rng.normal(0, 30 if kind == "echoes" else 0, (8, n)) + 1j * rng.normal(0, 30 if kind == "echoes" else 0, (8, n))
    for b in range(8):
        for start in rng.integers(0, n - 128, 4 if kind == "echoes" else 6):
            x[b, start:start + 128] += amplitude * chirp * np.exp(2j * np.pi * rng.random())
    beam_i, beam_q = signals.quantize_sample(x.real), signals.quantize_sample(x.imag)
    if kind == "full_scale":
        beam_i[7] = rng.choice([-32768, 32767], n)
        beam_q[7] = rng.choice([-32768, 32767], n)
    return beam_i, beam_q


def build(pol=0, seed=3):
    rng = np.random.default_rng(seed)
    events, expected = [], []
    references = {r: reference_values(spec) for r, spec in REFERENCES.items()}

    cycle = REF_LOAD_START
    for r, (ref_i, ref_q) in sorted(references.items()):
        for k in range(256):
            events.append((cycle, "R", (r << 8) | k, ((int(ref_i[k]) & 0xFFFF) << 16) | (int(ref_q[k]) & 0xFFFF)))
            cycle += 1

    for number, (reference, kind, fields) in enumerate(LINES):
        start = FIRST_LINE + PRT * number
        ctx = frames.LineContext(reference=reference, **fields)
        events.append((start, "S", ctx))
        beam_i, beam_q = beam_windows(kind, rng)
        blocks_i, blocks_q = chain.split_blocks(beam_i), chain.split_blocks(beam_q)
        for j in range(chain.N_BLOCKS):
            for b in range(chain.N_BEAMS):
                base = start + T_READ + BLOCK_PERIOD * j + BEAM_SLOT * b + TRANSPOSE_LATENCY
                for i in range(256):
                    events.append((base + i, "F", int(i == 0), int(i == 255), int(blocks_i[b, j, i]),
                                   int(blocks_q[b, j, i]), b, j, reference))
        zeros = int(rng.integers(0, 5000))
        end_flags = ctx.flags | 0x0010
        events.append((start + T_GATE0 + 20 * 1000 - LINE_END_AHEAD, "E", ctx.link_mask | 2, zeros, end_flags))

        gates_i, gates_q = chain.compress_line(beam_i, beam_q, *references[reference])
        expected.append((start + T_GATE0 - 20, frames.line_start_body(pol, ctx)))
        for g in range(chain.N_GATES):
            expected.append((start + T_GATE0 + 20 * g, frames.gate_body(g, gates_i[:, g], gates_q[:, g])))
        expected.append((start + T_GATE0 + 20 * 1024,
                         frames.line_end_body(pol, ctx.prt_count, ctx.link_mask | 2, zeros, end_flags)))
    events.sort(key=lambda e: e[0])
    return events, expected


def write(out_dir, pol=0):
    events, expected = build(pol)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "stimulus.txt"), "w") as handle:
        for event in events:
            cycle, kind = event[0], event[1]
            if kind == "R":
                handle.write("%d R %03x %08x\n" % (cycle, event[2], event[3]))
            elif kind == "S":
                c = event[2]
                handle.write("%d S %08x %04x %02x %02x %x %02x %x %04x\n"
                             % (cycle, c.prt_count, c.dwell, c.wset_h, c.wset_v, c.reference, c.window_start,
                                c.link_mask, c.flags))
            elif kind == "F":
                handle.write("%d F %d %d %04x %04x %d %d %x\n" % (cycle, event[2], event[3], event[4] & 0xFFFF,
                                                                  event[5] & 0xFFFF, event[6], event[7], event[8]))
            else:
                handle.write("%d E %x %04x %04x\n" % (cycle, event[2], event[3], event[4]))
    with open(os.path.join(out_dir, "expected.txt"), "w") as handle:
        for cycle, body in expected:
            handle.write("%d %s\n" % (cycle, " ".join("%04x" % w for w in body)))
    last = max(cycle for cycle, _ in expected) + 200
    with open(os.path.join(out_dir, "run_cycles.txt"), "w") as handle:
        handle.write("%d\n" % last)


def compare(out_dir):
    expected = []
    with open(os.path.join(out_dir, "expected.txt")) as handle:
        for line in handle:
            fields = line.split()
            expected.append((int(fields[0]), [int(v, 16) for v in fields[1:]]))
    seen = []
    path = os.path.join(out_dir, "fb_seen.txt")
    if not os.path.exists(path):
        print("FAIL no output from the testbench (%s)" % path)
        return 1
    with open(path) as handle:
        for line in handle:
            cycle, first, word = line.split()
            if int(first):
                seen.append((int(cycle), []))
            elif not seen:
                print("FAIL word at cycle %s before any fb_first" % cycle)
                return 1
            seen[-1][1].append(int(word, 16))

    failures, word_errors = 0, 0
    if len(seen) != len(expected):
        print("FAIL %d frame bodies, expected %d" % (len(seen), len(expected)))
        failures += 1
    offsets = set()
    for index, ((cycle, body), (want_cycle, want)) in enumerate(zip(seen, expected)):
        offsets.add(cycle - want_cycle)
        if len(body) != 17:
            print("FAIL body %d at cycle %d has %d words" % (index, cycle, len(body)))
            failures += 1
            continue
        for w, (got, good) in enumerate(zip(body, want)):
            if got != good:
                word_errors += 1
                if word_errors <= 20:
                    print("FAIL body %d (cycle %d) word %d: %04x, expected %04x" % (index, cycle, w + 1, got, good))
    if offsets != {0}:
        print("FAIL body start cycles off the schedule by %s" % sorted(offsets)[:8])
        failures += 1
    failures += word_errors
    print("lane vectors: %d bodies compared, %d word errors, %d failures" % (min(len(seen), len(expected)),
                                                                           word_errors, failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="vectors for the compression lane testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", action="store_true", help="compare fb_seen.txt with expected.txt")
    parser.add_argument("--pol", type=int, default=0)
    args = parser.parse_args()
    if args.compare:
        sys.exit(compare(args.out))
    write(args.out, args.pol)


if __name__ == "__main__":
    main()
