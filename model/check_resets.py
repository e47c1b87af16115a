"""Soft resets of a top-level case: each SOFT_RESET write against the domain resets the bench logged, and the
register bus accesses against the resets of the domain they went to."""

import argparse
import os
import sys

from . import casefiles
from .casefiles import CaseError

SOFT_RESET = 0x000006
HOST_CYCLE_PS = 8_000
SOFT_HOLD_CYCLES = 16
DOMAINS = {0: "proc", 1: "service", 2: "eth_rx", 3: "sdram", 4: "out_h", 5: "out_v",
           8: "rx0", 9: "rx1", 10: "rx2", 11: "rx3"}
LOGGED = ("proc", "host", "service", "eth_rx", "sdram", "out_h", "out_v", "rx0", "rx1", "rx2", "rx3")
# the hold covers 16 host cycles, and the domain's own synchronizer adds up to three of its cycles
SHORTEST_PS = SOFT_HOLD_CYCLES * HOST_CYCLE_PS - HOST_CYCLE_PS
LONGEST_PS = {"rx0": 400_000, "rx1": 400_000, "rx2": 400_000, "rx3": 400_000}
LONGEST_DEFAULT_PS = SOFT_HOLD_CYCLES * HOST_CYCLE_PS + 4 * HOST_CYCLE_PS + 30_000
# the proc bridge sees its domain's reset through a two-stage synchronizer
BRIDGE_SYNC_PS = 3 * HOST_CYCLE_PS
BUS_DOMAINS = {"proc": "proc", "sdram": "sdram", "host": None}
DOMAIN_RESET = 0x000003
# the bus that reaches each domain, and the host registers of the service domain (marked S)
DOMAIN_BUS = {"proc": "proc", "sdram": "sdram", "service": "host"}
SERVICE_REGISTERS = set(range(0x10, 0x18)) | {0x30, 0x31, 0x32, 0x40, 0x50, 0x51, 0x52, 0x60, 0x61, 0x62, 0x63,
                                             0x70, 0x71, 0x72, 0x73, 0x74}



def read_domain_resets(path):
    """{domain: [(rise, fall)]} of every reset that rises after its domain's first release."""
    resets = {name: [] for name in LOGGED}
    released = set()
    rising = {}
    for number, fields in casefiles.data_lines(path):
        if len(fields) != 3 or fields[1] not in LOGGED or fields[2] not in ("0", "1"):
            raise CaseError("%s:%d: expected 'time_ps domain level'" % (path, number))
        time_ps, name, level = int(fields[0]), fields[1], fields[2] == "1"
        if level and name in released and name not in rising:
            rising[name] = time_ps
        elif not level:
            if name in rising:
                resets[name].append((rising.pop(name), time_ps))
            released.add(name)
    for name, rise in rising.items():
        resets[name].append((rise, 1 << 62))
    return resets


def read_bus(path):
    accesses = []
    for number, fields in casefiles.data_lines(path):
        if len(fields) != 7 or fields[2] not in BUS_DOMAINS:
            raise CaseError("%s:%d: expected 'start_ps ack_ps bus address write status data'" % (path, number))
        accesses.append((int(fields[0]), int(fields[1]), fields[2], int(fields[3], 16), int(fields[4]),
                         int(fields[5]), int(fields[6], 16)))
    return accesses


def soft_writes(writes, acks):
    """(due_ps, ack_ps, bits) of every acknowledged SOFT_RESET write."""
    found = []
    for (due_ps, address, data, _), (ack_ps, ack_address, ack_data, status) in zip(writes, acks):
        if address == SOFT_RESET and not data.startswith("r:") and status == 0 and ack_address == address:
            found.append((due_ps, ack_ps, ack_data))
    return found


def check(case_dir, report, writes=None, acks=None, config=None):
    """Fails on a SOFT_RESET write without its resets, a reset that no write asked for, a reset of the wrong length
    and a bus access whose status does not follow its domain's reset. Returns the domain resets."""
    path = lambda name: os.path.join(case_dir, name)
    try:
        config = config or casefiles.read_config(path("case.cfg"))
        writes = writes if writes is not None else casefiles.read_host(path("host.txt"))
        acks = acks if acks is not None else casefiles.read_host_ack(path("host_ack.txt"))
        resets = read_domain_resets(path("domain_reset.txt"))
        bus = read_bus(path("bus_access.txt"))
    except (CaseError, OSError, ValueError, KeyError) as error:
        report.fail("cannot read the reset logs: %s" % error)
        return None

    requested = soft_writes(writes, acks)
    wanted = sum(1 for _, address, data, _ in writes if address == SOFT_RESET and not data.startswith("r:"))
    if len(requested) != wanted or wanted != config.get("soft_resets", 0):
        report.fail("%d SOFT_RESET writes acknowledged, host.txt has %d and case.cfg %d"
                    % (len(requested), wanted, config.get("soft_resets", 0)))
    first_due = min(t for t, _, _, _ in writes) if writes else 0

    # every write resets each of its domains once, between the write's due time and its answer
    explained = {name: set() for name in LOGGED}
    for due_ps, ack_ps, bits in requested:
        for bit, name in DOMAINS.items():
            if not bits >> bit & 1:
                continue
            inside = [(rise, fall) for rise, fall in resets[name] if due_ps <= rise <= ack_ps]
            if len(inside) != 1:
                report.fail("SOFT_RESET %04x due at %d ps, answered at %d ps: %d resets of %s in between"
                            % (bits, due_ps, ack_ps, len(inside), name))
                continue
            rise, fall = inside[0]
            explained[name].add(rise)
            length = fall - rise
            if not SHORTEST_PS <= length <= LONGEST_PS.get(name, LONGEST_DEFAULT_PS):
                report.fail("%s reset from %d ps lasted %d ps" % (name, rise, length))
            report.note("SOFT_RESET %04x: %s in reset from %d to %d ps (%d ps)" % (bits, name, rise, fall, length))

    # no other domain resets once the host has begun its accesses
    for name in LOGGED:
        for rise, fall in resets[name]:
            if rise >= first_due and rise not in explained[name]:
                report.fail("%s reset from %d to %d ps, which no SOFT_RESET write asked for" % (name, rise, fall))

    # how long after its write each reset began
    for start_ps, ack_ps, name, address, write, status, data in bus:
        if name == "host" and address == SOFT_RESET and write:
            for bit, domain in DOMAINS.items():
                rises = [rise for rise, _ in resets[domain] if rise >= start_ps and data >> bit & 1]
                if rises:
                    report.note("SOFT_RESET %04x written from %d to %d ps: %s reset began %d ps after the write began"
                                % (data, start_ps, ack_ps, domain, rises[0] - start_ps))

    # the first access to a domain after its release, which case.cfg first_access_<domain> bounds
    first_access(resets, explained, bus, config, report)

    # an access that meets its domain in reset is answered with status 1, and only such an access
    for start_ps, ack_ps, name, address, write, status, data in bus:
        domain = BUS_DOMAINS[name]
        if domain is None:
            if address == DOMAIN_RESET and not write:
                domain_reset_read(resets, start_ps, ack_ps, data, report)
            continue
        touched = any(rise <= ack_ps and fall + BRIDGE_SYNC_PS >= start_ps for rise, fall in resets[domain])
        inside = any(rise + BRIDGE_SYNC_PS <= start_ps <= fall for rise, fall in resets[domain])
        kind = "write" if write else "read"
        if status == 1 and not touched:
            report.fail("%s %s of %06x from %d to %d ps got status 1 with its domain out of reset"
                        % (name, kind, address, start_ps, ack_ps))
        elif status != 1 and inside:
            report.fail("%s %s of %06x from %d to %d ps got status %d inside a reset of its domain"
                        % (name, kind, address, start_ps, ack_ps, status))
        if touched:
            report.note("%s %s of %06x from %d to %d ps next to a reset of its domain: status %d"
                        % (name, kind, address, start_ps, ack_ps, status))
    return resets


def first_access(resets, explained, bus, config, report):
    """Notes how soon after each soft reset of proc, sdram and service the next access to that domain began. With
    case.cfg first_access_<domain> N, at least one reset of that domain must be followed by an access that begins
    within N host cycles of its release."""
    for name, bus_name in DOMAIN_BUS.items():
        nearest = None
        for rise, fall in resets[name]:
            if rise not in explained[name]:
                continue
            after = [(start_ps, ack_ps, status) for start_ps, ack_ps, on, address, _, status, _ in bus
                     if on == bus_name and start_ps >= fall and (name != "service" or address in SERVICE_REGISTERS)]
            if not after:
                continue
            start_ps, ack_ps, status = min(after)
            cycles = (start_ps - fall) / HOST_CYCLE_PS
            nearest = cycles if nearest is None else min(nearest, cycles)
            report.note("%s released at %d ps: the next %s access began %d ps (%.1f host cycles) after it and was "
                        "answered with status %d" % (name, fall, bus_name, start_ps - fall, cycles, status))
        limit = config.get("first_access_%s" % name)
        if limit is not None and (nearest is None or nearest > limit):
            report.fail("no %s access began within %d host cycles of a release of %s (nearest %s)"
                        % (bus_name, limit, name, "none" if nearest is None else "%.1f" % nearest))


def domain_reset_read(resets, start_ps, ack_ps, value, report):
    """A DOMAIN_RESET read shows a domain in reset only if its reset overlaps the read, and must show one that
    covers the whole read."""
    for bit, name in DOMAINS.items():
        shown = bool(value >> bit & 1)
        overlaps = any(rise - BRIDGE_SYNC_PS <= ack_ps and fall + BRIDGE_SYNC_PS >= start_ps for rise, fall in resets[name])
        covers = any(rise + BRIDGE_SYNC_PS <= start_ps and ack_ps <= fall for rise, fall in resets[name])
        if shown and not overlaps and start_ps > 0 and any(resets[name]):
            report.fail("DOMAIN_RESET read from %d to %d ps shows %s in reset, which it was not" % (start_ps, ack_ps,
                                                                                                  name))
        elif not shown and covers:
            report.fail("DOMAIN_RESET read from %d to %d ps shows %s out of reset inside its reset"
                        % (start_ps, ack_ps, name))
        elif overlaps:
            report.note("DOMAIN_RESET read from %d to %d ps shows %s %s" % (start_ps, ack_ps, name,
                                                                            "in reset" if shown else "out of reset"))


def main():
    parser = argparse.ArgumentParser(description="check the soft resets of a top-level case run")
    parser.add_argument("--case", required=True)
    args = parser.parse_args()

    class Report:
        def __init__(self):
            self.failures, self.notes = [], []

        def fail(self, message):
            self.failures.append(message)

        def note(self, message):
            self.notes.append(message)

    report = Report()
    check(args.case, report)
    for note in report.notes:
        print(note)
    for failure in report.failures:
        print("FAIL", failure)
    print("%s: %d failures" % (os.path.basename(os.path.normpath(args.case)), len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
