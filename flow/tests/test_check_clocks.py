import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(FLOW))

from check_clocks import check  # noqa: E402

PORTS = {"clk_ref": 10, "clk_osc": 25, "rx0_clk": 240, "rx1_clk": 240, "rx2_clk": 240, "rx3_clk": 240,
         "rgmii_rxc": 125}
DERIVED = {"core.clk_proc": 100, "core.clk_host": 125, "core.clk_sdram": 125, "core.sdram_pin_clk": 125,
           "core.eth_txc": 125, "core.out_h_eclk": 240, "core.out_h_sclk": 120, "core.out_v_eclk": 240,
           "core.out_v_sclk": 120, "core.out_h.eclk": 240, "core.out_v.eclk$eclk3_0": 240}
for link in range(4):
    DERIVED[f"core.rx[{link}].port.eclk"] = 240
    DERIVED[f"core.rx[{link}].port.eclk$eclk{link}_0"] = 240
    DERIVED[f"core.rx[{link}].port.sclk"] = 120
TIMED = {"$glbnet$core.clk_proc": 100, "$glbnet$core.clk_host": 125, "$glbnet$core.clk_sdram": 125,
         "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125, "$glbnet$core.out_h_sclk": 120, "$glbnet$core.out_v_sclk": 120,
         "$glbnet$clk_osc$TRELLIS_IO_IN": 25}
for link in range(4):
    TIMED[f"$glbnet$core.rx[{link}].port.sclk"] = 120.02


def log(ports=None, derived=None, timed=None):
    lines = [f"Info: constraining clock net '{net}' to {mhz:.2f} MHz" for net, mhz in (ports or PORTS).items()]
    lines += [f"Info:     Derived frequency constraint of {mhz:.1f} MHz for net {net}"
              for net, mhz in (derived or DERIVED).items()]
    lines += [f"Info: Max frequency for clock '{net}': {1.1 * mhz:.2f} MHz (PASS at {mhz:.2f} MHz)"
              for net, mhz in (timed if timed is not None else TIMED).items()]
    return "\n".join(lines) + "\n"


def changed(table, net, mhz):
    return {**table, net: mhz}


def test_every_clock_at_its_frequency_passes():
    assert check(log()) == []
    assert check(log(), timed=True) == []


def test_lowered_port_frequency_fails():
    errors = check(log(ports=changed(PORTS, "rx0_clk", 24)))
    assert any("rx0_clk" in error and "24.00" in error for error in errors)
    assert check(log(ports=changed(PORTS, "clk_ref", 1)))


def test_lowered_derived_clock_fails():
    assert check(log(derived=changed(DERIVED, "core.clk_proc", 90)))
    assert check(log(derived=changed(DERIVED, "core.rx[2].port.sclk", 60)))
    assert check(log(derived=changed(DERIVED, "core.out_v_eclk", 200)))


def test_missing_clock_fails():
    ports = {net: mhz for net, mhz in PORTS.items() if net != "rgmii_rxc"}
    assert any("rgmii_rxc" in error for error in check(log(ports=ports)))
    derived = {net: mhz for net, mhz in DERIVED.items() if net != "core.rx[3].port.sclk"}
    assert any("receiver sclk" in error for error in check(log(derived=derived)))


def test_unknown_clock_fails():
    assert any("not a clock" in error for error in check(log(derived=changed(DERIVED, "core.clk_spare", 50))))


def test_timing_target_must_match():
    errors = check(log(timed=changed(TIMED, "$glbnet$core.clk_proc", 80)), timed=True)
    assert any("clk_proc" in error and "80.00" in error for error in errors)
    untimed = {net: mhz for net, mhz in TIMED.items() if "clk_host" not in net}
    assert any("clk_host" in error for error in check(log(timed=untimed), timed=True))


def test_log_without_figures_fails():
    assert check("") == ["no clock constraint in the log"]
    assert "no timing summary in the log" in check(log(timed={}), timed=True)


def seed_folder(tmp_path, seeds):
    for seed, text in seeds.items():
        (tmp_path / f"seed{seed}").mkdir()
        (tmp_path / f"seed{seed}" / "nextpnr.log").write_text(text)
        (tmp_path / f"pnr_seed{seed}.rc").write_text("0\n")
    return subprocess.run([sys.executable, str(FLOW / "check_seeds.py"), str(tmp_path), *map(str, seeds)],
                          capture_output=True, text=True)


def test_seeds_meet_with_every_clock_at_its_frequency(tmp_path):
    result = seed_folder(tmp_path, {1: log(), 2: log()})
    assert result.returncode == 0, result.stdout + result.stderr


def test_seed_timed_at_a_lowered_frequency_is_missed(tmp_path):
    lowered = log(ports=changed(PORTS, "rx0_clk", 24), timed=changed(TIMED, "$glbnet$core.rx[0].port.sclk", 12))
    result = seed_folder(tmp_path, {1: lowered, 2: lowered})
    assert result.returncode != 0
    assert "seed 1: missed" in result.stdout
