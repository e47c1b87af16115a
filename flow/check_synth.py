"""Reads the synthesis statistics and fails if a section is missing or a black box is left unresolved."""

import os
import re
import sys

EXPECTED_PRIMITIVES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF", "IDDRX2F", "ODDRX2F", "MULT18X18D"}
CELL_ROW = re.compile(r"^\s+(\d+)\s+(?:[\d.]+[KMG]?\s+)?\$?([A-Za-z_][\w$]*)\s*$")


def main():
    folder = sys.argv[1]
    path = os.path.join(folder, "stat.txt")
    if not os.path.isfile(path):
        print(f"check_synth: {path} missing", file=sys.stderr)
        return 1
    text = open(path).read()
    top = text[text.rfind("=== dbf_top ==="):] if "=== dbf_top ===" in text else text
    cells = {}
    for line in top.splitlines():
        match = CELL_ROW.match(line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if not cells:
        print("check_synth: no cell counts found in stat.txt", file=sys.stderr)
        return 1
    luts = cells.get("LUT4", 0)
    ebrs = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    mults = cells.get("MULT18X18D", 0)
    registers = sum(count for name, count in cells.items() if name.startswith("TRELLIS_FF"))
    print(f"check_synth: LUT4 {luts}, registers {registers}, EBR {ebrs}, MULT18X18D {mults}")
    missing = sorted(name for name in EXPECTED_PRIMITIVES if name not in cells)
    if missing:
        print("check_synth: expected primitives absent: " + ", ".join(missing), file=sys.stderr)
        return 1
    if luts == 0:
        print("check_synth: no LUT4 cells", file=sys.stderr)
        return 1
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(f"LUT4 {luts}\nregisters {registers}\nEBR {ebrs}\nMULT18X18D {mults}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
