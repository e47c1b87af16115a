#!/usr/bin/env python3
"""Checks that Yosys initializes every twiddle table of the lane FFTs with the generator's values."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))


def generator():
    spec = importlib.util.spec_from_file_location("gen_twiddle", os.path.join(ROOT, "rtl/lane/gen_twiddle.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def number(text):
    # rtlil writes a constant as a decimal or, when its top bit is set, as width'bits
    return int(text.split("'")[1], 2) if "'" in text else int(text)


def synthesized_tables(yosys, sources, stage, inverse):
    script = (f"read_slang {' '.join(sources)} --top dbf_lane_twiddle -G STAGE={stage} -G INVERSE={inverse}; "
              "proc; dump t:$meminit_v2")
    run = subprocess.run([yosys, "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"twiddle_rom_check: yosys failed for stage {stage}:\n{run.stderr[-2000:]}")
    tables = {"coefficients": {}, "sums": {}}
    for block in run.stdout.split("cell $meminit_v2")[1:]:
        block = block.split("\n  end")[0]
        memory = re.search(r'parameter \\MEMID "\\\\(?:\S*\.)?(\w+)"', block)
        if not memory or memory.group(1) not in tables:
            continue
        table = tables[memory.group(1)]
        address = re.search(r"connect \\ADDR (\S+)", block)
        data = re.search(r"connect \\DATA (\S+)", block)
        words = re.search(r"parameter \\WORDS (\d+)", block)
        if not (address and data and words) or int(words.group(1)) != 1:
            sys.exit(f"twiddle_rom_check: unparsed initialization for stage {stage}:\n{block}")
        table[number(address.group(1))] = number(data.group(1))
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/lane"))
    args = parser.parse_args()

    gen = generator()
    octant = [gen.exact(i, 256) for i in range(gen.ENTRIES)]
    sources = [os.path.join(args.rtl, name) for name in
               ("dbf_lane_twiddle_pkg.sv", "dbf_lane_cmul.sv", "dbf_lane_twiddle.sv")]
    failures = 0
    for stage in range(3):
        for inverse in (0, 1):
            words = gen.stage_table(octant, stage, bool(inverse))
            got = synthesized_tables(args.yosys, sources, stage, inverse)
            direction = "inverse" if inverse else "forward"
            for memory, want in (("coefficients", words), ("sums", [gen.operand_sums(w) for w in words])):
                wrong = [i for i, word in enumerate(want) if got[memory].get(i) != word]
                if len(got[memory]) != len(want) or wrong:
                    failures += 1
                    first = wrong[0] if wrong else len(want)
                    print(f"twiddle_rom_check: stage {stage} {direction} {memory}: {len(got[memory])} words "
                          f"initialized, {len(wrong)} wrong, first at position {first}")
                else:
                    print(f"twiddle_rom_check: stage {stage} {direction} {memory}: {len(want)} words equal "
                          f"to the generator")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
