import os
import re

from model import casefiles, gen_case
from model.cases import CASES
from model.cases_host import host_cases

BENCH = os.path.join(os.path.dirname(__file__), "..", "..", "tb", "top", "tb_eth_host.sv")


def test_host_events_are_written(tmp_path):
    for name in ("dr18_host_restart", "dr18_board_restart"):
        gen_case.generate(name, str(tmp_path / name))
        config = casefiles.read_config(str(tmp_path / name / "case.cfg"))
        events = [line.split() for line in open(tmp_path / name / "host_events.txt") if not line.startswith("#")]
        assert int(config["host_events"]) == len(events) == len(CASES[name].host_events)
        nominal, lines = gen_case.plan_triggers(CASES[name])
        for (line, after_ps, label), (time_ps, written) in zip(CASES[name].host_events, events):
            assert int(time_ps) == lines[line][1] + after_ps and written == label


def test_every_scenario_is_known_to_the_bench():
    text = open(BENCH).read()
    known = set(re.findall(r'^\s*"(\w+)":', text, re.M))
    names = {label for case in host_cases() for _, _, label in case.host_events}
    assert names and names <= known


def test_case_without_events_writes_none(tmp_path):
    gen_case.generate("short", str(tmp_path / "short"))
    assert not os.path.exists(tmp_path / "short" / "host_events.txt")
    assert "host_events" not in casefiles.read_config(str(tmp_path / "short" / "case.cfg"))


def test_internal_trigger_follows_the_first_line(tmp_path):
    case = CASES["bit_tone_internal"]
    nominal, lines = gen_case.plan_triggers(case)
    writes = [w for w in gen_case.host_writes(case, nominal, lines)
              if w[1] == gen_case.REG_BIT_TRIGGER_PERIOD and not str(w[2]).startswith("r:")]
    assert len(writes) == 1 and lines[0][1] < writes[0][0] < lines[1][1]
    assert all(b - a == case.bit_trigger_period * 10_000 for a, b in zip(nominal, nominal[1:]))
