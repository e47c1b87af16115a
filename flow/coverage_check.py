"""Line coverage of the RTL from the top-level cases and the unit benches, checked against a limit."""

import argparse
import collections
import glob
import os
import re
import sys

FIELD = re.compile(r"\x01([a-zA-Z]+)\x02([^\x01]*)")
TYPES = ("line", "branch")


def read_points(path, problems):
    points = {}
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f"{path}: missing or empty")
        return points
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        problems.append(f"{path}: not a Verilator coverage file")
        return points
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line")
            continue
        fields = dict(FIELD.findall(match.group(1)))
        if not all(name in fields for name in "flnt"):
            problems.append(f"{path}:{number}: point without file, line, column or type")
            continue
        if not fields["f"].startswith("rtl/") or fields["t"] not in TYPES:
            continue
        key = (fields["f"], int(fields["l"]), int(fields["n"]), fields["t"])
        entry = points.setdefault(key, [0, fields.get("o", ""), fields.get("h", ""), fields.get("S", fields["l"])])
        entry[0] += int(match.group(2))
    return points


def merge(into, points):
    for key, (count, kind, hierarchy, span) in points.items():
        entry = into.setdefault(key, [0, kind, hierarchy, span])
        entry[0] += count


def source_lines(points, hits):
    lines = {}
    for key, entry in points.items():
        for part in entry[3].split(","):
            first, _, last = part.partition("-")
            for number in range(int(first), int(last or first) + 1):
                lines[(key[0], number)] = lines.get((key[0], number), False) or hits(key) > 0
    return lines


def unit_of(name):
    return name.split("/")[1]


def table(points, hits, title):
    total, covered = collections.Counter(), collections.Counter()
    for key in points:
        for group in (unit_of(key[0]), "all"):
            total[group] += 1
            covered[group] += hits(key) > 0
    line_total, line_covered = collections.Counter(), collections.Counter()
    for (name, _), executed in source_lines(points, hits).items():
        for group in (unit_of(name), "all"):
            line_total[group] += 1
            line_covered[group] += executed
    print(title)
    print(f"  {'unit':8s} {'points':>15s} {'share':>7s} {'source lines':>15s} {'share':>7s}")
    for group in sorted(total, key=lambda name: (name == "all", name)):
        print(f"  {group:8s} {covered[group]:6d} of {total[group]:5d} {100.0 * covered[group] / total[group]:6.1f}%"
              f" {line_covered[group]:6d} of {line_total[group]:5d}"
              f" {100.0 * line_covered[group] / line_total[group]:6.1f}%")
    return 100.0 * covered["all"] / total["all"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases-dir", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unit", nargs="*", default=[], help="folders of unit bench runs, each with a verdict")
    parser.add_argument("--rule", choices=("top", "merged"), default="top")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    problems = []

    # cases
    top = {}
    for case in args.cases:
        verdict = os.path.join(args.cases_dir, case, "verdict")
        text = open(verdict).read().strip() if os.path.isfile(verdict) else ""
        if not text.startswith("PASS "):
            problems.append(f"case {case}: {text or 'not run'}")
        merge(top, read_points(os.path.join(args.cases_dir, case, "coverage.dat"), problems))
    if not top:
        problems.append("no rtl/ line points in the case data")

    # unit benches
    units = {}
    for folder in args.unit:
        verdict = os.path.join(folder, "verdict")
        text = open(verdict).read().strip() if os.path.isfile(verdict) else ""
        if not text.startswith("PASS "):
            problems.append(f"unit bench {os.path.basename(folder)}: {text or 'not run'}")
        runs = sorted(glob.glob(os.path.join(folder, "*.dat")))
        if not runs:
            problems.append(f"unit bench {os.path.basename(folder)}: no coverage data")
        for path in runs:
            merge(units, read_points(path, problems))
    outside = sorted({key[0] for key in units if key not in top})

    if top:
        share = table(top, lambda key: top[key][0], f"top-level cases ({len(args.cases)})")
        names = {key[0] for key in top}
        absent = sorted(path for path in glob.glob("rtl/**/*.sv", recursive=True) if path not in names)
        print("  rtl files without points: " + (", ".join(absent) or "none"))
        checked = share
        if args.unit:
            merged = table(top, lambda key: top[key][0] + units.get(key, [0])[0],
                           f"top-level cases with {len(args.unit)} unit benches")
            unknown = sum(1 for key in units if key not in top)
            print(f"  unit bench points not in the top-level build, not counted: {unknown}"
                  + (f" ({', '.join(outside)})" if outside else ""))
            if args.rule == "merged":
                checked = merged
        elif args.rule == "merged":
            problems.append("rule merged without unit bench data")

        # missed points
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "missed.txt"), "w") as handle:
            for key in sorted(top):
                count = top[key][0] + (units.get(key, [0])[0] if args.rule == "merged" else 0)
                if count == 0:
                    handle.write(f"{key[0]}:{key[1]}:{key[2]} {key[3]} {top[key][1]} {top[key][2]}\n")

        if checked < args.limit:
            problems.append(f"{checked:.1f}% ({args.rule}) is below {args.limit:.1f}%")
        else:
            print(f"coverage: {checked:.1f}% ({args.rule}) meets {args.limit:.1f}%")

    for problem in problems:
        print("FAIL " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
