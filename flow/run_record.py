"""Summarises a place-and-route run: clocks, utilisation, floorplan regions and the worst path of each clock.

usage: run_record.py RUN_FOLDER [FLOORPLAN_USED_BY_THE_RUN]"""

import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def load_regions(path):
    source = open(path).read()
    scope = {}
    exec(source.split("MOVABLE")[0], scope)
    return scope["REGIONS"]


def region_of(regions, name):
    best = None
    for region, x0, y0, x1, y1, prefixes in regions:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (region, len(prefix))
    return best[0] if best else None


def main():
    folder = sys.argv[1]
    report = json.load(open(os.path.join(folder, "report.json")))
    lines = ["Clocks", "", "| Clock | Constraint (MHz) | Achieved (MHz) | Result |", "|---|---|---|---|"]
    failing = 0
    for clock, figures in sorted(report["fmax"].items()):
        achieved, constraint = figures["achieved"], figures["constraint"]
        result = "met" if achieved >= constraint else "MISSED"
        failing += result == "MISSED"
        lines.append(f"| {clock} | {constraint:.2f} | {achieved:.2f} | {result} |")

    lines += ["", "Utilisation", "", "| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for kind, figures in sorted(report["utilization"].items()):
        if figures["used"]:
            share = 100.0 * figures["used"] / figures["available"]
            lines.append(f"| {kind} | {figures['used']} | {figures['available']} | {share:.0f}% |")

    placement_path = os.path.join(folder, "placement.json")
    if os.path.isfile(placement_path):
        placement = json.load(open(placement_path))
        floorplan = sys.argv[2] if len(sys.argv) > 2 else os.path.join(HERE, "..", "constraints", "floorplan.py")
        regions = load_regions(floorplan)
        lines += ["", "Floorplan regions (cells of the region's own units / sites inside the rectangle)", "",
                  "| Region | Rows | Columns | LUT | FF | EBR | MULT | Own registers, EBRs and multipliers outside |", "|---|---|---|---|---|---|---|---|"]
        for region, x0, y0, x1, y1, prefixes in regions:
            capacity = {kind: 0 for kind in KINDS}
            for key, count in placement["capacity"].items():
                kind, x, y = key.split("/")
                if kind in capacity and x0 <= int(x) <= x1 and y0 <= int(y) <= y1:
                    capacity[kind] += count
            used = {kind: 0 for kind in KINDS}
            outside = 0
            for name, kind, x, y in placement["cells"]:
                if region_of(regions, name) != region or kind not in used:
                    continue
                used[kind] += 1
                if kind != "TRELLIS_COMB" and not (x0 <= x <= x1 and y0 <= y <= y1):
                    outside += 1
            cells = " | ".join(f"{used[kind]}/{capacity[kind]}" for kind in KINDS)
            lines.append(f"| {region} | {y0}-{y1} | {x0}-{x1} | {cells} | {outside} |")

    lines += ["", "Worst path of each clock", ""]
    for path in report.get("critical_paths", []):
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start, end = steps[0]["from"], steps[-1]["to"]
        lines.append(f"- {path['from']} to {path['to']}: {total:.2f} ns ({routing:.2f} ns routing, "
                     f"{len(steps)} steps) from {start['cell']} at {tuple(start['loc'])} "
                     f"to {end['cell']} at {tuple(end['loc'])}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
