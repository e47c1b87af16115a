from .cases import LINK_STATUS, NO_REPHASE, WEATHER, Case, Dwell, both, standard_references, standard_weights

# soft resets, written to SOFT_RESET with the accesses that follow them in the same command
SOFT_RESET = 0x000006
DOMAIN_RESET = 0x000003
LINK_BASE = 0x100000
LINK_STATUS_OFFSET = 1
WINDOW_END_PS = 1_159 * 200_000


def link_status(k):
    return LINK_BASE + 0x10000 * k + LINK_STATUS_OFFSET


def _reset_dwells(base, window_start=0, count=4):
    return [Dwell(base + i, 2, 1 + 2 * (i % 2), 2 + 2 * (i % 2), 1 + i % 2, window_start, (base << 16) + 1 + i)
            for i in range(count)]


def _rst_rx_quiet():
    # link 3 is reset 4 us after the window of line 1 has ended, so no sample of a window is lost; the same command
    # reads its STATUS and that of link 2, and a later one the CRC count cleared by the reset
    follow = [(link_status(3), (0x0, 0x1)), (link_status(2), (0x1, 0x1)), (DOMAIN_RESET, (0x0, 0x0))]
    later = [(link_status(3), (0x0, 0xFFFF0000))]
    crc = [("C", 3, 0, offset, 1) for offset in (100, 600, 900)]
    return Case("rst_rx_quiet", 7, _reset_dwells(0x2101), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, impairments=crc,
                soft_resets=[(1, WINDOW_END_PS + 4_000_000, 1 << 11, follow),
                             (1, WINDOW_END_PS + 14_000_000, None, later)],
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000), (link_status(3), 0x1, 0xFFFF0001)],
                note="receiver link 3 is reset by SOFT_RESET between the window of line 1 and the next trigger "
                     "(reset alone, first frame)")


def _rst_rx_quiet_ports():
    # links 0, 1 and 2 are each reset 4 us after the window of lines 1, 2 and 3 has ended, and each command reads
    # the STATUS of the link it reset
    resets = [(line, WINDOW_END_PS + 4_000_000, 1 << (8 + k), [(link_status(k), (0x0, 0x1))])
              for line, k in ((1, 0), (2, 1), (3, 2))]
    return Case("rst_rx_quiet_ports", 6, _reset_dwells(0x21A1), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, soft_resets=resets,
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver links 0, 1 and 2 are each reset alone by SOFT_RESET between the window of one line and "
                     "the next trigger (reset alone, first frame)")


def _rst_rx_midline():
    # link 1 is reset 60 us into the window of line 2, before the choice, link 2 100 us into that of line 3, link 3
    # 30 us into that of line 4 and link 0 150 us into that of line 5, after the choice
    follow = [(link_status(1), (0x0, 0x1)), (link_status(0), (0x1, 0x1))]
    return Case("rst_rx_midline", 8, _reset_dwells(0x2111, 20), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER,
                soft_resets=[(2, 60_000_000, 1 << 9, follow), (3, 100_000_000, 1 << 10), (4, 30_000_000, 1 << 11),
                             (5, 150_000_000, 1 << 8)],
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver links 1, 2, 3 and 0 are reset by SOFT_RESET in the middle of the windows of lines 2 to "
                     "5 (mid-line, first frame)")


# a line leaves the output links from about 104 us to 309 us after its trigger
OUTPUT_IDLE_PS = 330_000_000
# in the middle of a line's output, placed so that the lane hands over a frame body 7 ns after the release, as the
# bench logged it (174 ns after it for a reset at 200 us, 1 ns before it at 200.168 us)
FIRST_BODY_PS = 200_160_000
DOMAIN_RESET_READS = [(DOMAIN_RESET, (0x0, 0x0))] * 4


def _rst_out(name, pol, resets, note):
    return Case(name, 5, _reset_dwells(0x2121 + 0x10 * pol), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(line, after_ps, 1 << (4 + pol), DOMAIN_RESET_READS) for line, after_ps in resets],
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000), (DOMAIN_RESET, 0x0, 0x3F)], note=note)


SDRAM_TEST = 0x090000
SDRAM_TEST_ERRORS = 0x090001
SDRAM_TEST_RECORDS = 0x090004
SDRAM_STATUS = 0x090008
SDRAM_REFRESH_MAX = 0x09000A
PROC_ID = (0x010000, (0xDBF00001, 0xFFFFFFFF))


def _rst_sdram():
    # a memory test of 1,024 records runs for about 140 us from 10 us after the trigger of line 0 and is cut by the
    # reset 60 us after that trigger. Two SDRAM_TEST_RECORDS writes meet the domain in reset and are refused, the
    # third begins 4.5 host cycles after the release and is performed, and the test is started again at once on
    # the memory that the reset kept initialized. A proc access would bring the third nearer the release, but its
    # length follows the phase of clk_proc, and the bridge takes the release 2 to 3 host cycles late
    start = [(SDRAM_TEST_RECORDS, 1024), (SDRAM_TEST, 1)]
    refused = [(SDRAM_TEST_RECORDS, 77, "DOMAIN_RESET")] * 2
    follow = refused + [(SDRAM_TEST_RECORDS, 78), (SDRAM_TEST_RECORDS, (78, 0x7FFFFF)),
                        (SDRAM_TEST, (0x0, 0x13E))] + start + DOMAIN_RESET_READS[:1]
    done = [(SDRAM_STATUS, (0x1, 0x3)), (SDRAM_TEST, (0x4, 0x13E)), (SDRAM_TEST_ERRORS, (0x0, 0xFFFFFFFF)),
            (SDRAM_REFRESH_MAX, (0x0, 0xFC00))]
    return Case("rst_sdram_burst", 4, _reset_dwells(0x2141), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(0, 10_000_000, None, start), (0, 60_000_000, 1 << 3, follow),
                             (1, 100_000_000, None, done + start), (2, 100_000_000, None, done)],
                bench_settings={"first_access_sdram": 5},
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="the SDRAM domain is reset by SOFT_RESET in the middle of a memory test (mid-burst), and the "
                     "test is started again by the first access after the release, 4.5 host cycles after it (first access)")


def _rst_sdram_idle():
    # the controller only refreshes when the reset comes. Two SDRAM_STATUS reads meet the domain in reset, and the
    # third begins 4.5 host cycles after the release and finds the memory initialized; later reads show that no
    # refresh interval grew past 1,024 cycles
    follow = [(SDRAM_STATUS, (0x0, 0x0), "DOMAIN_RESET")] * 2 + [(SDRAM_STATUS, (0x1, 0x1))] + DOMAIN_RESET_READS[:2]
    later = [(SDRAM_STATUS, (0x1, 0x3)), (SDRAM_REFRESH_MAX, (0x0, 0xFC00))]
    return Case("rst_sdram_idle", 3, _reset_dwells(0x2181, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(0, 100_000_000, 1 << 3, follow), (1, 150_000_000, None, later)],
                bench_settings={"first_access_sdram": 5},
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="the SDRAM domain is reset by SOFT_RESET while the controller only refreshes (reset alone), and "
                     "SDRAM_STATUS is read in the reset and 4.5 host cycles after the release (first access)")


HOST_ID = (0x000000, (0xDBF00101, 0xFFFFFFFF))
HEALTH_INTERVAL = 0x000030
HEALTH_REPORTS = 0x000032
COMMANDS_EXECUTED = 0x000070


def _rst_eth_rx():
    # the bench sends an ARP request as the first reset begins, which is lost with the frame under way, and one as
    # the second ends, which is answered; the third reset has no frame near it. The next command after each reset is
    # sent once the response to the reset is back, and every command must be answered at its first sending
    return Case("rst_eth_rx", 3, _reset_dwells(0x2151, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(1, 50_000_000, 1 << 2, DOMAIN_RESET_READS), (1, 50_000_001, None, [HOST_ID]),
                             (1, 100_000_000, 1 << 2), (1, 100_000_001, None, [HOST_ID]),
                             (2, 50_000_000, 1 << 2, DOMAIN_RESET_READS), (2, 50_000_001, None, [HOST_ID])],
                bench_settings={"eth_rx_frames": 1, "first_response": 1},
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="Ethernet receive is reset three times by SOFT_RESET while the links run: with a frame arriving "
                     "(mid-datagram), with a frame starting at the release (first access) and alone")


READOUT_ADDRESS = 0x000060


def _rst_service():
    # the interval write starts a health report at once, which reads its registers for about 8 us and is then
    # sent, so the service reset written 9 us later waits for the report to leave; the service registers return
    # to their reset values. The second reset, in line 2, finds nothing to wait for and begins 44 ns after its
    # write; a proc read spaces the READOUT_ADDRESS write so that it begins two cycles after the release
    follow = [(HEALTH_REPORTS, (0x0, 0x0)), (COMMANDS_EXECUTED, (0x0, 0x0))] + DOMAIN_RESET_READS
    after = [(HEALTH_INTERVAL, (1000, 0xFFFF)), (HEALTH_REPORTS, (0x0, 0xFFFFFFFF)), (COMMANDS_EXECUTED, (0x0, 0x0))]
    probe = [PROC_ID, (READOUT_ADDRESS, 0x12340), (READOUT_ADDRESS, (0x12340, 0x1FFFFFF)),
             (HEALTH_INTERVAL, (1000, 0xFFFF))]
    return Case("rst_service", 3, _reset_dwells(0x2161, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(1, 50_000_000, None, [(HEALTH_INTERVAL, 1)]), (1, 59_000_000, 1 << 1, follow),
                             (1, 100_000_000, None, after), (2, 50_000_000, 1 << 1, probe)],
                bench_settings={"first_access_service": 3},
                reads=[NO_REPHASE],
                note="the host service domain is reset by SOFT_RESET while a health report is being sent (mid-datagram) "
                     "and again with nothing to wait for (reset alone), where a READOUT_ADDRESS write begins as the "
                     "reset ends (first access)")


def _rst_proc():
    # SOFT_RESET[0] is written where dr11_reference_stop stops clk_ref, 80 us into the window of line 2, and the
    # dwell queue is filled again after three lead-in triggers
    dwells = [Dwell(0x2171, 4, 1, 2, 1, 30, 0x21710001), Dwell(0x2172, 3, 3, 4, 2, 50, 0x21710002)]
    return Case("rst_proc", 5, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ref_stop=(1, 1_000_000), restart_dwell=1,
                proc_soft_reset=True, bench_settings={"first_access_proc": 4}, reads=[NO_REPHASE],
                note="proc is reset by SOFT_RESET in the middle of the window of the third line (mid-line), and "
                     "accessed as the reset ends (first access)")


def _rst_proc_quiet():
    # the first dwell ends with line 1, so no line is in flight when SOFT_RESET[0] is written 330 us after line 1's
    # trigger, and the next dwell is committed after three lead-in triggers
    dwells = [Dwell(0x2191, 2, 1, 2, 1, 30, 0x21910001), Dwell(0x2192, 3, 3, 4, 2, 50, 0x21910002)]
    return Case("rst_proc_quiet", 5, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ref_stop=(1, 1_000_000), restart_dwell=1,
                proc_soft_reset=True, bench_settings={"first_access_proc": 4}, reads=[NO_REPHASE],
                note="proc is reset by SOFT_RESET with no dwell in force and no line in flight (reset alone), and "
                     "accessed as the reset ends (first access)")


def reset_cases():
    return [_rst_rx_quiet(), _rst_rx_quiet_ports(), _rst_rx_midline(),
            _rst_out("rst_out_h_quiet", 0, [(1, OUTPUT_IDLE_PS)],
                     "output link H is reset by SOFT_RESET between the output of lines 1 and 2 (reset alone)"),
            _rst_out("rst_out_h_midline", 0, [(1, FIRST_BODY_PS)],
                     "output link H is reset by SOFT_RESET in the middle of line 1's output (mid-line, first frame)"),
            _rst_out("rst_out_v_midline", 1, [(1, FIRST_BODY_PS), (3, OUTPUT_IDLE_PS)],
                     "output link V is reset by SOFT_RESET in the middle of line 1's output (mid-line, first frame) "
                     "and between the output of lines 3 and 4 (reset alone)"),
            _rst_sdram(), _rst_sdram_idle(), _rst_eth_rx(), _rst_service(), _rst_proc(), _rst_proc_quiet()]
