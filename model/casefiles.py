import os

import numpy as np

from .arith import to_unsigned, wrap

N_LINKS = 4
SAMPLE_PS = 200_000
CYCLE_PS = 10_000
SYNC_CYCLES = 2
CHOICE_AT = 12_000
FLAG_LETTERS = "CDXTN"
STATUS_NAMES = {"OK": 0, "DOMAIN_RESET": 1, "DECODE_ERROR": 2, "TIMEOUT": 3}


class CaseError(RuntimeError):
    pass


def trigger_cycle(time_ps):
    """t0, the cycle whose edge sees the synchronized trigger: two cycles after the first edge that samples it."""
    return time_ps // CYCLE_PS + 1 + SYNC_CYCLES


def choice_time(time_ps):
    """Time of the cycle in which the board chooses the next trigger's dwell; a commit before it takes part."""
    return (trigger_cycle(time_ps) + CHOICE_AT) * CYCLE_PS


def data_lines(path):
    if not os.path.exists(path):
        raise CaseError("missing file %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.split()


# case.cfg

def write_config(path, config, header):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for key, value in config.items():
            handle.write("%s %s\n" % (key, value))


def read_config(path):
    config = {}
    for _, fields in data_lines(path):
        if len(fields) != 2:
            raise CaseError("%s: expected 'key value', got %r" % (path, fields))
        config[fields[0]] = int(fields[1]) if fields[1].lstrip("-").isdigit() else fields[1]
    return config


# host.txt and host_ack.txt

def write_host(path, writes, header):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for time_ps, address, data, expect in writes:
            value = data if isinstance(data, str) else "%08x" % data
            suffix = " expect=%s" % expect if expect else ""
            handle.write("%d %06x %s%s\n" % (time_ps, address, value, suffix))


def read_host(path):
    writes = []
    for number, fields in data_lines(path):
        expect = None
        if fields[-1].startswith("expect="):
            expect = fields.pop()[len("expect="):]
        writes.append((int(fields[0]), int(fields[1], 16), fields[2], expect))
    return writes


def read_host_ack(path):
    acks = []
    for number, fields in data_lines(path):
        if len(fields) != 4:
            raise CaseError("%s:%d: expected 'time addr data status'" % (path, number))
        acks.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3])))
    return acks


# trigger.txt and trig_seen.txt

def write_triggers(path, pulses, header):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for time_ps, width_ps in pulses:
            handle.write("%d %d\n" % (time_ps, width_ps))


def read_triggers(path):
    return [(int(f[0]), int(f[1])) for _, f in data_lines(path)]


# rx<k>.txt

def write_receiver(path, flags, samples_i, samples_q, header):
    unsigned_i = to_unsigned(samples_i, 16)
    unsigned_q = to_unsigned(samples_q, 16)
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        for n in range(len(flags)):
            values = " ".join("%04x %04x" % (unsigned_i[n, c], unsigned_q[n, c]) for c in range(8))
            handle.write("%d %s %s\n" % (n, flags[n] or "-", values))


def read_receiver(path):
    flags, values = [], []
    for number, fields in data_lines(path):
        if len(fields) != 18 or int(fields[0]) != len(flags):
            raise CaseError("%s:%d: bad receiver sample line" % (path, number))
        letters = "" if fields[1] == "-" else fields[1]
        if any(letter not in FLAG_LETTERS for letter in letters):
            raise CaseError("%s:%d: unknown flag in %r" % (path, number, letters))
        flags.append(letters)
        values.append([int(v, 16) for v in fields[2:]])
    values = wrap(np.array(values, dtype=np.int64).reshape(-1, 16), 16)
    return flags, values[:, 0::2], values[:, 1::2]


# out_h.txt and out_v.txt

def read_output(path):
    frames = []
    for number, fields in data_lines(path):
        if len(fields) != 19:
            raise CaseError("%s:%d: expected 'time w1..w17 crc_ok'" % (path, number))
        frames.append((int(fields[0]), [int(v, 16) for v in fields[1:18]], int(fields[18])))
    return frames
