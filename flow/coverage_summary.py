"""Line coverage of the RTL from Verilator coverage data, merged over instances: a line block counts as
covered when any instance executed it."""

import collections
import re
import sys

FIELD = re.compile(r"\x01([a-z]+)\x02([^\x01]*)")


def main():
    path, limit = sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else None
    points = {}
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            body, count = line.rsplit("' ", 1)
            fields = dict(FIELD.findall(body[3:]))
            if not fields.get("f", "").startswith("rtl/") or fields.get("t") != "line":
                continue
            key = (fields["f"], fields.get("l"), fields.get("n"))
            points[key] = points.get(key, 0) + int(count)
    if not points:
        print("coverage: no line points for rtl/ in " + path, file=sys.stderr)
        return 1
    total, covered = collections.Counter(), collections.Counter()
    missed = []
    for (name, line, column), count in sorted(points.items()):
        for key in (name.split("/")[1], "all"):
            total[key] += 1
            covered[key] += count > 0
        if count == 0:
            missed.append(f"{name}:{line}")
    for key in sorted(total):
        print(f"coverage: {key:8s} {covered[key]:5d} of {total[key]:5d} line blocks, {100.0 * covered[key] / total[key]:.1f}%")
    with open(path + ".missed.txt", "w") as handle:
        handle.write("\n".join(missed) + "\n")
    share = 100.0 * covered["all"] / total["all"]
    if limit is not None and share < limit:
        print(f"coverage: {share:.1f}% is below {limit:.1f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
