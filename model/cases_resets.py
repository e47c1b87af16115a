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
                note="receiver link 3 is reset by SOFT_RESET between the window of line 1 and the next trigger")


def _rst_rx_midline():
    # link 1 is reset 60 us into the window of line 2, before the choice, and link 0 150 us into that of line 5,
    # after it
    follow = [(link_status(1), (0x0, 0x1)), (link_status(0), (0x1, 0x1))]
    return Case("rst_rx_midline", 8, _reset_dwells(0x2111, 20), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER,
                soft_resets=[(2, 60_000_000, 1 << 9, follow), (5, 150_000_000, 1 << 8)],
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000)],
                note="receiver links 1 and 0 are reset by SOFT_RESET in the middle of the windows of lines 2 and 5")


# a line leaves the output links from about 104 us to 309 us after its trigger
OUTPUT_IDLE_PS = 330_000_000
OUTPUT_BUSY_PS = 200_000_000
DOMAIN_RESET_READS = [(DOMAIN_RESET, (0x0, 0x0))] * 4


def _rst_out(name, pol, after_ps, note):
    return Case(name, 5, _reset_dwells(0x2121 + 0x10 * pol), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(1, after_ps, 1 << (4 + pol), DOMAIN_RESET_READS)],
                reads=[NO_REPHASE, (LINK_STATUS, 0x00000000, 0x00FFF000), (DOMAIN_RESET, 0x0, 0x3F)], note=note)


SDRAM_TEST = 0x090000
SDRAM_TEST_ERRORS = 0x090001
SDRAM_TEST_RECORDS = 0x090004
SDRAM_STATUS = 0x090008


def _rst_sdram():
    # a memory test of 1,024 records runs for about 140 us from 10 us after the trigger of line 0 and is cut by the
    # reset 60 us after that trigger; the first access after the write meets the domain in reset. The test runs
    # again whole 290 us after the reset, once the controller has initialized the memory again
    start = [(SDRAM_TEST_RECORDS, 1024), (SDRAM_TEST, 1)]
    follow = [(SDRAM_STATUS, (0x0, 0x0), "DOMAIN_RESET")] + DOMAIN_RESET_READS
    after = [(SDRAM_STATUS, (0x1, 0x3)), (SDRAM_TEST, (0x0, 0x13E))]
    done = [(SDRAM_TEST, (0x4, 0x13E)), (SDRAM_TEST_ERRORS, (0x0, 0xFFFFFFFF))]
    return Case("rst_sdram_burst", 4, _reset_dwells(0x2141), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(0, 10_000_000, None, start), (0, 60_000_000, 1 << 3, follow),
                             (1, 100_000_000, None, after + start), (2, 100_000_000, None, done)],
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="the SDRAM domain is reset by SOFT_RESET in the middle of a memory test")


def _rst_sdram_idle():
    # the controller only refreshes when the reset comes, and has initialized the memory again 300 us later. The
    # fourth access after the write begins just after the release and finds the initialization under way
    follow = [(SDRAM_STATUS, (0x0, 0x0), "DOMAIN_RESET")] + DOMAIN_RESET_READS[:2] + [(SDRAM_STATUS, (0x0, 0x1))]
    return Case("rst_sdram_idle", 3, _reset_dwells(0x2181, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(0, 100_000_000, 1 << 3, follow), (1, 150_000_000, None, [(SDRAM_STATUS, (0x1, 0x3))])],
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="the SDRAM domain is reset by SOFT_RESET while the controller only refreshes")


HOST_ID = (0x000000, (0xDBF00101, 0xFFFFFFFF))
HEALTH_INTERVAL = 0x000030
HEALTH_REPORTS = 0x000032
COMMANDS_EXECUTED = 0x000070


def _rst_eth_rx():
    # the bench sends an ARP request as the first reset begins, which is lost, and one as the second ends, which is
    # answered; the next command after each reset is sent once the response to the reset is back
    return Case("rst_eth_rx", 3, _reset_dwells(0x2151, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(1, 50_000_000, 1 << 2, DOMAIN_RESET_READS), (1, 50_000_001, None, [HOST_ID]),
                             (1, 100_000_000, 1 << 2), (1, 100_000_001, None, [HOST_ID])],
                bench_settings={"eth_rx_frames": 1},
                reads=[NO_REPHASE, (DOMAIN_RESET, 0x0, 0x3F)],
                note="Ethernet receive is reset twice by SOFT_RESET while the links run")


def _rst_service():
    # the interval write starts a health report at once, which reads its registers for about 8 us and is then
    # sent, so the service reset written 9 us later waits for the report to leave; the service registers return
    # to their reset values
    follow = [(HEALTH_REPORTS, (0x0, 0x0)), (COMMANDS_EXECUTED, (0x0, 0x0))] + DOMAIN_RESET_READS
    after = [(HEALTH_INTERVAL, (1000, 0xFFFF)), (HEALTH_REPORTS, (0x0, 0xFFFFFFFF)), (COMMANDS_EXECUTED, (0x0, 0x0))]
    return Case("rst_service", 3, _reset_dwells(0x2161, count=2), standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, all_live=True,
                soft_resets=[(1, 50_000_000, None, [(HEALTH_INTERVAL, 1)]), (1, 59_000_000, 1 << 1, follow),
                             (1, 100_000_000, None, after)],
                reads=[NO_REPHASE],
                note="the host service domain is reset by SOFT_RESET while a health report is being sent")


def _rst_proc():
    # SOFT_RESET[0] is written where dr11_reference_stop stops clk_ref, 80 us into the window of line 2, and the
    # dwell queue is filled again after three lead-in triggers
    dwells = [Dwell(0x2171, 4, 1, 2, 1, 30, 0x21710001), Dwell(0x2172, 3, 3, 4, 2, 50, 0x21710002)]
    return Case("rst_proc", 5, dwells, standard_weights((0, 1), (1, 2), (0, 3), (1, 4)),
                standard_references(*both((1, 2))), targets=WEATHER, ref_stop=(1, 1_000_000), restart_dwell=1,
                proc_soft_reset=True, reads=[NO_REPHASE],
                note="proc is reset by SOFT_RESET in the middle of the window of the third line")


def reset_cases():
    return [_rst_rx_quiet(), _rst_rx_midline(),
            _rst_out("rst_out_h_quiet", 0, OUTPUT_IDLE_PS,
                     "output link H is reset by SOFT_RESET between the output of lines 1 and 2"),
            _rst_out("rst_out_h_midline", 0, OUTPUT_BUSY_PS,
                     "output link H is reset by SOFT_RESET in the middle of line 1's output"),
            _rst_out("rst_out_v_midline", 1, OUTPUT_BUSY_PS,
                     "output link V is reset by SOFT_RESET in the middle of line 1's output"),
            _rst_sdram(), _rst_sdram_idle(), _rst_eth_rx(), _rst_service(), _rst_proc()]
