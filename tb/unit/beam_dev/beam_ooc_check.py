#!/usr/bin/env python3
import json
import re
import sys

FMAX_TARGET = 133.0
EBR_EXPECTED = 16
MULT_EXPECTED = 24


def main(report_path, stat_path):
    report = json.load(open(report_path))
    fmax = report["fmax"]["clk"]["achieved"]
    used = {name: entry["used"] for name, entry in report["utilization"].items()}
    stat = open(stat_path).read()
    lut4 = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+LUT4$", stat, re.M))
    ccu2c = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+CCU2C$", stat, re.M))

    print(f"Fmax {fmax:.1f} MHz (target {FMAX_TARGET:.0f})")
    print(f"LUTs {used.get('TRELLIS_COMB', 0)} placed ({lut4} LUT4 and {ccu2c} CCU2C after synthesis)")
    print(f"FFs {used.get('TRELLIS_FF', 0)}")
    print(f"EBR {used.get('DP16KD', 0)} (expected {EBR_EXPECTED})")
    print(f"MULT18X18D {used.get('MULT18X18D', 0)} (expected {MULT_EXPECTED})")

    failures = []
    if fmax < FMAX_TARGET:
        failures.append("Fmax below target")
    if used.get("DP16KD", 0) != EBR_EXPECTED:
        failures.append("EBR count")
    if used.get("MULT18X18D", 0) != MULT_EXPECTED:
        failures.append("multiplier count")
    for text in failures:
        print("FAIL", text)
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: beam_ooc_check.py REPORT_JSON STAT_TXT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
