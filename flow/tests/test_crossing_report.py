import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "crossing_report.py"
HEADER = "group\tmethod\tfrom\tto\tsource\tdestination\tport\tlogic\tbound\treason\n"
SYNC_ROW = "level\tsynchronizer\tclk_a\tclk_b\tlevel\tsync\\.meta\tDI\tno\t1 dst\t\n"
TIMING = "Info: Max frequency for clock 'clk_b': 300.00 MHz (PASS at 125.00 MHz)\n"


class Netlist:
    def __init__(self):
        self.nets = {}
        self.cells = {}

    def cell(self, name, kind, **clocks):
        self.cells[name] = [kind, clocks]

    def net(self, name, driver, port, *sinks):
        self.nets[name] = [name, driver, port, [list(sink) for sink in sinks]]

    def register(self, name, clock, source=None, delay=0.5):
        self.cell(name, "TRELLIS_FF", CLK=clock)
        if source:
            self.nets[source][3].append([name, "DI", delay])
        self.net(name + "_q", name, "Q")

    def clocks(self):
        # two PLL outputs, each through a global buffer
        for clock in ("clk_a", "clk_b"):
            self.cell("pll_" + clock, "EHXPLLL")
            self.cell("buffer_" + clock, "DCCA")
            self.net(clock, "pll_" + clock, "CLKOP", ("buffer_" + clock, "CLKI", 0.0))
            self.net("$glbnet$" + clock, "buffer_" + clock, "CLKO")

    def write(self, folder):
        nets = json.loads(json.dumps(self.nets))
        for name, cell in self.cells.items():
            for port, net in cell[1].items():
                nets[net][3].append([name, port, 0.1])
        path = folder / "routing.json"
        path.write_text(json.dumps({"nets": list(nets.values()), "cells": self.cells}))
        return path


def run(tmp_path, netlist, table, *extra, log=None):
    routing = netlist.write(tmp_path)
    (tmp_path / "table.tsv").write_text(HEADER + table)
    (tmp_path / "clocks.lpf").write_text('FREQUENCY PORT "clk_a" 100 MHZ;\nFREQUENCY PORT "clk_b" 125 MHZ;\n')
    if log is not None:
        (tmp_path / "nextpnr.log").write_text(log)
        extra += ("--log", str(tmp_path / "nextpnr.log"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(routing), "--table", str(tmp_path / "table.tsv"),
                             "--lpf", str(tmp_path / "clocks.lpf"), "--markdown", str(tmp_path / "report.md"),
                             *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def synchronizer(delay=0.5, logic=None):
    netlist = Netlist()
    netlist.clocks()
    netlist.register("level", "$glbnet$clk_a")
    source = "level_q"
    if logic:
        netlist.cell("gate", "TRELLIS_COMB")
        netlist.nets["level_q"][3].append(["gate", "A", 0.3])
        if logic == "gate":
            netlist.register("other", "$glbnet$clk_a")
            netlist.nets["other_q"][3].append(["gate", "B", 0.3])
        netlist.net("gate_f", "gate", "F")
        source = "gate_f"
    netlist.register("sync.meta", "$glbnet$clk_b", source, delay)
    return netlist


def test_listed_synchronizer_passes(tmp_path):
    status, output = run(tmp_path, synchronizer(), SYNC_ROW)
    assert status == 0, output
    assert "1 paths in 1 crossings, 0 failures" in output


def test_unlisted_crossing_fails(tmp_path):
    table = "other\tsynchronizer\tclk_a\tclk_b\tnothing\tsync\tDI\tno\t1 dst\t\n"
    status, output = run(tmp_path, synchronizer(), table)
    assert status == 1
    assert "FAIL not listed" in output


def test_listed_crossing_without_path_fails(tmp_path):
    table = SYNC_ROW + "spare\tsynchronizer\tclk_b\tclk_a\t.\tspare\tDI\tno\t1 dst\t\n"
    status, output = run(tmp_path, synchronizer(), table)
    assert status == 1
    assert "FAIL listed but not found: line 3 (spare" in output


def test_gate_before_synchronizer_fails(tmp_path):
    status, output = run(tmp_path, synchronizer(logic="gate"), SYNC_ROW.replace("\tlevel\t", "\tlevel|other\t"))
    assert status == 1
    assert "FAIL logic before the synchronizer (gates)" in output


def test_inverter_before_synchronizer(tmp_path):
    status, output = run(tmp_path, synchronizer(logic="inverter"), SYNC_ROW)
    assert status == 1
    assert "FAIL logic before the synchronizer (inverters)" in output
    row = SYNC_ROW.replace("\tno\t1 dst\t\n", "\tinverter\t1 dst\tone input\n")
    status, output = run(tmp_path, synchronizer(logic="inverter"), row)
    assert status == 0, output
    status, output = run(tmp_path, synchronizer(logic="gate"), row.replace("\tlevel\t", "\tlevel|other\t"))
    assert status == 1
    assert "FAIL logic before the synchronizer (gates)" in output


def test_delay_over_bound_fails(tmp_path):
    status, output = run(tmp_path, synchronizer(delay=9.0), SYNC_ROW)
    assert status == 1
    assert "FAIL over the bound: clk_a to clk_b, 1 paths, worst 9.46 ns against 7.64 ns" in output


def test_relaxed_line_needs_reason(tmp_path):
    status, output = run(tmp_path, synchronizer(), SYNC_ROW.replace("\t1 dst\t", "\t2 dst\t"))
    assert status == 1
    assert "need a reason" in output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW.replace("\tno\t1 dst\t", "\tyes\t1 dst\t"))
    assert status == 1
    assert "need a reason" in output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW.replace("\t1 dst\t\n", "\t2 dst\theld\n"))
    assert status == 0, output


def test_nextpnr_figures_agree(tmp_path):
    # the synchronizer path is 0.46 + 0.5 ns here, and nextpnr adds up to the setup
    figure = "Info: Max delay posedge $glbnet$clk_a -> posedge $glbnet$clk_b: {} ns\n"
    status, output = run(tmp_path, synchronizer(), SYNC_ROW, log=TIMING + figure.format("1.30"))
    assert status == 0, output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW, log=TIMING + figure.format("2.30"))
    assert status == 1
    assert "FAIL longer in nextpnr: clk_a to clk_b, 2.30 ns against 0.96 ns here" in output
    missed = "Info: Max delay posedge $glbnet$clk_b -> posedge $glbnet$clk_a: 0.80 ns\n"
    status, output = run(tmp_path, synchronizer(), SYNC_ROW, log=TIMING + figure.format("1.30") + missed)
    assert status == 1
    assert "FAIL missed by this report: nextpnr times clk_b to clk_a" in output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW, log="Info: Program finished normally.\n")
    assert status == 1
    assert "no timing summary" in output


def test_buffered_clock_is_one_clock(tmp_path):
    netlist = synchronizer()
    netlist.register("first", "clk_a")
    netlist.register("second", "$glbnet$clk_a", "first_q")
    status, output = run(tmp_path, netlist, SYNC_ROW)
    assert status == 0, output
    assert "1 paths" in output


def test_wide_block_ram_reads_on_its_read_clock(tmp_path):
    netlist = synchronizer()
    netlist.cell("memory", "DP16KD", CLKA="$glbnet$clk_a", CLKB="$glbnet$clk_b")
    netlist.net("memory_doa0", "memory", "DOA0")
    netlist.register("taken", "$glbnet$clk_b", "memory_doa0")
    synthesized = tmp_path / "netlist.json"
    synthesized.write_text(json.dumps({"modules": {"top": {"cells": {"memory": {"type": "PDPW16KD"}}}}}))
    status, output = run(tmp_path, netlist, SYNC_ROW, "--netlist", str(synthesized))
    assert status == 0, output
    assert "1 paths" in output
    status, output = run(tmp_path, netlist, SYNC_ROW)
    assert status == 1
    assert "block ram mode unknown" in output


def test_missing_input_and_bad_line_fail(tmp_path):
    status, output = run(tmp_path, synchronizer(), SYNC_ROW, "--report-json", str(tmp_path / "absent.json"))
    assert status == 1 and "absent.json: missing" in output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW + "broken line\n")
    assert status == 1 and "1 fields, 10 needed" in output
    status, output = run(tmp_path, synchronizer(), SYNC_ROW.replace("clk_b", "clk_c"))
    assert status == 1 and "FAIL not listed" in output


def test_unknown_period_fails(tmp_path):
    netlist = synchronizer()
    netlist.cell("pll_clk_c", "EHXPLLL")
    netlist.net("clk_c", "pll_clk_c", "CLKOP")
    netlist.register("late.meta", "clk_c", "level_q")
    table = SYNC_ROW + "late\tsynchronizer\tclk_a\tclk_c\tlevel\tlate\\.meta\tDI\tno\t1 dst\t\n"
    status, output = run(tmp_path, netlist, table)
    assert status == 1
    assert "clock clk_c: period unknown" in output
    derived = "Info:     Derived frequency constraint of 50.0 MHz for net clk_c\n"
    status, output = run(tmp_path, netlist, table, log=TIMING + derived)
    assert status == 0, output
    assert "late  " in output and "19.64" in output


REQUEST_ROW = "request\tsynchronizer\tclk_a\tclk_b\treq_level\tu_req\\.meta\tDI\tno\t1 dst\t\n"
HELD_ROW = ("held word\thandshake\tclk_a\tclk_b\theld_\tdecode\tDI\tyes\t1 dst + request req_level to u_req.meta\t"
            "the word loads with the request and is decoded once the first stage has seen it\n")


def bridges(*delays):
    # one request and one held word for each (request delay, held delay)
    netlist = Netlist()
    netlist.clocks()
    for index, (request, held) in enumerate(delays):
        name = f"bridge{index}"
        netlist.register(name + ".req_level", "$glbnet$clk_a")
        netlist.register(name + ".u_req.meta", "$glbnet$clk_b", name + ".req_level_q", request)
        netlist.register(name + ".held_addr", "$glbnet$clk_a")
        netlist.register(name + ".decode", "$glbnet$clk_b", name + ".held_addr_q", held)
    return netlist


def test_held_word_bound_adds_its_request(tmp_path):
    # clk_b is 8 ns, so the bound is 8 + 0.46 + 1.0 - 0.36 = 9.10 ns
    status, output = run(tmp_path, bridges((1.0, 8.5)), REQUEST_ROW + HELD_ROW)
    assert status == 0, output
    assert "9.10" in output
    plain = HELD_ROW.replace(" + request req_level to u_req.meta", "")
    status, output = run(tmp_path, bridges((1.0, 8.5)), REQUEST_ROW + plain)
    assert status == 1
    assert "FAIL over the bound: clk_a to clk_b, 1 paths, worst 8.96 ns against 7.64 ns" in output
    status, output = run(tmp_path, bridges((1.0, 8.7)), REQUEST_ROW + HELD_ROW)
    assert status == 1
    assert "FAIL over the bound: clk_a to clk_b, 1 paths, worst 9.16 ns against 9.10 ns" in output


def test_held_word_takes_the_request_of_its_own_instance(tmp_path):
    # bridge0's slow request would cover bridge1's word, whose own request gives 8.60 ns
    status, output = run(tmp_path, bridges((3.0, 0.5), (0.5, 8.7)), REQUEST_ROW + HELD_ROW)
    assert status == 1
    assert ("FAIL over the bound: clk_a to clk_b, 1 paths, worst 9.16 ns against 8.60 ns "
            "bridge1.held_addr.Q -> bridge1.decode.DI") in output
    assert output.count("FAIL ") == 1, output


def test_held_word_without_its_request_fails(tmp_path):
    status, output = run(tmp_path, bridges((1.0, 1.0)), REQUEST_ROW + HELD_ROW.replace("u_req.meta", "u_other.meta"))
    assert status == 1
    assert "FAIL request path not found (bridge0: req_level to u_other.meta)" in output
    status, output = run(tmp_path, bridges((1.0, 1.0)), REQUEST_ROW + HELD_ROW.replace(" to u_req.meta", ""))
    assert status == 1
    assert "is not 'N dst'" in output
