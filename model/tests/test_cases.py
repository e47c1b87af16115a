import os
import shutil

import pytest

from model import check_case, emulate, gen_case


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    for name in ("short", "dr02_drop"):
        gen_case.generate(name, str(root / name))
    return root


def run(generated, tmp_path, name, corrupt=None):
    case_dir = tmp_path / name
    shutil.copytree(generated / name, case_dir)
    emulate.emulate(str(case_dir), corrupt)
    return check_case.check(str(case_dir))


def test_emulated_board_passes(generated, tmp_path):
    report = run(generated, tmp_path, "short")
    assert report.failures == []
    assert sum("match" in note for note in report.notes) == 3


def test_drop_passes(generated, tmp_path):
    report = run(generated, tmp_path, "dr02_drop")
    assert report.failures == []


def test_gate_word_error_is_caught(generated, tmp_path):
    def flip(outputs, acks):
        outputs[1][1 + 1026 + 500][1][7] ^= 0x0001
    report = run(generated, tmp_path, "short", flip)
    assert any("line 1 V: 1 gate words differ" in f for f in report.failures)


def test_latency_step_is_caught(generated, tmp_path):
    def delay(outputs, acks):
        for pol in range(2):
            for frame in outputs[pol][2 * 1026:3 * 1026]:
                frame[0] += 10_000
    report = run(generated, tmp_path, "short", delay)
    assert any("latency" in f for f in report.failures)


def test_unmasked_dropped_link_is_caught(generated, tmp_path):
    def unmask(outputs, acks):
        for pol in range(2):
            body = outputs[pol][2 * 1026][1]
            body[5] &= ~(0xF << 7)
    report = run(generated, tmp_path, "dr02_drop", unmask)
    assert any("went down in the previous line but is not masked" in f for f in report.failures)


def test_zero_count_is_caught(generated, tmp_path):
    def miscount(outputs, acks):
        for pol in range(2):
            outputs[pol][1026 + 1025][1][4] += 4
    report = run(generated, tmp_path, "dr02_drop", miscount)
    assert any("fit no drop point" in f for f in report.failures)


def test_bus_error_is_caught(generated, tmp_path):
    def refuse(outputs, acks):
        time_ps, address, data, _ = acks[5]
        acks[5] = (time_ps, address, data, 3)
    report = run(generated, tmp_path, "short", refuse)
    assert any("returned status 3" in f for f in report.failures)


def test_missing_output_fails(generated, tmp_path):
    case_dir = tmp_path / "short"
    shutil.copytree(generated / "short", case_dir)
    emulate.emulate(str(case_dir))
    os.remove(case_dir / "out_v.txt")
    report = check_case.check(str(case_dir))
    assert report.failures and "cannot read" in report.failures[0]
