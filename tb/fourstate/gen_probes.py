#!/usr/bin/env python3
# the elaborated netlist keeps one flattened module per instance with an inout or i/o cell,
# so a path is instance:name there, and a flattened name is an escaped identifier

import argparse
import pathlib
import sys

DOMAINS = ("always", "proc", "host", "service", "sdram", "out_h", "out_v", "osc", "eth_rx", "rx0", "rx1")


def reference(path):
    instance, _, name = path.rpartition(":")
    if any(c in name for c in ".[]"):
        name = "\\" + name + " "
    return ".".join(["dut"] + ([instance] if instance else []) + [name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    netlist = args.netlist.read_text()
    signals = []
    for number, line in enumerate(args.list.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in DOMAINS:
            sys.exit(f"gen_probes: {args.list}:{number}: expected a domain and a path: {line}")
        domain, path = fields
        name = path.rpartition(":")[2]
        declared = ("\\" + name + " ") if any(c in name for c in ".[]") else (" " + name + ";")
        if declared not in netlist:
            sys.exit(f"gen_probes: {args.list}:{number}: {path} is not in {args.netlist}")
        signals.append((domain, path))

    lines = [f"// written by tb/fourstate/gen_probes.py from {args.list}",
             f"localparam int SIGNALS = {len(signals)};"]
    for domain in DOMAINS:
        members = [(i, path) for i, (d, path) in enumerate(signals) if d == domain]
        if not members:
            continue
        lines.append("")
        lines.append(f"always @(posedge clk_{domain}) if (armed[D_{domain.upper()}]) begin")
        lines.append(f"  samples[D_{domain.upper()}] = samples[D_{domain.upper()}] + 1;")
        for i, path in members:
            ref = reference(path)
            lines.append(f"  if (^({ref}) === 1'bx) unknown_signal({i}, D_{domain.upper()}, \"{path}\", $sformatf(\"%b\", {ref}));")
        lines.append("end")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"gen_probes: {len(signals)} signals in {len(set(d for d, _ in signals))} domains")


if __name__ == "__main__":
    main()
