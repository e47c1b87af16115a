"""Pin and bank plan: writes constraints/pins.lpf and doc/pins.rst, checked against the Trellis database."""

import json
import os
import sys
import tempfile

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# port, site, io type, direction, required bank, needs A/B pair, needs pin function
LVDS_PORTS = [
    # receiver 3, bank 7
    ("rx3_clk", "N6", "in", 7, "PCLKT7_0"),
    ("rx3_data[0]", "M6", "in", 7, None),
    ("rx3_data[1]", "H4", "in", 7, None),
    ("rx3_data[2]", "H5", "in", 7, None),
    ("rx3_data[3]", "E4", "in", 7, None),
    ("rx3_ret", "K5", "out", 7, None),
    # receiver 2, bank 6
    ("rx2_clk", "H2", "in", 6, "PCLKT6_0"),
    ("rx2_data[0]", "K3", "in", 6, None),
    ("rx2_data[1]", "K1", "in", 6, None),
    ("rx2_data[2]", "N3", "in", 6, None),
    ("rx2_data[3]", "P6", "in", 6, None),
    ("rx2_ret", "P4", "out", 6, None),
    # output link H, bank 6
    ("outh_data[0]", "R4", "out", 6, None),
    ("outh_data[1]", "V4", "out", 6, None),
    ("outh_data[2]", "W4", "out", 6, None),
    ("outh_data[3]", "T3", "out", 6, None),
    ("outh_clk", "P2", "out", 6, None),
    # receiver 0, bank 2
    ("rx0_clk", "N21", "in", 2, "PCLKT2_0"),
    ("rx0_data[0]", "M21", "in", 2, None),
    ("rx0_data[1]", "H23", "in", 2, None),
    ("rx0_data[2]", "H22", "in", 2, None),
    ("rx0_data[3]", "E23", "in", 2, None),
    ("rx0_ret", "K22", "out", 2, None),
    # receiver 1, bank 3
    ("rx1_clk", "H25", "in", 3, "PCLKT3_0"),
    ("rx1_data[0]", "K24", "in", 3, None),
    ("rx1_data[1]", "K26", "in", 3, None),
    ("rx1_data[2]", "N24", "in", 3, None),
    ("rx1_data[3]", "P21", "in", 3, None),
    ("rx1_ret", "P23", "out", 3, None),
    # output link V, bank 3
    ("outv_data[0]", "R23", "out", 3, None),
    ("outv_data[1]", "V23", "out", 3, None),
    ("outv_data[2]", "W23", "out", 3, None),
    ("outv_data[3]", "T24", "out", 3, None),
    ("outv_clk", "P25", "out", 3, None),
]

CMOS_PORTS = [
    # bank 0: reference clock, SDRAM low half and address
    ("clk_ref", "A2", "in", 0, "ULC_GPLL1T_IN"),
]
CMOS_PORTS += [(f"sdram_dq[{i}]", None, "inout", 0, None) for i in range(16)]
CMOS_PORTS += [(f"sdram_dqm[{i}]", None, "out", 0, None) for i in range(2)]
CMOS_PORTS += [(f"sdram_a[{i}]", None, "out", 0, None) for i in range(13)]
# bank 1: oscillator, RGMII, SDRAM high half and control
CMOS_PORTS += [
    ("clk_osc", "A24", "in", 1, "URC_GPLL1T_IN"),
    ("rgmii_rxc", "E13", "in", 1, "PCLKT1_1"),
    ("rgmii_rx_ctl", None, "in", 1, None),
]
CMOS_PORTS += [(f"rgmii_rxd[{i}]", None, "in", 1, None) for i in range(4)]
CMOS_PORTS += [("rgmii_txc", None, "out", 1, None), ("rgmii_tx_ctl", None, "out", 1, None)]
CMOS_PORTS += [(f"rgmii_txd[{i}]", None, "out", 1, None) for i in range(4)]
CMOS_PORTS += [(f"sdram_dq[{i}]", None, "inout", 1, None) for i in range(16, 32)]
CMOS_PORTS += [(f"sdram_dqm[{i}]", None, "out", 1, None) for i in range(2, 4)]
CMOS_PORTS += [(f"sdram_ba[{i}]", None, "out", 1, None) for i in range(2)]
CMOS_PORTS += [(name, None, "out", 1, None) for name in
               ("sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke", "sdram_clk")]
# bank 4: PHY management and trigger
CMOS_PORTS += [(name, None, d, 4, None) for name, d in
               (("mdc", "out"), ("mdio", "inout"), ("phy_reset_n", "out"), ("phy_int_n", "in"), ("prt_trigger", "in"))]


def load_database():
    root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        data = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, loc in data["packages"][PACKAGE].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is None:
            continue
        pins[pin] = {"pio": loc["pio"], "row": loc["row"], "col": loc["col"],
                     "bank": info["bank"], "function": info.get("function", "")}
    return pins


def complement(pins, site):
    own = pins[site]
    partner = {"A": "B", "C": "D"}[own["pio"]]
    for name, info in pins.items():
        if info["row"] == own["row"] and info["col"] == own["col"] and info["pio"] == partner:
            return name
    raise ValueError(f"{site} has no complement pin")


def plan(pins):
    errors = []
    used = {}
    rows = []

    def claim(site, port):
        if site in used:
            errors.append(f"{port}: pin {site} already used by {used[site]}")
        used[site] = port

    for port, site, direction, bank, function in LVDS_PORTS:
        info = pins.get(site)
        if info is None:
            errors.append(f"{port}: pin {site} not in {PACKAGE}")
            continue
        if info["bank"] != bank:
            errors.append(f"{port}: pin {site} is in bank {info['bank']}, not {bank}")
        if info["pio"] not in ("A", "C"):
            errors.append(f"{port}: pin {site} is not the true pin of a pair")
        if direction == "out" and info["pio"] != "A":
            errors.append(f"{port}: LVDS output {site} is not on an A/B pair")
        if function and function not in info["function"]:
            errors.append(f"{port}: pin {site} is {info['function'] or 'plain'}, not {function}")
        partner = complement(pins, site)
        claim(site, port)
        claim(partner, port + " complement")
        rows.append((port, site, partner, bank, "LVDS", direction))

    free = {}
    for name, info in sorted(pins.items(), key=lambda item: (item[1]["row"], item[1]["col"], item[1]["pio"])):
        free.setdefault(info["bank"], []).append(name)

    for port, site, direction, bank, function in CMOS_PORTS:
        if site is None:
            candidates = [p for p in free.get(bank, []) if p not in used and not pins[p]["function"]]
            # pins with a special function last, PLL inputs at the very end
            candidates += [p for p in free.get(bank, []) if p not in used and pins[p]["function"]
                           and "PLL" not in pins[p]["function"]]
            candidates += [p for p in free.get(bank, []) if p not in used and "PLL" in pins[p]["function"]]
            if not candidates:
                errors.append(f"{port}: no free pin left in bank {bank}")
                continue
            site = candidates[0]
        info = pins[site]
        if info["bank"] != bank:
            errors.append(f"{port}: pin {site} is in bank {info['bank']}, not {bank}")
        if function and function not in info["function"]:
            errors.append(f"{port}: pin {site} is {info['function'] or 'plain'}, not {function}")
        claim(site, port)
        rows.append((port, site, "", bank, "LVCMOS33", direction))

    return rows, errors


def write_lpf(rows, path):
    lines = [
        "# generated by constraints/pinplan.py from the Trellis database; edit the script, not this file",
        "",
    ]
    for port, site, partner, bank, standard, direction in rows:
        lines.append(f'LOCATE COMP "{port}" SITE "{site}";')
        extra = ""
        if standard == "LVCMOS33":
            extra = " DRIVE=8 SLEWRATE=FAST" if direction != "in" else ""
        lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard}{extra};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(rows, path):
    lines = [
        ".. generated by constraints/pinplan.py; edit the script, not this file",
        "",
        ".. list-table:: Pin plan",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Pin",
        "     - Complement",
        "     - Bank",
        "     - I/O standard",
        "     - Direction",
    ]
    for port, site, partner, bank, standard, direction in rows:
        lines += [f"   * - {port}", f"     - {site}", f"     - {partner or '-'}",
                  f"     - {bank}", f"     - {standard}", f"     - {direction}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    pins = load_database()
    rows, errors = plan(pins)
    lvds_out = {}
    for port, site, partner, bank, standard, direction in rows:
        if standard == "LVDS" and direction == "out":
            lvds_out[bank] = lvds_out.get(bank, 0) + 1
    for message in errors:
        print("pinplan:", message, file=sys.stderr)
    if errors:
        return 1
    check_only = "--check" in sys.argv
    lpf = os.path.join(here, "pins.lpf")
    table = os.path.join(here, "..", "doc", "pins.rst")
    if check_only:
        # a file of its own, because checks can run side by side
        handle, expected = tempfile.mkstemp(suffix=".lpf")
        os.close(handle)
        write_lpf(rows, expected)
        with open(expected) as new, open(lpf) as old:
            same = new.read() == old.read()
        os.remove(expected)
        if not same:
            print("pinplan: constraints/pins.lpf differs from the plan; rerun constraints/pinplan.py",
                  file=sys.stderr)
            return 1
    else:
        write_lpf(rows, lpf)
        write_table(rows, table)
    pairs = sum(1 for row in rows if row[4] == "LVDS")
    print(f"pinplan: {len(rows)} ports, {pairs} LVDS pairs, LVDS outputs per bank {dict(sorted(lvds_out.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
