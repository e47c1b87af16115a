import argparse
import os

import numpy as np

from . import bist, casefiles, cases_capture, signals
from .cases import CASES, PRT_CYCLES
from .casefiles import CYCLE_PS, N_LINKS, SAMPLE_PS, choice_time, trigger_cycle

TRIGGER_WIDTH_PS = 50_000
FIRST_TRIGGER_PS = 30_000_000
SETUP_PS = 10_000_000
COMMIT_AFTER_LEAD_IN_PS = 20_000_000
COMMIT_AHEAD_PRTS = 2
COMMIT_AFTER_TRIGGER_PS = 20_000_000
READS_AFTER_LAST_PS = 300_000_000
REF_STOP_AFTER_TRIGGER_PS = 330_000_000
RELOCK_PS = 20_000_000
RETIME_PS = 10_000_000
TAIL_PS = 340_000_000
FULL_SCALE = 32767

REG_CONTROL = 0x010001
REG_TRIG_HOLDOFF = 0x010002
REG_TRIG_MISSING = 0x010003
REG_TIMEBASE_PHASE = 0x010004
REG_TICK_CONTROL = 0x010013
TICK_WINDOW = (3, 17)
TICK_AFTER_T0 = 10
REG_BIT_PATTERN = 0x080001
REG_BIT_TRIGGER_PERIOD = 0x080002
BIT_TRIGGER_AFTER_PS = 2_000_000
REG_DWELL_STAGING = 0x060000
REG_DWELL_COMMIT = 0x060004
REG_SOFT_RESET = 0x000006


def weight_values(spec):
    if spec[0] == "steer":
        taper = {"taylor": signals.taylor(16), "hamming": signals.hamming(16), None: None}[spec[2]]
        return signals.steering_weights(np.radians(spec[1]), taper=taper)
    rng = np.random.default_rng(spec[1])
    limit = int(spec[2] * 32767)
    return rng.integers(-limit, limit + 1, (8, 16)), rng.integers(-limit, limit + 1, (8, 16))


def reference_values(spec):
    if spec[0] == "matched":
        window = signals.taylor(signals.CHIRP_TAPS) if spec[1] == "taylor" else signals.hamming(signals.CHIRP_TAPS)
        taps = signals.matched_taps(signals.lfm_chirp(), window, spec[2])
        return signals.quantize_spectrum(signals.spectrum_of_taps(taps))
    rng = np.random.default_rng(spec[1])
    limit = int(spec[2] * 32767)
    return rng.integers(-limit, limit + 1, 256), rng.integers(-limit, limit + 1, 256)


def pack(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def descriptor_words(dwell, first_prt):
    return [(dwell.number & 0xFFFF) | (dwell.reference << 16) | (dwell.window_start << 20),
            first_prt & 0xFFFFFFFF,
            (dwell.prts & 0xFFFF) | (dwell.wset_h << 16) | (dwell.wset_v << 21),
            dwell.message & 0xFFFFFFFF]


def line_dwells(case):
    """Dwell of each planned line, with the PRTs that a dwell repeats while the next one is not acknowledged."""
    before = case.dwells[:case.restart_dwell] if case.ref_stop else case.dwells
    after = case.dwells[case.restart_dwell:] if case.ref_stop else []
    plan = []
    for group in (before, after):
        part = []
        for index, dwell in enumerate(group):
            part += [dwell] * dwell.prts
            if index + 1 < len(group):
                part += [dwell] * group[index + 1].late_prts
        if group is before and case.ref_stop:
            part = part[:case.ref_stop[0] + 1]
        plan += part
    return plan


def reference_stop(case, nominal):
    """Stop and return of clk_ref, and the triggers that give no line around it."""
    line, length_ps = case.ref_stop
    stop_ps = (nominal[case.lead_in + line] + REF_STOP_AFTER_TRIGGER_PS) // 100_000 * 100_000
    return_ps = stop_ps + length_ps
    resumed = [i for i, t in enumerate(nominal) if t > return_ps + RELOCK_PS]
    quiet = set(range(case.lead_in + line + 1, resumed[0] + case.lead_in))
    return stop_ps, return_ps, quiet, resumed[case.lead_in - 1]


def plan_triggers(case):
    plan = line_dwells(case)
    count = case.lead_in + case.lines + len(case.omitted_triggers)
    if case.ref_stop:
        count += 2 * case.lead_in + case.ref_stop[1] // (PRT_CYCLES * CYCLE_PS) + 2
    gaps = list(case.prt_cycles or [])
    gaps += [PRT_CYCLES] * (count - 1 - len(gaps))
    nominal = [FIRST_TRIGGER_PS + case.trigger_after_sample_ps + case.sample_phase_ps]
    for gap in gaps[:count - 1]:
        nominal.append(nominal[-1] + gap * CYCLE_PS)
    if case.trigger_shift:
        first, shift_ps = case.trigger_shift
        nominal = [t + (shift_ps if i >= first else 0) for i, t in enumerate(nominal)]
    quiet = reference_stop(case, nominal)[2] if case.ref_stop else set()
    lines = []
    for index, time_ps in enumerate(nominal):
        if index >= case.lead_in and index not in case.omitted_triggers and index not in quiet \
                and len(lines) < case.lines:
            lines.append((index, time_ps, plan[min(len(lines), len(plan) - 1)]))
    last = lines[-1][0] + 1
    return nominal[:last], lines


def first_sample(case, time_ps, skew_ps=0):
    return (time_ps - case.sample_phase_ps - skew_ps) // SAMPLE_PS + 1


def sample_time(case, n, link):
    return n * SAMPLE_PS + case.sample_phase_ps + case.skew_ps[link]


def tick_slot(case, nominal):
    """Cycle slot (clk_proc edge index mod 20) of a fixed sample tick that every trigger's t0 leaves 3 to 17 cycles
    before it, with the first tick after each trigger on the same receiver sample, and with the widest margin."""
    triggers = [t for i, t in enumerate(nominal) if i not in case.omitted_triggers]
    best = None
    for slot in range(20):
        distances = [(slot - trigger_cycle(t)) % 20 or 20 for t in triggers]
        margin = min(min(d - TICK_WINDOW[0], TICK_WINDOW[1] - d) for d in distances)
        offsets = {(trigger_cycle(t) + d - slot) // 20 - first_sample(case, t) for t, d in zip(triggers, distances)}
        if margin >= 0 and len(offsets) == 1 and (best is None or margin > best[0]):
            best = (margin, slot)
    if best is None:
        raise casefiles.CaseError("no sample-tick phase suits every trigger of case %s" % case.name)
    return best[1]


def element_data(case, nominal, samples, rng):
    """Complex element samples (samples, 2 polarizations, 16 columns) before quantization."""
    chirp = signals.lfm_chirp()
    data = np.zeros((samples, 2, 16), dtype=complex)
    columns = np.arange(16)
    for index, time_ps in enumerate(nominal):
        if index in case.omitted_triggers:
            continue
        n0 = first_sample(case, time_ps)
        for target in case.targets:
            start = n0 + target.delay
            stop = min(start + len(chirp), samples)
            if start >= samples:
                continue
            steer = np.exp(1j * np.pi * np.sin(np.radians(target.angle_deg)) * columns)
            phase = np.exp(1j * target.doppler * index)
            for pol, amplitude in enumerate((target.amplitude_h, target.amplitude_v)):
                pulse = amplitude * FULL_SCALE * chirp[:stop - start] * phase * np.exp(0.7j * pol)
                data[start:stop, pol, :] += pulse[:, None] * steer[None, :]
    noise = rng.normal(0, case.noise_sigma, (2,) + data.shape)
    return data + noise[0] + 1j * noise[1]


def pattern_data(case, nominal, samples):
    """Receiver samples of the pattern links, each counted from the first sample after the latest trigger, which
    the board's B stands for; the rest of each link's data is zero."""
    data = np.zeros((samples, 2, 16), dtype=complex)
    starts = [first_sample(case, t) for i, t in enumerate(nominal) if i not in case.omitted_triggers]
    index = np.arange(samples)
    latest = np.searchsorted(np.array(starts), index, side="right") - 1
    relative = index - np.array(starts)[np.maximum(latest, 0)]
    tone = bool(case.bit_pattern >> 4 & 1)
    for k in range(N_LINKS):
        if case.bit_pattern >> k & 1:
            for channel in range(8):
                i, q = bist.pattern(k, channel, relative % 65536, tone)
                data[:, channel // 4, 4 * k + channel % 4] = i + 1j * q
    return data


def receiver_flags(case, lines, samples):
    # a receiver that is not connected sends nothing and its forwarded clock is off
    flags = [["X" if case.receivers_off else ""] * samples for _ in range(N_LINKS)]

    def mark(link, start, count, letter):
        for n in range(max(start, 0), min(start + count, samples)):
            if letter not in flags[link][n]:
                flags[link][n] += letter

    for item in case.impairments:
        kind, link, line = item[0], item[1], item[2]
        _, time_ps, dwell = lines[line]
        n0 = first_sample(case, time_ps, case.skew_ps[link])
        if kind == "C":
            mark(link, n0 + dwell.window_start + item[3], item[4], "C")
        elif kind == "drop":
            mark(link, n0 + dwell.window_start + item[3], item[4], "X")
        elif kind == "misflag":
            mark(link, n0, 1, "N")
            mark(link, n0 + 1, 1, "T")
    for link, (line, offset, length) in case.cable_out.items():
        mark(link, first_sample(case, lines[line][1], case.skew_ps[link]) + offset, length, "X")
    for link, (line, offset, length, _) in case.power_cycle.items():
        mark(link, first_sample(case, lines[line][1], case.skew_ps[link]) + offset, length, "X")
    return flags


def receiver_settings(case, nominal, lines):
    """case.cfg keys of the return-lane and power impairments."""
    config = {}
    for k, setting in sorted(case.ignore.items()):
        config["rx%d_ignore_seq" % k] = setting[0]
        config["rx%d_ignore_count" % k] = setting[1]
        if len(setting) > 2:
            config["rx%d_ignore_until_ps" % k] = choice_time(lines[setting[2]][1]) + setting[3]
    for k, line in sorted(case.prt_loss.items()):
        config["rx%d_prt_loss_from_ps" % k] = lines[line][1]
        config["rx%d_prt_loss_until_ps" % k] = nominal[lines[line][0] + 1]
    for k, (line, offset_ps, noise, *back) in sorted(case.ret_fail.items()):
        config["rx%d_ret_fail_ps" % k] = lines[line][1] + offset_ps
        config["rx%d_ret_noise" % k] = int(noise)
        if back:
            config["rx%d_ret_return_ps" % k] = lines[back[0]][1] + back[1]
    for k, (line, offset, length) in sorted(case.cable_out.items()):
        start = first_sample(case, lines[line][1], case.skew_ps[k]) + offset
        config["rx%d_ret_fail_ps" % k] = sample_time(case, start, k)
        config["rx%d_ret_return_ps" % k] = sample_time(case, start + length, k)
    for k, (line, offset, length, index_offset) in sorted(case.power_cycle.items()):
        start = first_sample(case, lines[line][1], case.skew_ps[k]) + offset
        config["rx%d_power_off_ps" % k] = sample_time(case, start, k)
        config["rx%d_power_on_ps" % k] = sample_time(case, start + length, k)
        config["rx%d_power_index_offset" % k] = index_offset
    return config


def host_writes(case, nominal, lines):
    writes = []
    time_ps = SETUP_PS
    if case.trig_holdoff is not None:
        writes.append((time_ps, REG_TRIG_HOLDOFF, case.trig_holdoff, None))
    writes.append((time_ps, REG_TRIG_MISSING, case.trig_missing, None))
    # the board places its own sample tick, so the register refuses writes
    writes.append((time_ps, REG_TIMEBASE_PHASE, 10, "DECODE_ERROR"))
    # the bench turns the slot into the cycle phase counted from the proc reset release, and sets bit 5
    if case.tick_control:
        writes.append((time_ps, REG_TICK_CONTROL, "tick:%d" % tick_slot(case, nominal), None))
    if case.tick_write:
        # a fixed tick written while the links are live, moved from the board's own placement
        line, after_ps, shift = case.tick_write
        slot = (trigger_cycle(lines[line][1]) + TICK_AFTER_T0 + shift) % 20
        writes.append((lines[line][1] + after_ps, REG_TICK_CONTROL, "tick:%d" % slot, None))
    if case.bit_pattern:
        writes.append((time_ps, REG_BIT_PATTERN, case.bit_pattern, None))
    if case.bit_trigger_period:
        # the internal trigger takes over after the pin trigger of the first line and carries on its grid
        writes.append((nominal[case.lead_in] + BIT_TRIGGER_AFTER_PS, REG_BIT_TRIGGER_PERIOD, case.bit_trigger_period,
                       None))

    for (pol, wset), spec in sorted(case.weight_sets.items()):
        w_i, w_q = weight_values(spec)
        for beam in range(8):
            for element in range(16):
                address = (0x020000 + 0x010000 * pol) | (beam << 9) | (wset << 4) | element
                writes.append((time_ps, address, pack(w_i[beam, element], w_q[beam, element]), None))
    for (pol, reference), spec in sorted(case.references.items()):
        h_i, h_q = reference_values(spec)
        for k in range(256):
            writes.append((time_ps, (0x040000 + 0x010000 * pol) | (reference << 8) | k, pack(h_i[k], h_q[k]), None))

    # HEALTH_INTERVAL left the built-in test block, so its old address answers with a decode error
    writes.append((time_ps, 0x080000, 0, "DECODE_ERROR"))

    # the first dwell is chosen at the last lead-in trigger, one PRT before it starts
    first_commit = nominal[case.lead_in - 1] + COMMIT_AFTER_LEAD_IN_PS
    writes.append((first_commit, REG_CONTROL, 1, None))
    restart_line = None
    if case.ref_stop:
        stop_ps, return_ps, quiet, last_lead_in = reference_stop(case, nominal)
        restart_commit = nominal[last_lead_in] + COMMIT_AFTER_LEAD_IN_PS
        restart_line = case.ref_stop[0] + 1
        if case.proc_soft_reset:
            # the reset is written in place of the stop: the next two accesses find proc in reset, and the third,
            # which begins a few cycles after the release, finds CONTROL at its reset value
            writes += [(stop_ps, REG_SOFT_RESET, 1, None), (stop_ps,) + read(0x010000, 0, 0, "DOMAIN_RESET"),
                       (stop_ps, REG_CONTROL, 1, "DOMAIN_RESET"), (stop_ps,) + read(REG_CONTROL, 0, 0xFFFFFFFF)]
            writes += [(restart_commit,) + read(0x000003, 0x0, 0x1),
                       (restart_commit,) + read(0x010000, 0xDBF00001, 0xFFFFFFFF),
                       (restart_commit,) + read(REG_CONTROL, 0x0, 0xFFFFFFFF)]
        else:
            writes += stop_accesses(stop_ps, return_ps, restart_commit)
        # proc returns with every register at its reset value
        writes.append((return_ps + RETIME_PS, REG_TRIG_MISSING, case.trig_missing, None))
        writes.append((restart_commit, REG_CONTROL, 1, None))
    first_prt = 1000
    line = 0
    for number, dwell in enumerate(case.dwells):
        if number == case.restart_dwell and restart_line is not None:
            first_prt += lines[restart_line][0] - lines[line][0]
            line = restart_line
        start_ps = lines[min(line, len(lines) - 1)][1]
        nominal_start_ps = lines[max(min(line, len(lines) - 1) - dwell.late_prts, 0)][1]
        floor = restart_commit if restart_line is not None and line >= restart_line else first_commit
        if dwell.commit_before_ps is not None:
            # counted back from the choice one PRT before the dwell's nominal start
            choice_ps = choice_time(lines[max(min(line, len(lines) - 1) - dwell.late_prts - 1, 0)][1])
            commit_ps = choice_ps - dwell.commit_before_ps
        else:
            commit_ps = max(floor, nominal_start_ps - COMMIT_AHEAD_PRTS * PRT_CYCLES * CYCLE_PS + COMMIT_AFTER_TRIGGER_PS)
        for word, value in enumerate(descriptor_words(dwell, first_prt)):
            writes.append((commit_ps, REG_DWELL_STAGING + word, value, None))
        writes.append((commit_ps, REG_DWELL_COMMIT, 1, None))
        # the radar counts every PRT, including one whose trigger never reached the board
        end = min(line + dwell.prts, len(lines))
        if number + 1 < len(case.dwells):
            end = min(end + case.dwells[number + 1].late_prts, len(lines))
        if end < len(lines):
            first_prt += lines[end][0] - lines[line][0]
        line = end
    reads_ps = nominal[-1] + READS_AFTER_LAST_PS
    writes += [(reads_ps,) + read(address, value, mask) for address, value, mask in case.reads]
    writes += cases_capture.extra_accesses(case, SETUP_PS, lines)
    writes += soft_reset_accesses(case, lines)
    writes.sort(key=lambda w: w[0])
    return writes


def soft_reset_accesses(case, lines):
    """SOFT_RESET writes, each followed in the same command by the accesses that go with it, and accesses alone where
    the write is None."""
    accesses = []
    for line, after_ps, bits, *follow in case.soft_resets:
        time_ps = lines[line][1] + after_ps
        if bits is not None:
            accesses.append((time_ps, REG_SOFT_RESET, bits, None))
        for address, data, *expect in (follow[0] if follow else []):
            if isinstance(data, tuple):
                accesses.append((time_ps,) + read(address, data[0], data[1], *expect))
            else:
                accesses.append((time_ps, address, data, expect[0] if expect else None))
    return accesses


def read(address, value, mask, expect=None):
    return address, "r:%08x:%08x" % (value, mask), expect


def stop_accesses(stop_ps, return_ps, restart_ps):
    """Host status reads and refused proc accesses while clk_ref is missing, and reads once it is back."""
    early = stop_ps + 20_000_000
    late = return_ps - 200_000_000
    accesses = []
    for time_ps in (early, late):
        accesses += [(time_ps,) + read(0x000000, 0xDBF00101, 0xFFFFFFFF),
                     (time_ps,) + read(0x000001, 0x2, 0xF),
                     (time_ps,) + read(0x000003, 0x1, 0x3),
                     (time_ps,) + read(0x010000, 0, 0, "DOMAIN_RESET"),
                     (time_ps, REG_CONTROL, 1, "DOMAIN_RESET")]
    # two whole 1 ms windows without clk_proc
    accesses += [(late,) + read(0x000002, 0x0F, 0x1F), (late,) + read(0x000004, 0, 0xFFFFFFFF)]
    accesses += [(restart_ps,) + read(0x000001, 0xF, 0xF), (restart_ps,) + read(0x000003, 0x0, 0x3),
                 (restart_ps,) + read(0x010000, 0xDBF00001, 0xFFFFFFFF)]
    return [(t, a, d, e) for t, a, d, e in accesses]


def write_host_events(path, case, lines, header):
    """Host channel scenarios as `time_ps name`, each timed from the trigger of a line."""
    with open(path, "w") as f:
        f.write("# %s\n" % header)
        for line, after_ps, name in case.host_events:
            f.write("%d %s\n" % (lines[line][1] + after_ps, name))


def generate(name, out_dir):
    case = CASES[name]
    rng = np.random.default_rng(case.seed)
    nominal, lines = plan_triggers(case)
    header = "generated by python3 -m model.gen_case --case %s, do not edit" % name

    pulses = [(t, TRIGGER_WIDTH_PS) for i, t in enumerate(nominal) if i not in case.omitted_triggers]
    for index, delay_ps, width_ps in case.extra_pulses:
        pulses.append((nominal[index] + delay_ps, width_ps))
        pulses = [(t, min(w, delay_ps - 10_000) if t == nominal[index] else w) for t, w in pulses]
    pulses.sort()

    run_until = nominal[-1] + TAIL_PS
    samples = (run_until - case.sample_phase_ps) // SAMPLE_PS + 2

    data = pattern_data(case, nominal, samples) if case.bit_pattern & 0xF else element_data(case, nominal, samples, rng)
    flags = receiver_flags(case, lines, samples)

    os.makedirs(out_dir, exist_ok=True)
    config = {"case": name, "prt_count": len(pulses), "lines": case.lines,
              "sample_phase_ps": case.sample_phase_ps, "run_until_ps": run_until}
    if case.all_live:
        config["all_live"] = 1
    if case.bit_pattern:
        config["bit_pattern"] = case.bit_pattern
    if case.bit_trigger_period:
        config["bit_trigger_period"] = case.bit_trigger_period
    for k in case.expect_far:
        config["rx%d_expect_far" % k] = 1
    if case.soft_resets:
        config["soft_resets"] = sum(1 for entry in case.soft_resets if entry[2] is not None)
    if case.ref_stop and case.proc_soft_reset:
        config["soft_resets"] = config.get("soft_resets", 0) + 1
        config["proc_soft_reset"] = 1
    elif case.ref_stop:
        stop_ps, return_ps = reference_stop(case, nominal)[:2]
        config["ref_stop_ps"] = stop_ps
        config["ref_stop_length_ps"] = return_ps - stop_ps
    config.update(receiver_settings(case, nominal, lines))
    config.update(getattr(case, "settings", {}))
    config.update(case.bench_settings)
    if getattr(case, "host_events", None):
        config["host_events"] = len(case.host_events)
    for k in range(N_LINKS):
        config["rx%d_ppm" % k] = case.ppm[k]
        config["rx%d_skew_ps" % k] = case.skew_ps[k]
        config["rx%d_index_offset" % k] = case.index_offset[k]
    casefiles.write_config(os.path.join(out_dir, "case.cfg"), config, header + "; " + case.note)
    casefiles.write_triggers(os.path.join(out_dir, "trigger.txt"), pulses, header)
    casefiles.write_host(os.path.join(out_dir, "host.txt"), host_writes(case, nominal, lines), header)
    if getattr(case, "host_events", None):
        write_host_events(os.path.join(out_dir, "host_events.txt"), case, lines, header)
    for k in range(N_LINKS):
        channels = np.concatenate([data[:, 0, 4 * k:4 * k + 4], data[:, 1, 4 * k:4 * k + 4]], axis=1)
        casefiles.write_receiver(os.path.join(out_dir, "rx%d.txt" % k), flags[k],
                                 signals.quantize_sample(channels.real), signals.quantize_sample(channels.imag),
                                 header)


def main():
    parser = argparse.ArgumentParser(description="write a top-level test case")
    parser.add_argument("--case", required=True, choices=sorted(CASES) + ["all"])
    parser.add_argument("--out", required=True, help="case directory, or parent directory with --case all")
    args = parser.parse_args()
    if args.case == "all":
        for name in sorted(CASES):
            generate(name, os.path.join(args.out, name))
    else:
        generate(args.case, args.out)


if __name__ == "__main__":
    main()
