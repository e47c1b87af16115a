from dataclasses import dataclass, field

from .cases_capture import capture_cases

PRT_CYCLES = 25_000


@dataclass
class Dwell:
    number: int
    prts: int
    wset_h: int
    wset_v: int
    reference: int
    window_start: int
    message: int = 0
    commit_before_ps: int = None
    late_prts: int = 0


@dataclass
class Target:
    delay: int
    angle_deg: float
    amplitude_h: float
    amplitude_v: float
    doppler: float = 0.0


@dataclass
class Case:
    name: str
    lines: int
    dwells: list
    weight_sets: dict
    references: dict
    prt_cycles: list = None
    lead_in: int = 3
    targets: list = field(default_factory=list)
    noise_sigma: float = 40.0
    ppm: tuple = (0, 0, 0, 0)
    skew_ps: tuple = (0, 700, -900, 1500)
    index_offset: tuple = (0, 0x1234, 0xFFF0, 0x8000)
    impairments: list = field(default_factory=list)
    extra_pulses: list = field(default_factory=list)
    omitted_triggers: tuple = ()
    trig_missing: int = 0
    trig_holdoff: int = None
    ignore: dict = field(default_factory=dict)
    prt_loss: dict = field(default_factory=dict)
    ret_fail: dict = field(default_factory=dict)
    cable_out: dict = field(default_factory=dict)
    power_cycle: dict = field(default_factory=dict)
    sample_phase_ps: int = 60_000
    trigger_after_sample_ps: int = 43_000
    trigger_shift: tuple = None
    reads: list = field(default_factory=list)
    ref_stop: tuple = None
    restart_dwell: int = None
    tick_control: bool = False
    tick_write: tuple = None
    all_live: bool = False
    bit_pattern: int = 0
    bit_trigger_period: int = 0
    receivers_off: bool = False
    expect_far: tuple = ()
    soft_resets: list = field(default_factory=list)
    proc_soft_reset: bool = False
    bench_settings: dict = field(default_factory=dict)
    seed: int = 1
    note: str = ""


WEATHER = [Target(60, -12.0, 0.30, 0.25, 0.3), Target(400, 20.0, 0.12, 0.15, -1.1),
           Target(700, 3.0, 0.45, 0.40, 2.0), Target(950, -35.0, 0.05, 0.06, 0.7),
           Target(1020, 8.0, 0.20, 0.18, 0.0)]

FAN = (-42.0, -30.0, -18.0, -6.0, 6.0, 18.0, 30.0, 42.0)


def standard_weights(*keys):
    table = {}
    for pol, wset in keys:
        if wset % 3 == 2:
            table[(pol, wset)] = ("random", 100 * pol + wset, 0.12)
        else:
            taper = "taylor" if wset % 3 == 0 else "hamming"
            shift = 2.0 * (wset % 5) - 4.0
            table[(pol, wset)] = ("steer", tuple(a + shift for a in FAN), taper)
    return table


def standard_references(*keys):
    table = {}
    for pol, reference in keys:
        if reference % 4 == 3:
            table[(pol, reference)] = ("random", 300 + 16 * pol + reference, 0.05)
        else:
            window = "taylor" if reference % 2 else "hamming"
            table[(pol, reference)] = ("matched", window, 0.95 if reference % 4 else 0.6)
    return table


def both(values):
    return [(pol, v) for pol in (0, 1) for v in values]


def _short():
    dwells = [Dwell(0x0101, 2, 3, 4, 1, 0, 0xA5A50001), Dwell(0x0102, 1, 7, 9, 2, 91, 0xA5A50002)]
    impairments = [("C", 2, line, offset, 1) for line in range(3) for offset in (5, 300, 777, 1100)]
    return Case("short", 3, dwells,
                standard_weights((0, 3), (1, 4), (0, 7), (1, 9)),
                standard_references(*both((1, 2))),
                targets=WEATHER, ppm=(200, 0, 0, -200), impairments=impairments,
                note="three lines, two dwells, CRC errors on link 2, links 0 and 3 at +200 and -200 ppm")


# the case of make gate-smoke, short enough for the synthesized netlist
def _gate_smoke():
    dwells = [Dwell(0x0103, 1, 3, 4, 1, 0, 0xA5A50003)]
    impairments = [("C", 2, 0, offset, 1) for offset in (5, 300, 777, 1100)]
    return Case("gate_smoke", 1, dwells, standard_weights((0, 3), (1, 4)), standard_references(*both((1,))),
                targets=WEATHER, ppm=(200, 0, 0, -200), impairments=impairments,
                note="one line of one dwell, CRC errors on link 2, links 0 and 3 at +200 and -200 ppm")


def _full():
    dwells = [Dwell(0x0201, 4, 0, 0, 0, 20, 0xB0000001), Dwell(0x0202, 4, 5, 6, 3, 91, 0xB0000002),
              Dwell(0x0203, 4, 31, 30, 15, 0, 0xB0000003)]
    return Case("full", 12, dwells,
                standard_weights((0, 0), (1, 0), (0, 5), (1, 6), (0, 31), (1, 30)),
                standard_references(*both((0, 3, 15))),
                targets=WEATHER, ppm=(150, -60, 200, -200), lead_in=5,
                note="twelve lines at the minimum PRT, all links live, three dwells; five lead-in triggers, because "
                     "the 2,304 weight and reference writes take about 660 us through the host port")


def _dr01():
    dwells = [Dwell(0x0301, 8, 1, 1, 1, 40, 0xC0000001)]
    return Case("dr01_misflag", 8, dwells, standard_weights((0, 1), (1, 1)), standard_references(*both((1,))),
                targets=WEATHER, impairments=[("misflag", 1, 2)],
                note="receiver 1 flags the trigger of the third line one sample late")


def _dr02():
    dwells = [Dwell(0x0401, 9, 0, 1, 0, 60, 0xD0000001)]
    return Case("dr02_drop", 9, dwells, standard_weights((0, 0), (1, 1)), standard_references(*both((0,))),
                targets=WEATHER, impairments=[("drop", 2, 1, 750, 900)],
                note="link 2 drops at sample 750 of the second line's window and returns 900 samples later")


def _dr03():
    # the trigger drifts from 5 cycles early to 6 late, inside the 7 that need no re-phase, and starts 103 ns
    # after the sampling instants so that it keeps 20 ns from them throughout
    prts = [25_000, 25_000, 24_995, 25_001, 25_010, 24_999, 25_000, 24_994, 25_001, 25_000]
    dwells = [Dwell(0x0501, 8, 2, 3, 1, 91, 0xE0000001)]
    return Case("dr03_prt_jitter", 8, dwells, standard_weights((0, 2), (1, 3)), standard_references(*both((1,))),
                prt_cycles=prts, targets=WEATHER, trigger_after_sample_ps=103_000,
                note="PRTs of 25,000, 25,001 and 25,010 cycles with one cycle of jitter")


def _dr07():
    dwells = [Dwell(0x0701, 2, 4, 4, 0, 91, 0xF0000001), Dwell(0x0702, 2, 8, 11, 5, 0, 0xF0000002)]
    return Case("dr07_dwell_change", 4, dwells, standard_weights((0, 4), (1, 4), (0, 8), (1, 11)),
                standard_references(*both((0, 5))), targets=WEATHER,
                note="dwell change at the minimum PRT with new weights, reference and window start")


def _dr08():
    # the message of each dwell goes out once the dwell before it is in force and is taken well before the choice
    starts = (0, 91, 45, 17, 60)
    dwells = [Dwell(0x0801 + i, 1, 0, 0, 1, ws, 0x80000000 + i) for i, ws in enumerate(starts)]
    return Case("dr08_window_starts", 5, dwells, standard_weights((0, 0), (1, 0)), standard_references(*both((1,))),
                targets=WEATHER, note="five one-PRT dwells at five window starts, one line each")


def _dr10_double():
    dwells = [Dwell(0x0A01, 5, 1, 2, 2, 30, 0x0A000001)]
    return Case("dr10_double_edge", 5, dwells, standard_weights((0, 1), (1, 2)), standard_references(*both((2,))),
                targets=WEATHER, extra_pulses=[(4, 40_000, 30_000)],
                note="a ringing edge 40 ns after the trigger of the second line")


def _dr10_missing():
    dwells = [Dwell(0x0B01, 4, 1, 2, 1, 30, 0x0B000001), Dwell(0x0B02, 2, 3, 4, 2, 50, 0x0B000002)]
    return Case("dr10_missing_trigger", 6, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, omitted_triggers=(5,), trig_missing=30_000,
                note="the trigger of the third line is missing and the next dwell re-anchors the PRT count")


def _dr05_lost():
    dwells = [Dwell(0x0C01, 2, 1, 2, 1, 30, 0x0C000001), Dwell(0x0C02, 2, 3, 4, 2, 50, 0x0C000002),
              Dwell(0x0C03, 2, 1, 2, 1, 70, 0x0C000003, late_prts=1)]
    return Case("dr05_lost_message", 7, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ignore={1: (2, 1), 3: (3, 35)},
                note="receiver 1 loses one copy of dwell message 2, receiver 3 loses 35 copies of message 3 and "
                     "takes it after the choice at the boundary")


def _dr05_late():
    dwells = [Dwell(0x0D01, 3, 1, 2, 1, 30, 0x0D000001),
              Dwell(0x0D02, 2, 3, 4, 2, 50, 0x0D000002, commit_before_ps=5_000_000, late_prts=1)]
    return Case("dr05_late_descriptor", 6, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER,
                note="the second descriptor is committed 5 us before the choice in the last PRT of the first dwell")


def _dr05_rejoin():
    dwells = [Dwell(0x0E01, 3, 1, 2, 1, 30, 0x0E000001), Dwell(0x0E02, 3, 3, 4, 2, 50, 0x0E000002),
              Dwell(0x0E03, 3, 1, 2, 1, 10, 0x0E000003)]
    return Case("dr05_rejoin_boundary", 9, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ignore={2: (3, 60)},
                impairments=[("drop", 2, 1, 900, 1700)],
                note="link 2 is down across the first boundary and loses 60 copies of the third dwell message")


def _dr11_reference():
    dwells = [Dwell(0x1101, 4, 1, 2, 1, 30, 0x11000001), Dwell(0x1102, 3, 3, 4, 2, 50, 0x11000002)]
    return Case("dr11_reference_stop", 5, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ref_stop=(1, 2_400_000_000), restart_dwell=1,
                note="clk_ref stops for 2.4 ms after the second line, in the middle of the first dwell")


LINK_STATUS = 0x010008
TIMEBASE_PHASE = 0x010004
TRIGGER_PHASE = 0x010012
NO_REPHASE = (TIMEBASE_PHASE, 0x00000000, 0xFFFF0000)


def _dr14_split():
    dwells = [Dwell(0x1401, 2, 1, 2, 1, 30, 0x14000001), Dwell(0x1402, 2, 3, 4, 2, 50, 0x14000002, late_prts=1),
              Dwell(0x1403, 2, 1, 2, 1, 70, 0x14000003)]
    return Case("dr14_split_switch", 6, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ignore={3: (2, 0, 1, 30_000_000)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver 3 loses every copy of dwell message 2 until 30 us after the choice, so all four "
                     "receivers run the first dwell once more")


def _dr14_lost_prt():
    dwells = [Dwell(0x1411, 3, 1, 2, 1, 30, 0x14100001), Dwell(0x1412, 4, 3, 4, 2, 50, 0x14100002)]
    return Case("dr14_lost_prt_message", 7, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, prt_loss={1: 2},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00020000, 0x00FFF000)],
                note="receiver 1 loses every PRT message of the last PRT of the first dwell and keeps running it")


def _dr15_return_pair():
    dwells = [Dwell(0x1501 + i, 2, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 + 20 * i, 0x15000001 + i,
                    late_prts=int(i == 1)) for i in range(4)]
    return Case("dr15_return_pair", 9, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ret_fail={2: (0, 5_000_000, True)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00400000, 0x00FFF000)],
                note="receiver 2's return pair fails 5 us after the first trigger and carries noise from then on")


def _dr15_return_stuck():
    dwells = [Dwell(0x1511 + i, 2, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 + 20 * i, 0x15100001 + i)
              for i in range(3)]
    return Case("dr15_return_stuck", 6, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ret_fail={2: (0, 5_000_000, False)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00400000, 0x00FFF000)],
                note="receiver 2's return pair goes quiet 5 us after the first trigger, so the receiver forgets its "
                     "messages")


def _dr15_drop_tail():
    # window start 91 ends each window on the sample before the next B, so the samples of link 1 still on their
    # way at the drop's trigger belong to the repeated line's window
    dwells = [Dwell(0x1521 + i, 1 if i == 0 else 2, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 91,
                    0x15200001 + i) for i in range(4)]
    return Case("dr15_drop_tail", 8, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ignore={1: (4, 100_000)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00200000, 0x00FFF000)],
                note="receiver 1 never acknowledges the fourth dwell message, so the third dwell is repeated once "
                     "and link 1 is dropped at the trigger of the fourth, every window ending on the sample "
                     "before the next B")


def _dr14_dwell_code():
    # dwell 8 is committed 150 us after the trigger of line 5, so its message goes out as soon as dwell 7 is in
    # force. Receiver 2's pair turns noisy 50 us into line 6, after it has taken message 8 and before the PRT
    # messages, so it runs dwell 7 on the older message at lines 7 to 9, and at line 10, the fourth trigger without
    # a PRT message and the first of dwell 8, it clears its messages and runs none
    dwells = [Dwell(0x1431 + i, 1, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 * i, 0x14300001 + i)
              for i in range(6)]
    dwells += [Dwell(0x1437, 4, 1, 2, 1, 60, 0x14300007),
               Dwell(0x1438, 6, 3, 4, 2, 70, 0x14300008, commit_before_ps=970_000_000)]
    return Case("dr14_dwell_code", 14, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ret_fail={2: (6, 50_000_000, True, 10, 20_000_000)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00040000, 0x00FFFF00)],
                note="receiver 2's return pair carries noise from 50 us after the trigger of line 6 to 20 us after "
                     "that of line 10, where dwell message 8 comes into force and the receiver runs none")


def _dr16_phase(name, shift_ps):
    base = _short()
    base.name = name
    base.sample_phase_ps = (60_000 + shift_ps) % 200_000
    base.reads = [NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)]
    base.note = "case short with the trigger and the receivers' sampling moved by %d ps" % shift_ps
    return base


def _dr16_rephase():
    # window start 91 keeps the second line's window open at the re-phase, which may cut its last samples
    dwells = [Dwell(0x1601, 7, 1, 2, 1, 91, 0x16000001)]
    return Case("dr16_rephase", 7, dwells, standard_weights((0, 1), (1, 2)), standard_references(*both((1,))),
                targets=WEATHER, trigger_shift=(5, 110_000),
                reads=[(TIMEBASE_PHASE, 0x00010000, 0xFFFF0000), (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="the trigger source moves 110 ns later from the third line on, while the window of the "
                     "second line is still open")


def _dr16_fixed(name, tick_control):
    # positions 100 ns apart, one cycle of jitter, 43 to 153 ns after the sampling instants
    prts = [25_010, 24_990, 25_010, 25_001, 24_990, 25_000, 25_010, 24_999]
    dwells = [Dwell(0x1621, 6, 2, 3, 1, 91, 0x16200001)]
    reads = [(TIMEBASE_PHASE, 0x00000020, 0xFFFF0020), (TRIGGER_PHASE, 0, 0), (LINK_STATUS, 0x00000000, 0x00FFF000)]
    return Case(name, 6, dwells, standard_weights((0, 2), (1, 3)), standard_references(*both((1,))),
                prt_cycles=prts, targets=WEATHER, tick_control=tick_control, all_live=True, reads=reads,
                note="PRTs of 25,010, 24,990, 25,000 and 25,001 cycles with the sample tick %s"
                     % ("fixed by TICK_CONTROL" if tick_control else "placed by the board"))


def _dr17_long_outage():
    # five dwells pass during the outage, more than a receiver holds, and the link is live again at the third
    # trigger after the cable returns
    dwells = [Dwell(0x1701 + i, 1 if i < 6 else 3, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 * i,
                    0x17000001 + i) for i in range(7)]
    return Case("dr17_long_outage", 9, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, cable_out={1: (0, 200, 5 * 1250)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver 1's cable is out for five PRTs, over five one-PRT dwells")


def _dr17_power_cycle():
    dwells = [Dwell(0x1711 + i, 2, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 * i, 0x17100001 + i)
              for i in range(4)]
    return Case("dr17_power_cycle", 8, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, power_cycle={0: (1, 400, 3 * 1250, 0x5A5A)},
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver 0 is powered off for three PRTs and returns with new sample indices")


def _dr17_far_dwell():
    # receiver 2's pair is noisy from 50 us after the trigger of line 2, when it holds message 3, to just before the
    # choice at line 5. The first message it then gets is the PRT message naming dwell message 6, which is far from
    # its acknowledgement 3, so it clears its messages as for a lost lane. The last dwell lets it rejoin
    dwells = [Dwell(0x1751 + i, 1, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, 10 * i, 0x17500001 + i)
              for i in range(7)]
    dwells += [Dwell(0x1758, 4, 1, 2, 1, 70, 0x17500008)]
    return Case("dr17_far_dwell", 11, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ret_fail={2: (2, 50_000_000, True, 5, 119_000_000)},
                expect_far=(2,), reads=[NO_REPHASE],
                note="receiver 2's return pair is noisy over three one-PRT dwells and comes back just before the "
                     "choice, so the first message it receives names a far dwell")


HEALTH_RECORDS = 0x100005


def _dr16_tick_write():
    # the write comes 240 us after the trigger of line 2, after its window and before the next trigger, and fixes
    # the tick 15 cycles after t0 instead of the board's 10
    dwells = [Dwell(0x1631, 6, 1, 2, 1, 10, 0x16300001)]
    reads = [(TIMEBASE_PHASE, 0x00000020, 0xFFFF0020), (TRIGGER_PHASE, 0, 0), (LINK_STATUS, 0x00000000, 0x00FFF000),
             (HEALTH_RECORDS + 0x10000, 0, 0)]
    reads += [(HEALTH_RECORDS + 0x10000 + 11 + i, 0x150A | i << 4, 0xFFFF) for i in range(16)]
    return Case("dr16_tick_write", 6, dwells, standard_weights((0, 1), (1, 2)), standard_references(*both((1,))),
                targets=WEATHER, tick_write=(2, 240_000_000, 5), reads=reads,
                note="TICK_CONTROL fixes the tick 5 cycles later while every link is live; receiver 1's health record "
                     "is read at the end")


BIT_PATTERN = 0x080001
BIT_TRIGGER_PERIOD = 0x080002


def _bit(name, pattern, period, shift=None, note=""):
    # the first line runs on the pin trigger and the internal trigger carries on its grid, so the pin pulses that
    # go on at the same period mark the board's triggers and a shifted or slow internal trigger changes the latency
    dwells = [Dwell(0x0B01, 2, 3, 4, 1, 0, 0xB1B10001), Dwell(0x0B02, 1, 7, 9, 2, 91, 0xB1B10002)]
    reads = [(BIT_PATTERN, pattern, 0xFFFFFFFF), (BIT_TRIGGER_PERIOD, period, 0xFFFFFFFF), NO_REPHASE]
    return Case(name, 3, dwells, standard_weights((0, 3), (1, 4), (0, 7), (1, 9)),
                standard_references(*both((1, 2))), skew_ps=(0, 0, 0, 0), bit_pattern=pattern,
                bit_trigger_period=period, receivers_off=True, all_live=True, reads=reads, trigger_shift=shift,
                note=note or "no receiver connected, every link replaced by the %s pattern, %s"
                     % ("tone" if pattern >> 4 & 1 else "ramp",
                        "internal trigger every %d cycles from the first line on" % period if period else "trigger pin"))


# each must fail: the pin pulses after the first line come 10 ns later than the internal triggers, or at 25,000
# cycles while the board runs at 25,020
def _bit_planted():
    return [_bit("bit_tone_internal_shifted", 0x1F, 25_000, shift=(4, 10_000),
                 note="planted: the pin pulses that mark the internal triggers move 10 ns later after the first line"),
            _bit("bit_tone_internal_period", 0x1F, 25_020,
                 note="planted: the pin pulses keep 25,000 cycles after the first line while the board runs at "
                      "25,020")]


CASES = {case.name: case for case in (_short(), _gate_smoke(), _full(), _dr01(), _dr02(), _dr03(), _dr07(),
                                      _dr08(), _dr10_double(), _dr10_missing(), _dr05_lost(), _dr05_late(),
                                      _dr05_rejoin(), _dr11_reference(), _dr14_split(), _dr14_lost_prt(),
                                      _dr14_dwell_code(),
                                      _dr15_return_pair(), _dr15_return_stuck(), _dr15_drop_tail(), _dr16_rephase(),
                                      _dr16_phase("dr16_phase_before", 130_000), _dr16_phase("dr16_phase_at", 140_000),
                                      _dr16_phase("dr16_phase_after", 150_000), _dr16_phase("dr16_phase_edge", 137_000),
                                      _dr16_fixed("dr16_fixed_phase", True),
                                      _dr16_fixed("dr16_fixed_phase_auto", False), _dr17_long_outage(),
                                      _dr17_power_cycle(), _dr17_far_dwell(), _dr16_tick_write(),
                                      _bit("bit_ramp", 0x0F, 0), _bit("bit_tone_internal", 0x1F, 25_000),
                                      *_bit_planted())}

# the reset and host port cases build on the definitions above
from .cases_resets import reset_cases  # noqa: E402
from .cases_host import host_cases  # noqa: E402

CASES.update({case.name: case for case in reset_cases()})
CASES.update({case.name: case for case in host_cases()})
CASES.update({case.name: case for case in capture_cases()})
