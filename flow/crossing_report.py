#!/usr/bin/env python3
import argparse
import json
import re
import sys
import threading
from pathlib import Path

# nextpnr-ecp5 0.11, speed grade 7, as printed in its detailed timing reports
LUT_DELAY = 0.21
CARRY_DELAY = 0.40
# assumed figure, not read from a report
MULTIPLIER_DELAY = 4.0
CLOCK_TO_OUT = {"TRELLIS_FF": 0.46, "TRELLIS_COMB": 0.46, "IOLOGIC": 0.46, "SIOLOGIC": 0.46,
                "DP16KD": 0.84, "MULT18X18D": 0.84}
SETUP = 0.36
# the cross-clock figures of the nextpnr log include the endpoint's setup, and its LUT delay is 0.208 ns
NEXTPNR_MARGIN = SETUP + 0.10

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK",
               "CLKI", "ECLKI", "CLKFB"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "DCSC": "CLK0"}
DPRAM_WRITE = re.compile(r"^(WD|WAD\d|WRE)$")
DPRAM_READ = {"A", "B", "C", "D"}
EBR_PORT = re.compile(r"^(?:DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*$")
# clock control inputs, timed against the clock they control
CONTROL_PORTS = {"ECLKSYNCB": ("STOP", "ECLKI"), "CLKDIVF": ("RST", "CLKI")}

COLUMNS = ["group", "method", "from", "to", "source", "destination", "port", "logic", "bound", "reason"]
PLAIN_BOUNDS = ("1 dst", "min")


class Failure(Exception):
    pass


def read_table(path):
    rules = []
    header = None
    section = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            section = line.lstrip("# ").strip()
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:len(COLUMNS)] != COLUMNS:
                raise Failure(f"{path}:{number}: header must begin {' '.join(COLUMNS)}")
            continue
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} needed")
        rule = dict(zip(header, fields))
        rule["line"] = number
        rule["section"] = section
        if rule["logic"] not in ("no", "inverter", "yes"):
            raise Failure(f"{path}:{number}: logic must be no, inverter or yes, not {rule['logic']!r}")
        # "+ request A to B" adds the routed delay from register A to register B in the hierarchy of the
        # path's source register, for a word that loads on the edge that raises A
        bound = re.fullmatch(r"(\d+ (?:src|dst)(?: \+ \d+ (?:src|dst))*)(?: \+ request (\S+) to (\S+))?|min|\d+(\.\d+)? ns",
                             rule["bound"])
        if bound is None:
            raise Failure(f"{path}:{number}: bound {rule['bound']!r} is not 'N dst', 'N src + M dst', "
                          "'N dst + request A to B', 'min' or 'X ns'")
        rule["periods"] = bound.group(1)
        rule["request"] = bound.group(2, 3) if bound.group(2) else None
        if (rule["logic"] != "no" or rule["bound"] not in PLAIN_BOUNDS) and not rule["reason"].strip():
            raise Failure(f"{path}:{number}: logic {rule['logic']} and bound {rule['bound']} need a reason")
        try:
            for key in ("from", "to", "source", "destination", "port"):
                rule[key + "_re"] = re.compile(rule[key])
        except re.error as error:
            raise Failure(f"{path}:{number}: {error}")
        rule["hits"] = 0
        rules.append(rule)
    if not rules:
        raise Failure(f"{path}: no crossing listed")
    return rules


def clock_name(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return name.removeprefix("core.")


def read_periods(report, lpf, clocks_sv, design):
    periods = {}
    if clocks_sv:
        text = Path(clocks_sv).read_text()
        for instance in re.split(r"\)\s*;", text):
            for output, mhz in re.findall(r'FREQUENCY_PIN_(CLKO\w+)\s*=\s*"([\d.]+)"', instance):
                bound = re.search(r"\." + output + r"\((\w+)\)", instance)
                if bound:
                    periods[bound.group(1)] = 1000.0 / float(mhz)
    for name in lpf:
        for pin, mhz in re.findall(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', Path(name).read_text()):
            periods[pin] = 1000.0 / float(mhz)
    if report:
        for net, figures in json.loads(Path(report).read_text()).get("fmax", {}).items():
            name = design.clock(net)
            periods[name] = 1000.0 / figures["constraint"]
    return periods


def read_wide_ebrs(netlist):
    # a block ram in its 36-bit mode writes through both data inputs on the A clock and reads both
    # data outputs on the B clock, which the routed dump cannot tell
    wide = set()
    for module in json.loads(Path(netlist).read_text())["modules"].values():
        for name, cell in module.get("cells", {}).items():
            width = cell.get("parameters", {}).get("DATA_WIDTH_A", "0")
            if cell["type"] == "PDPW16KD" or (cell["type"] == "DP16KD" and int(str(width), 2) == 36):
                wide.add(name)
    return wide


def read_nextpnr(log, design, periods):
    # the last figures of the log are the routed ones
    text = Path(log).read_text()
    if "Max frequency for clock" not in text:
        raise Failure(f"{log}: no timing summary")
    for mhz, net in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", text):
        periods.setdefault(design.clock(net), 1000.0 / float(mhz))
    pairs = {}
    for found in re.finditer(r"Max delay (?:posedge|negedge) (\S+)\s+-> (?:posedge|negedge) (\S+)\s*: ([\d.]+) ns", text):
        pair = tuple(design.clock(n) for n in found.group(1, 2))
        if pair[0] != pair[1]:
            pairs[pair] = float(found.group(3))
    return pairs


class Design:
    def __init__(self, routing, wide_ebrs=None):
        self.wide_ebrs = wide_ebrs
        data = json.loads(Path(routing).read_text())
        if "nets" not in data or "cells" not in data:
            raise Failure(f"{routing}: no nets or cells section")
        self.cells = {name: value[0] for name, value in data["cells"].items()}
        self.cell_clocks = {name: dict(value[1]) for name, value in data["cells"].items()}
        self.nets = {}
        self.inputs = {}
        for name, cell, port, sinks in data["nets"]:
            if cell not in self.cells:
                raise Failure(f"{routing}: net {name} driven by cell {cell} of no type")
            self.nets[name] = (cell, port, sinks)
            for sink, sink_port, delay in sinks:
                self.inputs.setdefault(sink, []).append((sink_port, name, delay))
                if sink_port in CLOCK_PORTS:
                    self.cell_clocks.setdefault(sink, {})[sink_port] = name
        for cell in self.inputs:
            if cell not in self.cells:
                raise Failure(f"{routing}: cell {cell} has no type")
        self.roots = {}

    def root(self, net):
        seen = set()
        while net in self.nets and net not in seen:
            seen.add(net)
            cell, port, _ = self.nets[net]
            through = CLOCK_BUFFERS.get(self.cells[cell])
            if through is None:
                break
            upstream = [name for port, name, _ in self.inputs.get(cell, []) if port == through]
            if not upstream:
                break
            net = upstream[0]
        return net

    def clock(self, net):
        # a net that the routed dump does not hold (a name from a report or log) is its own root
        if net not in self.roots:
            self.roots[net] = clock_name(self.root(net))
        return self.roots[net]

    def is_dpram(self, cell):
        return self.cells[cell] == "TRELLIS_COMB" and "WCK" in self.cell_clocks.get(cell, {})

    def port_clock(self, cell, port):
        kind = self.cells[cell]
        clocks = self.cell_clocks.get(cell, {})
        if kind == "TRELLIS_FF":
            net = clocks.get("CLK")
        elif kind == "TRELLIS_COMB":
            net = clocks.get("WCK")
        elif kind == "DP16KD":
            side = EBR_PORT.match(port)
            if side is None:
                raise Failure(f"{cell}.{port}: block ram port of no side")
            if self.wide_ebrs is None:
                raise Failure(f"{cell}: block ram mode unknown without the synthesized netlist")
            letter = side.group(1)
            if cell in self.wide_ebrs:
                letter = "A" if re.match(r"DI|ADA|CEA|CSA|WEA", port) else "B"
            net = clocks.get("CLK" + letter)
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            net = clocks.get("CLK")
        elif kind == "MULT18X18D":
            used = {self.clock(n) for p, n in clocks.items() if p.startswith("CLK")}
            if len(used) > 1:
                raise Failure(f"{cell}: multiplier with clocks {sorted(used)}, register of {port} unknown")
            net = next(iter(clocks.values()), None)
        elif kind in CONTROL_PORTS:
            net = clocks.get(CONTROL_PORTS[kind][1])
        else:
            net = None
        return None if net is None else self.clock(net)

    def is_register(self, cell):
        kind = self.cells[cell]
        if kind == "TRELLIS_COMB":
            return self.is_dpram(cell)
        return kind in CLOCK_TO_OUT and bool(self.cell_clocks.get(cell))

    def is_combinational(self, cell):
        kind = self.cells[cell]
        if kind == "MULT18X18D":
            return not self.cell_clocks.get(cell)
        return kind in ("TRELLIS_COMB", "TRELLIS_RAMW")

    def is_gate(self, cell):
        # a gate has two or more varying inputs, because a cell of one (an inverter or a buffer) cannot glitch
        if "$CCU2_COMB" in cell or self.cells[cell] == "MULT18X18D":
            return True
        varying = {net for port, net, _ in self.inputs.get(cell, []) if self.inputs.get(self.nets[net][0])
                   or self.cells[self.nets[net][0]] not in ("TRELLIS_COMB", "TRELLIS_RAMW")}
        return len(varying) > 1

    def is_clock_net(self, net):
        _, _, sinks = self.nets[net]
        return any(port in CLOCK_PORTS for _, port, _ in sinks)

    def cell_delay(self, cell):
        if self.cells[cell] == "TRELLIS_RAMW":
            return 0.0
        if self.cells[cell] == "MULT18X18D":
            return MULTIPLIER_DELAY
        return CARRY_DELAY if "$CCU2_COMB" in cell else LUT_DELAY

    def two_clock_rams(self):
        rams = []
        for cell, kind in self.cells.items():
            clocks = self.cell_clocks.get(cell, {})
            if kind == "DP16KD" and "CLKA" in clocks and "CLKB" in clocks:
                pair = (self.clock(clocks["CLKA"]), self.clock(clocks["CLKB"]))
                if pair[0] != pair[1]:
                    rams.append((cell,) + pair)
        return sorted(rams)

    def endpoints(self):
        for cell, ports in self.inputs.items():
            kind = self.cells[cell]
            for port, net, delay in ports:
                if port in CLOCK_PORTS:
                    continue
                if kind == "TRELLIS_COMB":
                    if not (self.is_dpram(cell) and DPRAM_WRITE.match(port)):
                        continue
                elif kind in CONTROL_PORTS:
                    if port != CONTROL_PORTS[kind][0]:
                        continue
                elif not self.is_register(cell):
                    continue
                yield cell, port, net, delay


class Tracer:
    def __init__(self, design):
        self.design = design
        self.arrivals = {}
        self.paths = {}

    def start(self, net):
        # the clock and clock-to-out of a net driven by a register or an asynchronous source
        design = self.design
        cell, port, _ = design.nets[net]
        kind = design.cells[cell]
        if design.is_register(cell):
            clock = design.port_clock(cell, port)
            if clock is None:
                raise Failure(f"{cell}.{port}: register output of no clock")
            return clock, CLOCK_TO_OUT[kind]
        if design.is_combinational(cell):
            return None
        if design.is_clock_net(net) or kind in CLOCK_BUFFERS:
            return design.clock(net), 0.0
        return "async", 0.0

    def fanin(self, net):
        design = self.design
        cell, port, _ = design.nets[net]
        if not design.is_combinational(cell):
            return []
        ports = design.inputs.get(cell, [])
        if design.is_dpram(cell):
            ports = [entry for entry in ports if entry[0] in DPRAM_READ]
        return ports

    def clocks(self, net):
        if net in self.arrivals:
            return self.arrivals[net]
        self.arrivals[net] = frozenset()
        result = set()
        origin = self.start(net)
        if origin is not None:
            result.add(origin[0])
        for _, upstream, _ in self.fanin(net):
            result |= self.clocks(upstream)
        self.arrivals[net] = frozenset(result)
        return self.arrivals[net]

    def sources(self, net, local):
        # worst delay, its path and the most combinational cells from every register of another clock
        key = (net, local)
        if key in self.paths:
            return self.paths[key]
        self.paths[key] = {}
        found = {}
        design = self.design
        cell, port, _ = design.nets[net]
        origin = self.start(net)
        if origin is not None and origin[0] != local:
            found[(cell, port, origin[0])] = (origin[1], 0, 0, ((cell, port, net, 0.0),))
        fanin = self.fanin(net)
        if fanin:
            step = design.cell_delay(cell)
            logic = 0 if design.cells[cell] == "TRELLIS_RAMW" else 1
            gate = 1 if logic and design.is_gate(cell) else 0
            for _, upstream, delay in fanin:
                if self.clocks(upstream) - {local}:
                    for source, (total, cells, gates, path) in self.sources(upstream, local).items():
                        candidate = (total + delay + step, cells + logic, gates + gate,
                                     path + ((cell, port, net, delay),))
                        if source not in found:
                            found[source] = candidate
                        else:
                            best = found[source]
                            chosen = candidate if candidate[0] > best[0] else best
                            found[source] = (chosen[0], max(best[1], candidate[1]), max(best[2], candidate[2]),
                                             chosen[3])
        self.paths[key] = found
        return found


def bound_of(rule, source_period, destination_period, request=None, instance=""):
    bound = rule["bound"]
    if bound.endswith(" ns"):
        return float(bound[:-3]), bound
    if bound == "min":
        return min(source_period, destination_period) - SETUP, f"min(Tsrc, Tdst) - {SETUP:.2f}"
    total = 0.0
    terms = rule["periods"].split(" + ")
    for term in terms:
        count, side = term.split()
        total += int(count) * (source_period if side == "src" else destination_period)
    formula = " + ".join(f"{t.split()[0]} x T{t.split()[1]}" for t in terms)
    if request is not None:
        total += request["delay"]
        formula += f" + request of {instance or 'top'} {request['delay']:.2f}"
    return total - SETUP, f"{formula} - {SETUP:.2f}"


def instance_of(rule, crossing):
    # the hierarchy of the source register, from the name that the line's source pattern matches
    for name in (crossing["source"], crossing["source_net"]):
        if rule["source_re"].search(name):
            return name.rsplit(".", 1)[0] if "." in name else ""
    return ""


def is_named(name, base):
    return name == base or name.startswith(base + "_TRELLIS_") or name.startswith(base + "[")


def request_path(crossings, crossing, instance, names):
    # a held word is paired with the request of its own instance, between the same two clocks
    prefix = instance + "." if instance else ""
    start, end = (prefix + name for name in names)
    found = [other for other in crossings
             if other["from"] == crossing["from"] and other["to"] == crossing["to"]
             and (is_named(other["source"], start) or is_named(other["source_net"], start))
             and is_named(other["destination"], end)]
    return min(found, key=lambda other: other["delay"]) if found else None


def find_crossings(design, tracer):
    crossings = []
    for cell, port, net, delay in design.endpoints():
        local = design.port_clock(cell, port)
        if local is None:
            raise Failure(f"{cell}.{port}: clock unknown")
        if not tracer.clocks(net) - {local}:
            continue
        for (source, source_port, remote), (total, cells, gates, path) in tracer.sources(net, local).items():
            # a pin's own input register is timed with its interface
            if design.cells[source] == "TRELLIS_IO" and design.cells[cell] in ("IOLOGIC", "SIOLOGIC"):
                continue
            crossings.append({
                "source": source, "source_port": source_port, "source_net": path[0][2], "from": remote,
                "destination": cell, "port": port, "net": net, "to": local,
                "delay": total + delay, "cells": cells, "gates": gates, "path": path + ((cell, port, net, delay),)})
    return crossings


def match(rules, crossing):
    for rule in rules:
        if (rule["from_re"].fullmatch(crossing["from"]) and rule["to_re"].fullmatch(crossing["to"])
                and (rule["source_re"].search(crossing["source"]) or rule["source_re"].search(crossing["source_net"]))
                and (rule["destination_re"].search(crossing["destination"])
                     or rule["destination_re"].search(crossing["net"]))
                and rule["port_re"].fullmatch(crossing["port"])):
            return rule
    return None


def classify(crossings, rules, periods):
    # one group for each table line and clock pair
    groups = {}
    failures = []
    requests = {}
    for crossing in crossings:
        rule = match(rules, crossing)
        if rule is None:
            failures.append(("not listed", crossing))
            continue
        rule["hits"] += 1
        for clock in (crossing["from"], crossing["to"]):
            if clock != "async" and clock not in periods:
                raise Failure(f"clock {clock}: period unknown")
        instance, request = None, None
        if rule["request"]:
            instance = instance_of(rule, crossing)
            key = (instance, crossing["from"], crossing["to"], rule["request"])
            if key not in requests:
                requests[key] = request_path(crossings, crossing, instance, rule["request"])
            request = requests[key]
        limit, formula = bound_of(rule, periods.get(crossing["from"], float("inf")), periods[crossing["to"]],
                                  request, instance)
        group = groups.setdefault((rule["line"], crossing["from"], crossing["to"], instance), {
            "rule": rule, "from": crossing["from"], "to": crossing["to"], "bound": limit, "formula": formula,
            "instance": instance, "destinations": set(), "paths": 0, "worst": None, "cells": 0, "failed": False})
        group["destinations"].add((crossing["destination"], crossing["port"]))
        group["paths"] += 1
        group["cells"] = max(group["cells"], crossing["cells"])
        if group["worst"] is None or crossing["delay"] > group["worst"]["delay"]:
            group["worst"] = crossing
        if (rule["logic"] == "no" and crossing["cells"] > 0) or (rule["logic"] == "inverter" and crossing["gates"] > 0):
            kind = "gates" if crossing["gates"] else "inverters"
            failures.append((f"logic before the synchronizer ({kind})", crossing))
            group["failed"] = True
        if rule["request"] and request is None:
            # without the request the held word has no bound to meet
            start, end = rule["request"]
            failures.append((f"request path not found ({instance or 'top'}: {start} to {end})", crossing))
            group["failed"] = True
            group["formula"] = f"no request of {instance or 'top'}, {formula}"
            continue
        crossing["bound"] = limit
        if crossing["delay"] > limit:
            failures.append(("over the bound", crossing))
            group["failed"] = True
    return groups, failures


def describe(crossing):
    # one line per cell, with the routed delay of the net that reaches it
    return "\n".join(f"{delay:7.3f} ns  {cell}.{port}" for cell, port, net, delay in crossing["path"])


def markdown_table(heading, rows):
    lines = ["| " + " | ".join(heading) + " |", "|" + "---|" * len(heading)]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routing")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report-json", help="nextpnr --report file, for the clock constraints")
    parser.add_argument("--lpf", nargs="*", default=[])
    parser.add_argument("--clocks-sv")
    parser.add_argument("--log", help="nextpnr log, whose cross-clock figures must agree with this report")
    parser.add_argument("--netlist", help="synthesized netlist, for the mode of each block ram")
    parser.add_argument("--markdown", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    optional = (args.report_json, args.clocks_sv, args.log, args.netlist)
    for name in [args.routing, args.table] + args.lpf + [n for n in optional if n]:
        if not Path(name).exists():
            raise Failure(f"{name}: missing")
    rules = read_table(args.table)
    design = Design(args.routing, read_wide_ebrs(args.netlist) if args.netlist else None)
    periods = read_periods(args.report_json, args.lpf, args.clocks_sv, design)
    nextpnr = read_nextpnr(args.log, design, periods) if args.log else {}

    crossings = find_crossings(design, Tracer(design))
    groups, failures = classify(crossings, rules, periods)

    # findings without a single path
    others = []
    for rule in rules:
        if rule["hits"] == 0:
            others.append(f"listed but not found: line {rule['line']} ({rule['group']}, {rule['from']} to {rule['to']})")
    worst_by_pair = {}
    for crossing in crossings:
        pair = (crossing["from"], crossing["to"])
        worst_by_pair[pair] = max(worst_by_pair.get(pair, 0.0), crossing["delay"])
    for (remote, local), figure in sorted(nextpnr.items()):
        mine = worst_by_pair.get((remote, local))
        if mine is None:
            others.append(f"missed by this report: nextpnr times {remote} to {local} at {figure:.2f} ns")
        elif figure > mine + NEXTPNR_MARGIN:
            others.append(f"longer in nextpnr: {remote} to {local}, {figure:.2f} ns against {mine:.2f} ns here")

    # failing paths by reason and by the registers at both ends, bit indices left out
    failed_groups = {}
    for reason, crossing in failures:
        ends = tuple(re.sub(r"(_TRELLIS_FF_Q\w*|\$\w+|\[\d+\])+$", "", crossing[end])
                     for end in ("source", "destination"))
        failed_groups.setdefault((reason, crossing["from"], crossing["to"]) + ends, []).append(crossing)

    # one row for each table line, at the clock pair of least slack
    rows = []
    for rule in rules:
        mine = [group for group in groups.values() if group["rule"] is rule]
        if not mine:
            continue
        tightest = min(mine, key=lambda group: group["bound"] - group["worst"]["delay"])
        rows.append([rule["group"], rule["method"], str(len({(group["from"], group["to"]) for group in mine})),
                     str(sum(len(group["destinations"]) for group in mine)),
                     f"{tightest['worst']['delay']:.2f}", f"{tightest['bound']:.2f}",
                     str(max(group["cells"] for group in mine)),
                     "FAIL" if any(group["failed"] for group in mine) else "pass"])
    heading = ["Crossing", "Method", "Clock pairs", "Bits", "Worst ns", "Bound ns", "Logic", "Result"]
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(value.ljust(widths[i]) for i, value in enumerate(row)).rstrip())

    sections = {}
    for rule in rules:
        section = sections.setdefault(rule["section"], {"lines": 0, "pairs": set(), "bits": 0, "paths": 0})
        section["lines"] += 1
    for group in groups.values():
        section = sections[group["rule"]["section"]]
        section["pairs"].add((group["rule"]["line"], group["from"], group["to"]))
        section["bits"] += len(group["destinations"])
        section["paths"] += group["paths"]

    with open(args.markdown, "w") as handle:
        handle.write(f"# Clock crossings{' of ' + args.run if args.run else ''}\n\n")
        handle.write(f"Routed design `{args.routing}`, crossing table `{args.table}`. "
                     f"{len(crossings)} paths end in {len(groups)} crossings of {len(rules)} table lines, "
                     f"with {len(failures) + len(others)} failures.\n\n")
        handle.write(f"A delay is the source's clock-to-out, the routed net delays and {LUT_DELAY:.2f} ns per LUT "
                     f"or {CARRY_DELAY:.2f} ns per carry cell. Every bound is less a setup of {SETUP:.2f} ns. "
                     "Logic is the most combinational cells on a path.\n\n")
        handle.write(markdown_table(["Group", "Table lines", "Clock pairs", "Bits", "Paths"],
                                    [[name or "(none)", str(s["lines"]), str(len(s["pairs"])), str(s["bits"]),
                                      str(s["paths"])] for name, s in sections.items()]))
        handle.write(markdown_table(heading, rows))
        if nextpnr:
            handle.write("## Worst delay by clock pair\n\nnextpnr adds the endpoint's setup to its figures.\n\n")
            handle.write(markdown_table(["From", "To", "This report ns", "nextpnr ns"], [
                [remote, local, f"{worst_by_pair[(remote, local)]:.2f}" if (remote, local) in worst_by_pair
                 else "none", f"{figure:.2f}"] for (remote, local), figure in sorted(nextpnr.items())]))
        rams = design.two_clock_rams()
        if rams:
            handle.write("## Block RAMs with two clocks\n\nTheir words cross inside the array, which the FIFO "
                         "pointers above protect, so they are not paths here.\n\n")
            handle.write(markdown_table(["Block RAM", "Port A clock", "Port B clock"], [list(ram) for ram in rams]))
        handle.write("## Every clock pair\n\n")
        ordered = sorted(groups.values(), key=lambda group: (group["rule"]["line"], group["from"], group["to"]))
        handle.write(markdown_table(["Crossing", "From", "To", "Bits", "Worst ns", "Bound", "Logic", "Result"], [
            [group["rule"]["group"], group["from"], group["to"], str(len(group["destinations"])),
             f"{group['worst']['delay']:.2f}", f"{group['formula']} = {group['bound']:.2f}", str(group["cells"]),
             "FAIL" if group["failed"] else "pass"] for group in ordered]))
        handle.write("## Worst path of each crossing\n\nEach line gives the routed delay of the net into a cell "
                     "and the cell's pin.\n\n")
        for group in ordered:
            handle.write(f"{group['rule']['group']}, {group['from']} to {group['to']}, "
                         f"{group['worst']['delay']:.2f} ns:\n\n```\n{describe(group['worst'])}\n```\n\n")
        if failures or others:
            handle.write("## Failures\n\n")
            if others:
                handle.write("".join(f"- {line}\n" for line in others) + "\n")
            for (reason, remote, local, _, _), members in failed_groups.items():
                worst = max(members, key=lambda crossing: crossing["delay"])
                handle.write(f"{reason}: {remote} to {local}, {len(members)} paths, worst {worst['delay']:.2f} ns\n\n"
                             f"```\n{describe(worst)}\n```\n\n")

    for line in others:
        print(f"FAIL {line}")
    for (reason, remote, local, _, _), members in failed_groups.items():
        worst = max(members, key=lambda crossing: crossing["delay"])
        against = f" against {worst['bound']:.2f} ns" if "bound" in worst else ""
        print(f"FAIL {reason}: {remote} to {local}, {len(members)} paths, worst {worst['delay']:.2f} ns{against} "
              f"{worst['source']}.{worst['source_port']} -> {worst['destination']}.{worst['port']}")
    for name, section in sections.items():
        print(f"{name or '(none)'}: {section['lines']} table lines, {len(section['pairs'])} clock pairs, "
              f"{section['bits']} bits, {section['paths']} paths")
    print(f"crossing-report: {len(crossings)} paths in {len(groups)} crossings, "
          f"{len(failures) + len(others)} failures, report in {args.markdown}")
    return 1 if failures or others else 0


def run(result):
    try:
        result.append(main())
    except Failure as error:
        print(f"crossing-report: FAIL {error}")
    except Exception as error:
        print(f"crossing-report: FAIL {type(error).__name__}: {error}")


if __name__ == "__main__":
    # deep logic cones are followed by recursion
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=run, args=(result,))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
