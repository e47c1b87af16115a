"""Fails unless a nextpnr log constrains and times every clock at the frequency of the specification's clock table.

The frequencies are read from the constraints that nextpnr reports (the ports of the constraint files and the
clocks it derives through the PLLs and dividers), so a lowered FREQUENCY line or PLL divider is caught before
the timing summary can call a seed met.
"""

import re
import sys

TOLERANCE = 0.0005

# clock, net pattern after clock_name(), MHz, nets that must match, whether a routed run times it
REQUIRED = [
    ("clk_ref", r"clk_ref", 10.0, 1, False),
    ("clk_osc", r"clk_osc", 25.0, 1, True),
    ("receiver forwarded clock", r"rx[0-3]_clk", 240.0, 4, False),
    ("receiver eclk", r"rx\[[0-3]\]\.port\.eclk", 240.0, 4, False),
    ("receiver sclk", r"rx\[[0-3]\]\.port\.sclk", 120.0, 4, True),
    ("output eclk", r"out_[hv]_eclk", 240.0, 2, False),
    ("output sclk", r"out_[hv]_sclk", 120.0, 2, True),
    ("clk_proc", r"clk_proc", 100.0, 1, True),
    ("clk_host", r"clk_host", 125.0, 1, True),
    ("clk_sdram", r"clk_sdram", 125.0, 1, True),
    ("rgmii_rxc", r"rgmii_rxc", 125.0, 1, True),
]

# nets that nextpnr derives from the clocks above: the edge clock inside each link and its copies per bank,
# and the clocks that leave on pins
DERIVED = [
    ("edge clock copy", r"(rx\[[0-3]\]\.port|out_[hv])\.eclk(\$eclk\w+)?", 240.0),
    ("pin clock", r"sdram_pin_clk|eth_txc", 125.0),
]

CONSTRAINT = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED_LINE = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
TIMED = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def clock_name(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return name.removeprefix("core.")


def row_for(name):
    for label, pattern, mhz, _, _ in REQUIRED:
        if re.fullmatch(pattern, name):
            return label, mhz
    for label, pattern, mhz in DERIVED:
        if re.fullmatch(pattern, name):
            return label, mhz
    return None, None


def judge(clocks, verb, noun, errors, only_timed=False):
    """Checks each clock's frequency against its row and the number of nets of every required row."""
    for name, mhz in clocks.items():
        label, required = row_for(name)
        if label is None:
            errors.append(f"{name} {verb} {mhz:.2f} MHz is not a clock of the specification")
        elif abs(mhz - required) > TOLERANCE * required:
            errors.append(f"{name} ({label}) {verb} {mhz:.2f} MHz, the specification requires {required:.2f}")
    for label, pattern, _, count, timed in REQUIRED:
        found = [name for name in clocks if re.fullmatch(pattern, name)]
        if (timed or not only_timed) and len(found) != count:
            errors.append(f"{label}: {len(found)} {noun}, {count} expected")


def check(text, timed=False):
    """Returns the errors of one log; timed asks for the routed timing summary as well."""
    errors = []
    constrained = {}
    pairs = [(net, float(mhz)) for net, mhz in CONSTRAINT.findall(text)]
    pairs += [(net, float(mhz)) for mhz, net in DERIVED_LINE.findall(text)]
    if not pairs:
        return ["no clock constraint in the log"]
    for net, mhz in pairs:
        name = clock_name(net)
        if name in constrained and constrained[name] != mhz:
            errors.append(f"{name} constrained to {constrained[name]:.2f} and to {mhz:.2f} MHz")
        constrained[name] = mhz
    judge(constrained, "constrained to", "constrained nets", errors)

    if timed:
        targets = {clock_name(net): float(mhz) for net, _, _, mhz in TIMED.findall(text)}
        if not targets:
            errors.append("no timing summary in the log")
        judge(targets, "timed at", "timed clocks", errors, only_timed=True)
    return errors


def main():
    if len(sys.argv) < 2:
        print("usage: check_clocks.py LOG [--timed]", file=sys.stderr)
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_clocks: {error}", file=sys.stderr)
        return 1
    errors = check(text, "--timed" in sys.argv[2:])
    for error in errors:
        print(f"check_clocks: {error}", file=sys.stderr)
    if not errors:
        print(f"check_clocks: every clock at the specification's frequency in {sys.argv[1]}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
