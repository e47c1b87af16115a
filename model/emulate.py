import argparse
import os

from . import casefiles, frames
from .casefiles import CYCLE_PS, N_LINKS, choice_time, trigger_cycle
from .check_case import (DETECTION_SLACK, LOCK_ALLOWANCE, PERIOD_PS, REJOIN_FRAMES, SPECIFIED_REJOIN_TRIGGERS,
                         TICK_FIXED, TRIGGER_PHASE, HostState, Receivers, Report, expected_gates, fixed_tick,
                         qualify_triggers, window_losses)
from .crc import crc16

ACCESS_PS = 160_000
ACK_DELAY_PS = 5_000_000
LINE_START_DELAY_PS = 10_425 * CYCLE_PS - PERIOD_PS
STATUS_CODES = {"OK": 0, "DOMAIN_RESET": 1, "DECODE_ERROR": 2, "TIMEOUT": 3}


def acknowledge(writes, pulses=()):
    acks, clock = [], 0
    for time_ps, address, data, expect in writes:
        clock = max(clock, time_ps) + ACCESS_PS
        earlier = [t for t, _ in pulses if t < clock]
        # the emulated board counts its cycle phase from time zero, so a slot is its own phase
        if data.startswith("r:") and address == TRIGGER_PHASE and earlier:
            value = trigger_cycle(max(earlier)) % 20
        elif data.startswith("r:"):
            value = int(data.split(":")[1], 16)
        elif data.startswith("tick:"):
            value = TICK_FIXED | int(data[5:])
        else:
            value = int(data, 16)
        acks.append((clock, address, value, STATUS_CODES[expect] if expect else 0))
    return acks


class LinkState:
    def __init__(self, receivers, link, triggers):
        self.receivers = receivers
        self.link = link
        self.triggers = triggers
        self.live = False
        self.events = receivers.down_events(link, triggers)

    def at_line_start(self, index):
        if self.live:
            return
        n0 = self.receivers.first_sample(self.triggers[index]["time"], self.link)
        quiet = self.receivers.last_disturbance(self.link, n0 - DETECTION_SLACK)
        settled = [t for t in self.triggers[:index + 1]
                   if self.receivers.first_sample(t["time"], self.link) > quiet + REJOIN_FRAMES + 2 + LOCK_ALLOWANCE]
        self.live = len(settled) >= SPECIFIED_REJOIN_TRIGGERS

    def during_line(self, index):
        """Sample from which the link gives zeros in this line, and whether it was found misaligned."""
        n0 = self.receivers.first_sample(self.triggers[index]["time"], self.link)
        stop = (self.receivers.first_sample(self.triggers[index + 1]["time"], self.link)
                if index + 1 < len(self.triggers) else n0 + 100_000)
        for event in self.events:
            if n0 - DETECTION_SLACK <= event[0][0] < stop - DETECTION_SLACK and event[1]:
                self.live = False
                if len(event) > 2:
                    return event[0][1], event[3] == self.triggers[index]["time"]
                return event[0][0], False
        return 1 << 40, False


def emulate(case_dir, corrupt=None):
    config = casefiles.read_config(os.path.join(case_dir, "case.cfg"))
    writes = casefiles.read_host(os.path.join(case_dir, "host.txt"))
    pulses = casefiles.read_triggers(os.path.join(case_dir, "trigger.txt"))
    acks = acknowledge(writes, pulses)
    host = HostState(writes, acks, Report())
    report = Report()
    triggers = qualify_triggers(pulses, host, fixed_tick(host, pulses, report))
    if report.failures:
        raise casefiles.CaseError("; ".join(report.failures))
    receivers = Receivers(case_dir, config)
    links = [LinkState(receivers, k, triggers) for k in range(N_LINKS)]
    descriptors = host.descriptors()
    enable_ps = min((t for t, a, d in host.good if a == 0x010001 and d & 1), default=None)

    outputs = [[], []]
    in_force, named, used, queue_head, prt, waited = None, None, 0, 0, 0, False
    head_since = descriptors[0]["time"] if descriptors else 0
    acknowledged = {}
    uses = []
    for index, trigger in enumerate(triggers):
        time_ps = trigger["time"]
        for link in links:
            link.at_line_start(index)
        board_count = prt + 1
        flags = (int(trigger["missing"]) << frames.FLAG_MISSING_TRIGGER) | (int(trigger["ignored"]) << frames.FLAG_IGNORED_EDGE)

        # the dwell named at the previous trigger comes into force
        if named is not None and named is not in_force:
            in_force, used = named, 0
            queue_head += 1
            head_since = time_ps
            prt = in_force["first_prt"]
            if prt != board_count:
                flags |= 1 << frames.FLAG_PRT_MISMATCH
        else:
            if in_force is not None and used >= in_force["prts"]:
                flags |= 1 << frames.FLAG_UNDERRUN
            prt = board_count
        uses.append((time_ps, in_force["seq"] if in_force else 0))
        enabled = enable_ps is not None and enable_ps < time_ps
        line = in_force is not None and enabled
        if line:
            used += 1

        # every receiver takes the queued message a fixed time after the board starts to send it
        choice_ps = choice_time(time_ps)
        head = descriptors[queue_head] if queue_head < len(descriptors) else None
        if head is not None and head["time"] < choice_ps:
            acknowledged.setdefault(head["seq"], max(head["time"], head_since) + ACK_DELAY_PS)
        boundary = in_force is None or used >= in_force["prts"]
        ready = enable_ps is not None and enable_ps < choice_ps and boundary and head is not None and \
            head["time"] < choice_ps
        take = ready and (waited or acknowledged[head["seq"]] < choice_ps)
        waited = ready and not take
        named = head if take else in_force

        if not line:
            for link in links:
                link.during_line(index)
            continue

        mask = sum(1 << k for k, link in enumerate(links) if not link.live)
        ctx = frames.LineContext(prt_count=prt, dwell=in_force["dwell"], wset_h=in_force["wset_h"],
                                 wset_v=in_force["wset_v"], reference=in_force["reference"],
                                 window_start=in_force["window_start"], link_mask=mask, flags=flags)
        n0 = receivers.first_sample(time_ps, 0)
        zero_from, end_mask, zeros, during = [], mask, 0, 0
        for k, link in enumerate(links):
            if mask >> k & 1:
                link.during_line(index)
                zero_from.append(None)
                continue
            point, misaligned = link.during_line(index)
            zero_from.append(point)
            lost = window_losses(receivers, k, n0, ctx.window_start, point)
            zeros += 8 * lost
            if lost:
                end_mask |= 1 << k
            if misaligned:
                during |= 1 << frames.FLAG_MISALIGNED
        weights, references = host.memories(time_ps)
        gates = expected_gates(receivers, n0, ctx.window_start, zero_from, weights, references, ctx)

        start_ps = time_ps + LINE_START_DELAY_PS
        for pol in range(2):
            bodies = [frames.line_start_body(pol, ctx)]
            bodies += [frames.gate_body(g, gates[pol][0][:, g], gates[pol][1][:, g]) for g in range(1024)]
            bodies.append(frames.line_end_body(pol, prt, end_mask, zeros, flags | during))
            for position, body in enumerate(bodies):
                outputs[pol].append([start_ps + position * PERIOD_PS, body, 1])

    if corrupt:
        corrupt(outputs, acks)
    with open(os.path.join(case_dir, "host_ack.txt"), "w") as handle:
        for time_ps, address, data, status in acks:
            handle.write("%d %06x %08x %d\n" % (time_ps, address, data, status))
    casefiles.write_triggers(os.path.join(case_dir, "trig_seen.txt"), pulses, "emulated")
    for k in range(N_LINKS):
        with open(os.path.join(case_dir, "rx%d_ack.txt" % k), "w") as handle:
            for seq, time_ps in sorted(acknowledged.items(), key=lambda item: item[1]):
                handle.write("%d apply %d %d\n" % (time_ps, seq, seq))
        with open(os.path.join(case_dir, "rx%d_dwell.txt" % k), "w") as handle:
            for time_ps, seq in uses:
                handle.write("%d use %d %d\n" % (time_ps, seq, seq))
    for pol, name in enumerate(("out_h.txt", "out_v.txt")):
        with open(os.path.join(case_dir, name), "w") as handle:
            for time_ps, body, crc_ok in outputs[pol]:
                handle.write("%d %s %d\n" % (time_ps, " ".join("%04x" % w for w in body), crc_ok))
    return outputs


def main():
    parser = argparse.ArgumentParser(description="write the testbench output files of a case from the model")
    parser.add_argument("--case", required=True, help="case directory")
    emulate(parser.parse_args().case)


if __name__ == "__main__":
    main()
