#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

T_READ = 7400
BLOCK_PERIOD = 2580
BEAM_SLOT = 256
BLOCK_GATES = 129
L_TR = 4

BUS_START = 100
SAMPLE_CYCLES = 20
RESET_CYCLES = 8
LOAD_START = 16
WRITE_LATENCY_MAX = 20
READ_GUARD = 40
D_ALIGN_SAMPLES = 17


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def random_weight(rng, style):
    if style == "full":
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    if style == "small":
        return (rng.randint(-2048, 2048), rng.randint(-2048, 2048))
    if style == "corner":
        return (rng.choice([-32768, 32767, -1, 0, 1]), rng.choice([-32768, 32767, -1, 0, 1]))
    raise ValueError(style)


def element_sample(rng, style):
    if style == "corner":
        return [(rng.choice([-32768, 32767, -16384, 16384, -16385, 16383]),
                 rng.choice([-32768, 32767, -16384, 16384, -16385, 16383])) for _ in range(16)]
    scale = rng.choice([15, 15, 12, 9, 6, 3])
    low, high = -(1 << scale), (1 << scale) - 1
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(16)]


def generate(out, seed, quick):
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)

    # initial weights, written once per address before the lines
    weights = {}
    for beam in range(8):
        for wset in range(32):
            style = "full" if wset < 8 else "small" if wset < 28 else "corner"
            for element in range(16):
                weights[(beam, wset, element)] = random_weight(rng, style)
    weights[(0, 31, 0)] = (1, 0)
    for element in range(1, 16):
        weights[(0, 31, element)] = (0, 0)
    for element in range(16):
        weights[(1, 30, element)] = (-32768, -32768)
    load_order = list(weights)
    rng.shuffle(load_order)
    weight_writes = [(LOAD_START + k, key, weights[key]) for k, key in enumerate(load_order)]

    # line starts: minimum PRT, minimum hold-off, and the closest spacing without read overlap
    first_line = BUS_START + SAMPLE_CYCLES * 620 + 7
    line_cycles = [first_line, first_line + 25000, first_line + 45600, first_line + 65708]
    end_cycle = line_cycles[-1] + T_READ + 7 * BLOCK_PERIOD + 8 * BEAM_SLOT + 200
    if quick:
        line_cycles = [BUS_START + SAMPLE_CYCLES * 30 + 7]
        end_cycle = line_cycles[0] + T_READ + 2 * BEAM_SLOT
    sample_count = (end_cycle - BUS_START) // SAMPLE_CYCLES - 2

    # element samples and their bus cycles
    samples = []
    wset = 0
    for n in range(sample_count):
        if n % 37 == 0:
            wset = rng.randrange(32)
        style = "corner" if n % 53 == 0 else "random"
        kind = "full"
        if n % 97 == 50:
            kind = "late_start"
        elif n % 97 == 80:
            kind = "gap"
        elif n % 97 == 20:
            kind = "skip"
        elif n % 97 == 60:
            kind = "cut"
        elif n % 97 == 70:
            kind = "abutting"
        sample_wset = wset
        if n % 211 == 100:
            sample_wset = 31
        if n % 211 == 150:
            sample_wset = 30
        elements = element_sample(rng, style)
        if sample_wset == 30:
            elements = [(-32768, -32768)] * 16
        if sample_wset == 31:
            elements[0] = (rng.choice([16384, -16384, 16383, -16385, 49151 - 65536, -32768, 32767]),
                           rng.choice([16384, -16384, -16385]))
        start = BUS_START + SAMPLE_CYCLES * n
        if kind == "gap":
            cycles = [start + e + (1 if e >= 8 else 0) for e in range(16)]
        elif kind == "skip":
            cycles = [start + e - (1 if e >= 8 else 0) for e in range(16)]
        elif kind == "cut":
            # ten elements, then the next sample's index 0 on the following cycle; the missing
            # elements keep the cycle of the tenth so that no weight write is taken early
            cycles = [start + 10 + min(e, 9) for e in range(16)]
        elif kind == "abutting":
            # a whole sample that ends on the cycle before the next one starts
            cycles = [start + 4 + e for e in range(16)]
        else:
            cycles = [start + e for e in range(16)]
        present = [not ((kind == "late_start" and e < 5) or (kind == "skip" and e == 8) or (kind == "cut" and e >= 10))
                   for e in range(16)]
        samples.append({"n": n, "wset": sample_wset, "elements": elements, "cycles": cycles,
                        "present": present, "complete": kind in ("full", "abutting")})

    # host writes while running, some aimed at the exact cycle of an engine read
    run_writes = []
    busy = {c for c, _, _ in weight_writes}
    for _ in range(400):
        sample = rng.choice(samples[len(samples) // 3:])
        element = rng.randrange(16)
        beam = rng.randrange(8)
        offset = rng.choice([-1, 0, 0, 0, 1])
        cycle = sample["cycles"][element] + offset
        if cycle in busy:
            continue
        busy.add(cycle)
        run_writes.append((cycle, (beam, sample["wset"], element), random_weight(rng, "small")))
    for _ in range(200):
        cycle = rng.randrange(LOAD_START + 4096, end_cycle - 100)
        if cycle in busy:
            continue
        busy.add(cycle)
        key = (rng.randrange(8), rng.randrange(32), rng.randrange(16))
        run_writes.append((cycle, key, random_weight(rng, rng.choice(["full", "small"]))))
    all_writes = sorted(weight_writes + run_writes)
    if all_writes[-1][0] >= end_cycle:
        raise SystemExit("weight write after the end of the run")

    # line bases from the bus sample at the line start, as the alignment unit would give
    lines = []
    for cycle in line_cycles:
        on_bus = (cycle - BUS_START) // SAMPLE_CYCLES
        window_start = rng.randint(0, 91)
        base = (on_bus + D_ALIGN_SAMPLES + window_start) % 512
        lines.append({"cycle": cycle, "base": base, "reference": rng.randrange(16)})

    # per-cycle stimulus
    bus = {}
    for sample in samples:
        for element in range(16):
            if sample["present"][element]:
                bus[sample["cycles"][element]] = (element, sample)
    host = {c: (key, value) for c, key, value in all_writes}
    starts = {line["cycle"]: line for line in lines}
    with open(out / "stim.txt", "w") as stim:
        for cycle in range(end_cycle):
            rst = 1 if cycle < RESET_CYCLES else 0
            fields = [rst]
            if cycle in bus:
                element, sample = bus[cycle]
                a, b = sample["elements"][element]
                fields += [1, element, a & 0xFFFF, b & 0xFFFF, sample["n"] % 512, sample["wset"]]
            else:
                fields += [0, 0, 0, 0, 0, 0]
            if cycle in host:
                (beam, wset, element), (c, d) = host[cycle]
                fields += [1, (beam << 9) | (wset << 4) | element, pack(c, d)]
            else:
                fields += [0, 0, 0]
            if cycle in starts:
                fields += [1, starts[cycle]["base"], starts[cycle]["reference"]]
            else:
                fields += [0, rng.randrange(512), rng.randrange(16)]
            stim.write(" ".join(f"{v:x}" for v in fields) + "\n")

    case = {"seed": seed, "end_cycle": end_cycle, "lines": lines,
            "writes": [[c, list(k), list(v)] for c, k, v in all_writes],
            "samples": [{k: s[k] for k in ("n", "wset", "elements", "cycles", "present", "complete")}
                        for s in samples]}
    (out / "case.json").write_text(json.dumps(case))
    print(f"beam_model: {end_cycle} cycles, {len(samples)} samples, {len(all_writes)} weight writes, "
          f"{len(run_writes)} while running, {len(lines)} lines")


def expected_writes(case):
    """Beam samples per beam, in sample order, with the weights in force at each element read."""
    writes = sorted((c, tuple(k), tuple(v)) for c, k, v in case["writes"])
    weights = {}
    position = 0
    result = {beam: [] for beam in range(8)}
    stats = {"saturated": 0, "ties": 0, "collisions": 0}
    write_cycles = {c: k for c, k, _ in writes}
    for sample in case["samples"]:
        used = []
        for element in range(16):
            cycle = sample["cycles"][element]
            while position < len(writes) and writes[position][0] <= cycle:
                weights[writes[position][1]] = writes[position][2]
                position += 1
            used.append([weights.get((beam, sample["wset"], element), (0, 0)) for beam in range(8)])
            key = write_cycles.get(cycle)
            if key is not None and key[1] == sample["wset"] and key[2] == element and sample["present"][element]:
                stats["collisions"] += 1
        if not sample["complete"]:
            continue
        for beam in range(8):
            acc = [0, 0]
            for element in range(16):
                a, b = sample["elements"][element]
                c, d = used[element][beam]
                acc[0] += a * c - b * d
                acc[1] += a * d + b * c
            rounded = [round_half_up(value, 15) for value in acc]
            re, im = [saturate(value, 16) for value in rounded]
            stats["saturated"] += [re, im] != rounded
            stats["ties"] += (acc[0] & 0x7FFF) == 0x4000 or (acc[1] & 0x7FFF) == 0x4000
            result[beam].append((sample, pack(re, im)))
    return result, stats


def expected_feed(case, beam_samples):
    # the newest complete sample written to an address before the read, with margins both ways
    history = {beam: {} for beam in range(8)}
    for beam in range(8):
        for sample, word in beam_samples[beam]:
            history[beam].setdefault(sample["n"] % 512, []).append((sample, word))
    feed = []
    for line in case["lines"]:
        for block in range(8):
            for beam in range(8):
                for i in range(256):
                    cycle = line["cycle"] + T_READ + BLOCK_PERIOD * block + BEAM_SLOT * beam + i + L_TR
                    address = (line["base"] + BLOCK_GATES * block + i) % 512
                    word = None
                    for sample, value in history[beam].get(address, []):
                        written_last = sample["cycles"][15] + WRITE_LATENCY_MAX
                        if written_last + READ_GUARD < cycle:
                            word = value
                        elif sample["cycles"][15] < cycle + READ_GUARD:
                            raise SystemExit(f"ambiguous read: line {line['cycle']} beam {beam} "
                                             f"block {block} sample {i}")
                    if word is None:
                        raise SystemExit(f"read of an address never written: line {line['cycle']}")
                    feed.append((cycle, 1, int(i == 0), int(i == 255), beam, block, line["reference"],
                                 word >> 16, word & 0xFFFF))
    return feed


def check(out):
    case = json.loads((out / "case.json").read_text())
    failures = []

    # engine outputs
    beam_samples, stats = expected_writes(case)
    got = {beam: [] for beam in range(8)}
    for text in (out / "writes.txt").read_text().split("\n"):
        if text.strip():
            cycle, beam, address, data = text.split()
            got[int(beam)].append((int(cycle), int(address, 16), int(data, 16)))
    latencies = set()
    checked = 0
    for beam in range(8):
        want = beam_samples[beam]
        if len(got[beam]) != len(want):
            failures.append(f"beam {beam}: {len(got[beam])} engine writes, expected {len(want)}")
        for (cycle, address, data), (sample, word) in zip(got[beam], want):
            latencies.add(cycle - sample["cycles"][15])
            if address != sample["n"] % 512 or data != word:
                failures.append(f"beam {beam} sample {sample['n']}: wrote {address:03x} {data:08x}, "
                                f"expected {sample['n'] % 512:03x} {word:08x}")
            checked += 1
    if len(latencies) != 1 or max(latencies) > WRITE_LATENCY_MAX:
        failures.append(f"engine write latency not fixed or too long: {sorted(latencies)}")

    # lane feed
    feed_want = expected_feed(case, beam_samples)
    feed_got = []
    for text in (out / "feed.txt").read_text().split("\n"):
        if text.strip():
            parts = text.split()
            feed_got.append(tuple(int(p) for p in parts[:7]) + (int(parts[7], 16), int(parts[8], 16)))
    if len(feed_got) != len(feed_want):
        failures.append(f"lane feed: {len(feed_got)} cycles, expected {len(feed_want)}")
    for got_row, want_row in zip(feed_got, feed_want):
        if got_row != want_row:
            failures.append(f"lane feed: got {got_row}, expected {want_row}")

    for text in failures[:20]:
        print("FAIL", text)
    print(f"beam_model: {checked} engine writes (latency {sorted(latencies)}), {len(feed_got)} lane feed "
          f"cycles, {len(case['lines'])} lines, {stats['collisions']} same-cycle weight writes, "
          f"{stats['saturated']} saturated, {stats['ties']} rounding ties, {len(failures)} failures")
    return 1 if failures else 0


def flip(path, line_number):
    lines = path.read_text().split("\n")
    fields = lines[line_number].split()
    fields[-1] = f"{int(fields[-1], 16) ^ 1:0{len(fields[-1])}x}"
    lines[line_number] = " ".join(fields)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["gen", "check", "flip"])
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="one early line, for the four-state run only")
    parser.add_argument("--file", default="feed.txt")
    parser.add_argument("--line", type=int, default=5000)
    args = parser.parse_args()
    if args.command == "gen":
        generate(args.dir, args.seed, args.quick)
        return 0
    if args.command == "flip":
        flip(args.dir / args.file, args.line)
        return 0
    return check(args.dir)


if __name__ == "__main__":
    sys.exit(main())
