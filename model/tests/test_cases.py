import os
import shutil

import numpy as np
import pytest

from model import bist, casefiles, check_case, check_resets, emulate, frames, gen_case


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    for name in ("short", "dr02_drop", "dr05_late_descriptor"):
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


def shift_acks(case_dir, seq, links, delta_ps):
    for k in links:
        path = case_dir / ("rx%d_ack.txt" % k)
        rows = [line.split() for line in path.read_text().splitlines()]
        for row in rows:
            if row[1] == "apply" and int(row[2]) == seq:
                row[0] = str(int(row[0]) + delta_ps)
        path.write_text("".join(" ".join(row) + "\n" for row in rows))


def test_late_descriptor_passes(generated, tmp_path):
    report = run(generated, tmp_path, "dr05_late_descriptor")
    assert report.failures == []
    assert any("flags 0002/0002" in note for note in report.notes)


def test_needless_repeat_is_caught(generated, tmp_path):
    run(generated, tmp_path, "dr05_late_descriptor")
    shift_acks(tmp_path / "dr05_late_descriptor", 2, range(4), -27_000_000)
    report = check_case.check(str(tmp_path / "dr05_late_descriptor"))
    assert any("repeated although every live receiver had acknowledged" in f for f in report.failures)


def test_change_before_acknowledge_is_caught(generated, tmp_path):
    run(generated, tmp_path, "short")
    shift_acks(tmp_path / "short", 2, [1], 1_000_000_000)
    report = check_case.check(str(tmp_path / "short"))
    assert any("began before live links [1] acknowledged message 2" in f for f in report.failures)
    assert any("link 1 is live without dwell message 2" in f for f in report.failures)


def set_ack(case_dir, seq, link, time_ps):
    path = case_dir / ("rx%d_ack.txt" % link)
    rows = [line.split() for line in path.read_text().splitlines()]
    for row in rows:
        if row[1] == "apply" and int(row[2]) == seq:
            row[0] = str(time_ps)
    path.write_text("".join(" ".join(row) + "\n" for row in rows))


@pytest.mark.parametrize("offset_ps, caught", [(-10_000_000, False), (10_000_000, True)])
def test_acknowledge_is_taken_at_the_choice(generated, tmp_path, offset_ps, caught):
    # the second dwell of short comes into force at line 2, chosen 12,000 cycles after the trigger of line 1
    run(generated, tmp_path, "short")
    case_dir = tmp_path / "short"
    line_1 = casefiles.read_triggers(str(case_dir / "trigger.txt"))[4][0]
    set_ack(case_dir, 2, 1, casefiles.choice_time(line_1) + offset_ps)
    report = check_case.check(str(case_dir))
    assert any("began before live links [1] acknowledged message 2" in f for f in report.failures) == caught
    assert caught or report.failures == []


def test_missing_acknowledge_log_fails(generated, tmp_path):
    run(generated, tmp_path, "short")
    os.remove(tmp_path / "short" / "rx3_ack.txt")
    report = check_case.check(str(tmp_path / "short"))
    assert any("rx3_ack.txt" in f for f in report.failures)


def test_host_read_value_is_checked(generated, tmp_path):
    case_dir = tmp_path / "short"
    shutil.copytree(generated / "short", case_dir)
    with open(case_dir / "host.txt", "a") as handle:
        handle.write("900000000 000000 r:dbf00101:ffffffff\n")
    emulate.emulate(str(case_dir))
    assert check_case.check(str(case_dir)).failures == []
    acks = (case_dir / "host_ack.txt").read_text().replace("000000 dbf00101", "000000 dbf00102")
    (case_dir / "host_ack.txt").write_text(acks)
    report = check_case.check(str(case_dir))
    assert any("host read" in f and "gave dbf00102" in f for f in report.failures)


def test_rephase_cut_spares_earlier_blocks():
    # block 7 reads window samples 903 to 1,158 and block 6 samples 774 to 1,029
    gates = check_case.gates_from_sample(1156)
    assert gates[903:].all() and not gates[:903].any()
    gates = check_case.gates_from_sample(1029)
    assert gates[774:].all() and not gates[:774].any()
    assert not check_case.gates_from_sample(1030)[:903].any()


def test_dwell_code():
    assert [frames.dwell_code(n) for n in (0, 1, 7, 8, 15, 254, 255)] == [0, 1, 7, 1, 1, 2, 3]
    for n in range(1, 256):
        run = [n, n % 255 + 1, (n + 1) % 255 + 1]
        codes = {frames.dwell_code(s) for s in run}
        assert len(codes) == 3 and 0 not in codes


@pytest.fixture(scope="module")
def dwell_code_case(tmp_path_factory):
    root = tmp_path_factory.mktemp("dwell_code")
    gen_case.generate("dr14_dwell_code", str(root / "dr14_dwell_code"))
    emulate.emulate(str(root / "dr14_dwell_code"))
    return root / "dr14_dwell_code"


def edit_log(case_dir, name, edit):
    path = case_dir / name
    rows = [line.split() for line in path.read_text().splitlines()]
    path.write_text("".join(" ".join(row) + "\n" for row in edit(rows)))


def line_trigger(case_dir, line):
    # three lead-in triggers come before line 0
    return casefiles.read_triggers(str(case_dir / "trigger.txt"))[3 + line][0]


def test_no_dwell_under_message_8_is_dropped(dwell_code_case, tmp_path):
    # bits [2:0] of 8 are those of no dwell, so only the new code makes the board drop this receiver
    case_dir = tmp_path / "case"
    shutil.copytree(dwell_code_case, case_dir)
    assert check_case.check(str(case_dir)).failures == []
    trigger_ps = line_trigger(case_dir, 10)
    quiet = range(line_trigger(case_dir, 7), trigger_ps + 1)
    edit_log(case_dir, "rx2_dwell.txt", lambda rows: [
        [r[0], r[1], "0" if int(r[0]) == trigger_ps else r[2], "-1" if int(r[0]) in quiet else r[3]] for r in rows])
    edit_log(case_dir, "rx2_ack.txt", lambda rows: rows + [[str(trigger_ps), "quiet", "0", "0"],
                                                           [str(trigger_ps + 30_000_000), "apply", "8", "8"]])
    report = check_case.check(str(case_dir))
    assert any("line 10: line-end flags 0x0000, expected 0x0080" in f for f in report.failures)
    assert not any("receiver 2" in f for f in report.failures)


def test_receiver_rules_are_checked(dwell_code_case, tmp_path):
    case_dir = tmp_path / "case"
    shutil.copytree(dwell_code_case, case_dir)
    triggers = [line_trigger(case_dir, line) for line in (7, 8, 9, 10)]

    # four triggers without a PRT message, and the receiver keeps messages 7 and 8
    edit_log(case_dir, "rx2_dwell.txt", lambda rows: [
        [r[0], r[1], "7" if int(r[0]) in triggers else r[2], "-1" if int(r[0]) in triggers else r[3]]
        for r in rows])
    report = check_case.check(str(case_dir))
    assert any("receiver 2 kept messages [7, 8]" in f for f in report.failures)

    # a clear after three such triggers
    edit_log(case_dir, "rx2_ack.txt", lambda rows: rows + [[str(triggers[2]), "quiet", "0", "0"]])
    report = check_case.check(str(case_dir))
    assert any("receiver 2 cleared its messages" in f and "after 3 triggers" in f for f in report.failures)

    # without a PRT message the receiver must run the older message it holds, not the newer
    shutil.rmtree(case_dir)
    shutil.copytree(dwell_code_case, case_dir)
    edit_log(case_dir, "rx1_dwell.txt", lambda rows: [
        [r[0], r[1], r[2], "-1" if int(r[0]) == triggers[1] else r[3]] for r in rows])
    assert check_case.check(str(case_dir)).failures == []
    edit_log(case_dir, "rx1_dwell.txt", lambda rows: [
        [r[0], r[1], "8" if int(r[0]) == triggers[1] else r[2], r[3]] for r in rows])
    report = check_case.check(str(case_dir))
    assert any("receiver 1 ran dwell message 8" in f and "the rules give 7" in f for f in report.failures)


def emulated(tmp_path, name):
    case_dir = tmp_path / name
    gen_case.generate(name, str(case_dir))
    emulate.emulate(str(case_dir))
    return case_dir


def test_tick_write_needs_flag_and_mask(tmp_path):
    # the emulated board neither flags the line in flight at the write nor masks the links after it
    report = check_case.check(str(emulated(tmp_path, "dr16_tick_write")))
    assert any("line 2: line-end flags 0x0000, expected 0x0200" in f for f in report.failures)
    assert any("line 3: the tick was written before this line but the mask is 0" in f for f in report.failures)


def test_far_dwell_rule_is_required(tmp_path):
    case_dir = emulated(tmp_path, "dr17_far_dwell")
    report = check_case.check(str(case_dir))
    assert any("receiver 2 never took a PRT message naming a far dwell" in f for f in report.failures)
    # a clear for the name of the acknowledged dwell itself is not the rule
    at_ps = line_trigger(case_dir, 5) + 130_000_000
    rows = [line.split() for line in (case_dir / "rx2_ack.txt").read_text().splitlines()]
    held = [int(r[2]) for r in rows if r[1] == "apply" and int(r[0]) < at_ps][-1]
    edit_log(case_dir, "rx2_ack.txt", lambda rows: rows + [[str(at_ps), "far", str(held), "0"]])
    report = check_case.check(str(case_dir))
    assert any("receiver 2 cleared its messages" in f and "naming %d, which is not far" % held in f
               for f in report.failures)


def test_pattern_follows_the_model():
    index = np.arange(2048)
    for tone in (False, True):
        for link in range(4):
            for channel in range(8):
                i, q = bist.pattern(link, channel, index, tone)
                assert i.min() >= -8192 and i.max() < 8192 and q.min() >= -8192 and q.max() < 8192
                assert np.array_equal(i[:1024], i[1024:]) and not np.any((i == 0) & (q == 0))
    i, q = bist.pattern(1, 2, np.array([0, 1, 1023, 1024]), False)
    assert list(i) == [2560 - 4096, 2568 - 4096, (8 * 1023 + 2560) % 8192 - 4096, 2560 - 4096] and list(q) == list(-i - 1)
    i, q = bist.pattern(0, 0, np.arange(32), True)
    assert i[8] == 0 and q[8] == 8000 and i[16] == -8000


# soft resets

def reset_case(tmp_path, resets, bus=(), bits=0x800):
    (tmp_path / "case.cfg").write_text("case x\nsoft_resets 1\n")
    (tmp_path / "host.txt").write_text("10000000 000001 r:00000000:00000000\n"
                                       "1000000000 000006 %08x\n" % bits)
    (tmp_path / "host_ack.txt").write_text("20000000 000001 00000000 0\n"
                                           "1002000000 000006 %08x 0\n" % bits)
    lines = ["0 %s 1" % name for name in check_resets.LOGGED] + ["2000000 %s 0" % name for name in check_resets.LOGGED]
    lines += ["%d %s %d" % entry for entry in resets]
    (tmp_path / "domain_reset.txt").write_text("\n".join(lines) + "\n")
    (tmp_path / "bus_access.txt").write_text("".join("%d %d %s %06x %d %d %08x\n" % access for access in bus))
    report = check_case.Report()
    check_resets.check(str(tmp_path), report)
    return report


def test_logged_reset_passes(tmp_path):
    report = reset_case(tmp_path, [(1001000000, "rx3", 1), (1001150000, "rx3", 0)])
    assert report.failures == []


def test_reset_not_logged_is_caught(tmp_path):
    report = reset_case(tmp_path, [])
    assert any("0 resets of rx3" in f for f in report.failures)


def test_reset_of_another_domain_is_caught(tmp_path):
    report = reset_case(tmp_path, [(1001000000, "rx3", 1), (1001150000, "rx3", 0),
                                   (1001000000, "rx2", 1), (1001150000, "rx2", 0)])
    assert any("rx2 reset" in f and "no SOFT_RESET" in f for f in report.failures)


def test_short_reset_is_caught(tmp_path):
    report = reset_case(tmp_path, [(1001000000, "sdram", 1), (1001050000, "sdram", 0)], bits=0x8)
    assert any("lasted 50000 ps" in f for f in report.failures)


def test_bus_status_follows_the_reset(tmp_path):
    resets = [(1001000000, "sdram", 1), (1001150000, "sdram", 0)]
    inside = (1001040000, 1001060000, "sdram", 0x090008, 0, 1, 0)
    assert reset_case(tmp_path, resets, [inside], bits=0x8).failures == []
    outside = (1001400000, 1001420000, "sdram", 0x090008, 0, 1, 0)
    assert any("status 1 with its domain out of reset" in f
               for f in reset_case(tmp_path, resets, [outside], bits=0x8).failures)
    answered = (1001040000, 1001060000, "sdram", 0x090008, 0, 0, 1)
    assert any("status 0 inside a reset" in f for f in reset_case(tmp_path, resets, [answered], bits=0x8).failures)


def frame(time_ps, header):
    return (time_ps, [header] + [0] * 16, 1)


def output_line(start_ps):
    headers = [frames.LINE_START << 12] + [(frames.GATE << 12) | g for g in range(1024)] + [frames.LINE_END << 12]
    return [frame(start_ps + n * check_case.PERIOD_PS, h) for n, h in enumerate(headers)]


def test_cut_line_is_placed_against_the_other_link():
    reference = output_line(0)
    cut = reference[:300] + reference[305:]
    report = check_case.Report()
    lines = check_case.cut_lines(cut, [reference], [(300 * check_case.PERIOD_PS, 300 * check_case.PERIOD_PS + 150_000)],
                                 "H", report)
    assert report.failures == [] and [n for n, f in enumerate(lines[0]) if f is None] == list(range(300, 305))

    # frames missing far from the reset, or a frame out of its place, fail
    report = check_case.Report()
    check_case.cut_lines(cut, [reference], [(600 * check_case.PERIOD_PS, 600 * check_case.PERIOD_PS + 150_000)], "H",
                         report)
    assert any("no reset of the link accounts for" in f for f in report.failures)
    moved = list(cut)
    moved[400] = frame(moved[400][0], moved[401][1][0])
    report = check_case.Report()
    check_case.cut_lines(moved, [reference], [(300 * check_case.PERIOD_PS, 300 * check_case.PERIOD_PS + 150_000)],
                         "H", report)
    assert any("has no place" in f for f in report.failures)


def test_soft_reset_cases_write_their_resets(tmp_path):
    for name in ("rst_rx_quiet", "rst_proc"):
        gen_case.generate(name, str(tmp_path / name))
        writes = casefiles.read_host(str(tmp_path / name / "host.txt"))
        config = casefiles.read_config(str(tmp_path / name / "case.cfg"))
        resets = [i for i, (_, address, data, _) in enumerate(writes) if address == check_resets.SOFT_RESET]
        assert len(resets) == config["soft_resets"] == 1
        assert "ref_stop_ps" not in config
        # the accesses that go with a reset follow it at the same time
        assert writes[resets[0] + 1][0] == writes[resets[0]][0]


def test_first_access_bound(tmp_path):
    resets = [(1001000000, "sdram", 1), (1001150000, "sdram", 0)]
    near = (1001186000, 1001250000, "sdram", 0x090008, 0, 0, 1)
    report = reset_case(tmp_path, resets, [near], bits=0x8)
    assert report.failures == [] and any("4.5 host cycles" in n for n in report.notes)
    (tmp_path / "case.cfg").write_text("case x\nsoft_resets 1\nfirst_access_sdram 3\n")
    report = check_case.Report()
    check_resets.check(str(tmp_path), report)
    assert any("within 3 host cycles" in f for f in report.failures)
