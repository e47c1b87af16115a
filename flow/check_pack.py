"""Fails unless the pack-only log shows the utilisation section, no error and every clock at its frequency."""

import re
import sys

from check_clocks import check as check_clocks


def main():
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_pack: {error}", file=sys.stderr)
        return 1
    if "ERROR" in text:
        print("check_pack: the log contains an error", file=sys.stderr)
        return 1
    if "Device utilisation" not in text:
        print("check_pack: no device utilisation section", file=sys.stderr)
        return 1
    section = text[text.index("Device utilisation"):].splitlines()[1:40]
    rows = [line for line in section if re.search(r"\d+/\s*\d+", line)]
    if not rows:
        print("check_pack: utilisation section has no rows", file=sys.stderr)
        return 1
    for line in rows:
        match = re.search(r"(\w+):\s+(\d+)/\s*(\d+)", line)
        if match and int(match.group(2)) > int(match.group(3)):
            print(f"check_pack: over capacity: {line.strip()}", file=sys.stderr)
            return 1
        if match and match.group(1) in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
            print("check_pack: " + line.strip())
    errors = check_clocks(text)
    for error in errors:
        print(f"check_pack: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
