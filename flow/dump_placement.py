import json
import os

placement = []
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    placement.append([name, cell.type, loc.x, loc.y])

# capacity of every site type by grid location, for per-region utilisation
capacity = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        continue
    loc = ctx.getBelLocation(bel)
    key = f"{kind}/{loc.x}/{loc.y}"
    capacity[key] = capacity.get(key, 0) + 1

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    json.dump({"cells": placement, "capacity": capacity}, handle)

# routed delay of every net to each of its sinks, and the clock of every clocked cell, for the
# crossing report (flow/crossing_report.py); written only when ROUTING_OUT names a file
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK")
routing_out = os.environ.get("ROUTING_OUT")
if routing_out:
    nets = []
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        sinks = []
        for user in net.users:
            sinks.append([user.cell.name, user.port, round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 3)])
        nets.append([name, driver.cell.name, driver.port, sinks])
    cells = {}
    for name, cell in ctx.cells:
        clocks = {}
        for port_name, port in cell.ports:
            if port.net is not None and port_name in CLOCK_PORTS:
                clocks[port_name] = port.net.name
        cells[name] = [cell.type, clocks]
    with open(routing_out, "w") as handle:
        json.dump({"nets": nets, "cells": cells}, handle)
