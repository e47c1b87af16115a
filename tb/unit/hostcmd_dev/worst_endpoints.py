# run by nextpnr after routing: the worst endpoints of one clock from the routed net delays and
# fixed cell delays, because nextpnr reports only one path per clock. Against nextpnr's own worst
# path the slack agrees within about 0.1 ns, and long carry chains read up to 0.3 ns pessimistic.
# ENDPOINT_CLOCK (part of the clock net's name), ENDPOINT_OUT and ENDPOINT_COUNT set the run
import os
import re

CLOCK = os.environ.get("ENDPOINT_CLOCK", "clk_host")
OUT = os.environ.get("ENDPOINT_OUT", "endpoints.txt")
COUNT = int(os.environ.get("ENDPOINT_COUNT", "10"))

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "WCK", "SCLK", "ECLK")
CLOCK_TO_Q = {"TRELLIS_FF": 0.46, "DP16KD": 5.05}
OUTPUT_REGISTER = 0.84
SETUP = {"LSR": 0.36}
LUT_DELAY = 0.21
CARRY_DELAY = 0.06

period = None
for name, fmax in ctx.timing_result.clock_fmax:
    if CLOCK in name:
        period = 1000.0 / fmax.constraint
if period is None:
    raise SystemExit(f"worst_endpoints: no clock matching {CLOCK}")


def pairs(mapping):
    # the port map's iterator has no __iter__ of its own
    items = mapping.__iter__()
    while True:
        try:
            yield next(items)
        except StopIteration:
            return


def ports(cell):
    return list(pairs(cell.ports))


def port_net(cell, port):
    for name, info in ports(cell):
        if name == port:
            return info.net
    return None


def clock_nets(cell):
    found = []
    for port, info in ports(cell):
        if port in CLOCK_PORTS and info.net is not None:
            found.append(info.net.name)
    return found


def is_sequential(cell):
    return cell.type in ("TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA") or \
        (cell.type == "TRELLIS_COMB" and port_net(cell, "WCK") is not None)


def in_clock(cell):
    return any(CLOCK in net for net in clock_nets(cell))


def base_name(name):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    return name


def direction(info):
    return "out" if "OUT" in str(info.type) else "in"


# arrival at each (cell, output port), with the worst predecessor for the path
arrival = {}
previous = {}
levels = {}

outputs_of = {}
for name, cell in ctx.cells:
    outputs_of[name] = [p for p, info in ports(cell) if direction(info) == "out" and info.net is not None]


def net_delay(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


order = []
sources = []
for name, cell in ctx.cells:
    if is_sequential(cell):
        if in_clock(cell) and cell.type in CLOCK_TO_Q:
            delay = CLOCK_TO_Q[cell.type]
            if any("OUTREG" in str(value) for key, value in pairs(cell.params) if "REGMODE" in str(key)):
                delay = OUTPUT_REGISTER
            for port in outputs_of[name]:
                arrival[(name, port)] = delay
                levels[(name, port)] = (0, 0)
                sources.append((name, port))

# relax through combinational cells breadth first; a comb cell's outputs depend on all its inputs
pending = list(sources)
comb_input_arrival = {}
while pending:
    next_pending = []
    for key in pending:
        cell_name, port = key
        net = port_net(ctx.cells[cell_name], port)
        for user in pairs(net.users):
            sink = user.cell
            if sink is None or is_sequential(sink) or sink.type != "TRELLIS_COMB":
                continue
            time = arrival[key] + net_delay(net, user)
            carry = user.port == "FCI"
            for out in outputs_of[sink.name]:
                delay = CARRY_DELAY if carry and out == "FCO" else LUT_DELAY
                lut, chain = levels[key]
                step = (lut, chain + 1) if out == "FCO" or carry else (lut + 1, chain)
                candidate = time + delay
                if candidate > arrival.get((sink.name, out), -1.0) + 1e-9:
                    arrival[(sink.name, out)] = candidate
                    previous[(sink.name, out)] = key
                    levels[(sink.name, out)] = step
                    next_pending.append((sink.name, out))
    pending = next_pending

# endpoints: inputs of registers in the clock
endpoints = []
for name, cell in ctx.cells:
    if not (is_sequential(cell) and in_clock(cell)):
        continue
    for port, info in ports(cell):
        if direction(info) != "in" or port in CLOCK_PORTS or info.net is None:
            continue
        net = info.net
        if net.driver.cell is None:
            continue
        key = (net.driver.cell.name, net.driver.port)
        if key not in arrival:
            continue
        user = [u for u in pairs(net.users) if u.cell is not None and u.cell.name == name and u.port == port]
        if not user:
            continue
        total = arrival[key] + net_delay(net, user[0]) + SETUP.get(port, 0.0)
        endpoints.append((period - total, name, port, key))

endpoints.sort()
seen = set()
lines = [f"clock {CLOCK}, period {period:.3f} ns; slack from routed net delays and fixed cell delays"]
for slack, name, port, key in endpoints:
    group = base_name(name)
    if group in seen:
        continue
    seen.add(group)
    path = [key]
    while path[-1] in previous:
        path.append(previous[path[-1]])
    start = path[-1][0]
    lut, chain = levels[key]
    lines.append(f"{slack:7.3f} ns  {lut} LUT levels, {chain} carry cells  {name}.{port}  from {start}")
    if len(seen) >= COUNT:
        break

with open(OUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
