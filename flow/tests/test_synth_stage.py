import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# stands in for yosys: writes a netlist with one carry chain whose last COUT drives nothing, and the
# statistics that check_synth.py reads; TORN cuts the netlist short as an interrupted write would
FAKE_YOSYS = r'''#!{python}
import re, sys
script = sys.argv[sys.argv.index("-p") + 1]
netlist = re.search(r"-json (\S+?);", script).group(1)
stat = re.search(r"tee -q -o (\S+) stat", script).group(1)
cells = {{"carry": {{"type": "CCU2C", "port_directions": {{"COUT": "output"}}, "connections": {{"COUT": [7]}}}}}}
text = '{{"modules": {{"dbf_top": {{"ports": {{}}, "cells": %s}}}}}}' % repr(cells).replace("'", '"')
open(netlist, "w").write(text[:20] if {torn} else text)
rows = ["LUT4", "TRELLIS_FF", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF", "IDDRX2F", "ODDRX2F", "MULT18X18D"]
open(stat, "w").write("=== dbf_top ===\n" + "".join("     10 %s\n" % row for row in rows))
'''


def fake_yosys(folder, name, torn=False):
    path = folder / name
    path.write_text(FAKE_YOSYS.format(python=sys.executable, torn=torn))
    path.chmod(0o755)
    return path


def synth(build, yosys):
    return subprocess.run(["make", "--no-print-directory", "synth", f"BUILD={build}", f"YOSYS={yosys}",
                           f"PYTHON={sys.executable}"], cwd=ROOT, capture_output=True, text=True)


def snapshot(path):
    status = path.stat()
    return status.st_ino, status.st_mtime_ns, path.read_bytes()


@pytest.fixture
def built(tmp_path):
    yosys = fake_yosys(tmp_path, "yosys")
    build = tmp_path / "build"
    first = synth(build, yosys)
    assert first.returncode == 0, first.stdout + first.stderr
    netlist = build / "synth" / "dbf_top.json"
    return build, yosys, netlist


def test_synthesis_writes_a_stripped_netlist(built):
    _, _, netlist = built
    design = json.loads(netlist.read_text())
    assert design["modules"]["dbf_top"]["cells"]["carry"]["connections"]["COUT"] == ["x"]


def test_seed_visits_never_write_the_netlist(built):
    build, yosys, netlist = built
    before = snapshot(netlist)
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda _: synth(build, yosys), range(4)))
    for result in results:
        assert result.returncode == 0, result.stdout + result.stderr
        assert "up to date" in result.stdout
    assert snapshot(netlist) == before
    assert not list(netlist.parent.glob("*.tmp"))


def test_failed_synthesis_leaves_the_netlist_and_runs_again(built, tmp_path):
    build, yosys, netlist = built
    before = snapshot(netlist)
    torn = synth(build, fake_yosys(tmp_path, "yosys_torn", torn=True))
    assert torn.returncode != 0
    assert snapshot(netlist) == before
    assert not (build / "synth" / "synth.stamp").exists()
    assert not list(netlist.parent.glob("*.tmp"))
    again = synth(build, yosys)
    assert again.returncode == 0, again.stdout + again.stderr
    assert "up to date" not in again.stdout
    json.loads(netlist.read_text())
