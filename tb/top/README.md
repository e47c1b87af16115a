# Top-level testbench

The testbench (`tb_top`) drives every pin of `dbf_core` except RGMII and MDIO, and the host register bus in place of the host port. A case directory written by `python3 -m model.gen_case` supplies the reference and trigger timing, the four receivers' samples and impairments and the register writes. The bench writes what it saw back into the same directory, where `python3 -m model.check_case` compares it with the reference model.

| Part | Module | Behaviour |
|---|---|---|
| Clocks | `tb_top` | clk_ref 10 MHz with rising edges at k x 100,000 ps, clk_osc 25 MHz from 0 |
| Trigger | `tb_trigger` | Drives every pulse of `trigger.txt`, ringing edges included, and logs it to `trig_seen.txt` |
| Receivers | `tb_rx_link` | Four 480 Mb/s links with a 240 MHz forwarded clock centred in the eye, return-lane decoder |
| Output links | `tb_out_monitor` | Deserializes each link on both clock edges, finds SYNC, checks CRC and line order, dumps frames |
| Host | `tb_top` | Issues the writes of `host.txt` in order on clk_host and logs each acknowledge |

## Receiver model

Receiver k takes sample n at n x 200,000 ps + sample_phase_ps + rx*k*_skew_ps and sends its frame once it is 300 ns old, so frames queue behind the link's own word clock. The forwarded clock runs at 240 MHz x (1 + rx*k*_ppm x 10^-6) and starts 1 us after time zero. A frame is started only after at least two IDLE words, which gives the 2 to 4 IDLE words between frames that the drift requires. The first sample taken after a trigger edge carries the trigger flag. The case flags act on sample n as follows:

| Flag | Effect |
|---|---|
| C | The CRC word is sent with bit 0 inverted |
| D | No frame is sent, the link carries IDLE words |
| X | The forwarded clock stops low and no word is sent during the sample period |
| T | The trigger flag is set |
| N | The trigger flag is cleared |

The return lane is sampled midway between clk_proc edges (at k x 10,000 + 5,000 ps), eight samples a bit, and the bit phase is taken again at every transition. A message is accepted when its CRC matches. The receiver follows the rules of the specification (Return lane, Protocol models):

- It takes a dwell message whose number is one above its acknowledgement (numbers run 1 to 255) and ignores repeats of its current and previous messages. While it holds nothing (acknowledgement 0) it takes only a message with bit 8 of word 1 set.
- Any other number means that it missed messages the board no longer sends. It clears its acknowledgement and takes the message if bit 8 is set.
- It holds the last two messages it took.
- After 128 bit times without a transition it takes its return lane as lost and clears its acknowledgement and the messages it holds. A power-up does the same, and so does the fourth trigger edge in a row without a good PRT message since the edge before. The count of such edges restarts after it and after a lost lane.
- Each good PRT message names the dwell of the next trigger. At a trigger edge the receiver runs the dwell named by the last such message since the previous edge if it holds that message, and otherwise the older message it holds, or none. A name of 0 means none. It forgets the messages taken before the new dwell's. At the fourth edge without a PRT message the messages are cleared first, so the receiver runs none from that edge.
- H0[14:12] of every frame carries the dwell in use as `dwell_code` of `dbf_pkg` gives it (1 + ((n - 1) mod 7), 0 for none), taken for the sample at which the switch applies, so the flagged frame is the first with the new dwell. H0[7:0] carries the acknowledgement.

A case can impair the return lane and the receiver through these `case.cfg` keys (receiver k):

| Keys | Effect |
|---|---|
| `rx<k>_ignore_seq`, `rx<k>_ignore_count`, `rx<k>_ignore_until_ps` | Copies of this dwell message that the receiver would take are lost, this many of them and every copy before the given time |
| `rx<k>_prt_loss_from_ps`, `rx<k>_prt_loss_until_ps` | Every PRT message that ends in this span is lost |
| `rx<k>_ret_fail_ps`, `rx<k>_ret_return_ps`, `rx<k>_ret_noise` | The return pair fails at the first time and works again at the second (0 for never). A failed pair is quiet, or with `ret_noise` 1 carries noise that keeps toggling but never forms a good message, so the receiver does not notice the failure and keeps its acknowledgement until the fourth trigger |
| `rx<k>_power_off_ps`, `rx<k>_power_on_ps`, `rx<k>_power_index_offset` | The receiver is off over this span. It returns with acknowledgement 0, no dwell in use and this sample index offset. The forwarded clock stop is written as X flags in `rx<k>.txt` |

Each receiver writes `rx<k>_ack.txt` (`time event seq ack` for every message taken or lost and every clear, with event `apply`, `ignore`, `lost`, `unexpected`, `power` or `quiet`) and `rx<k>_dwell.txt` (`time use seq named` at every trigger edge, with the dwell it runs from then on and the number named by the last PRT message, -1 when none arrived).

## Host writes

Each line of `host.txt` is issued at or after its time, holding req until ack. The status returned must be OK unless the line ends with `expect=<status>`. A read (`r:value:mask`) must return the value under the mask. A write of `tick:<slot>` sets bit 5 and the cycle phase of the clk_proc edge slot (edge index modulo 20), which the bench finds by counting clk_proc edges from the proc reset release as the timebase does. The bench stops if such a write comes while proc is in reset or when clk_proc edges are off the 10 ns grid. `host_ack.txt` records `time_ps address data status` for every access, and `proc_reset.txt` every change of the proc reset.

## Checks

| Check | Passes when |
|---|---|
| host_acks | Every write is acknowledged within 4,096 host cycles with the expected status |
| frame_crc | Both links delivered frames and every CRC matches |
| framing | Every SYNC is a whole number of 24-word periods after the previous one and only IDLE words lie between frames |
| frame_order | Each link gives at least one complete line and every line is line-start, gates 0 to 1,023, line-end |
| lockstep | Every frame has a partner on the other link within 100 ns with the same frame type and gate |
| latency | Gate 0 leaves at the same time on H and V for every line, equal within 2 ps for every trigger of one phase class, and within 10 ns over all lines |
| check_case | The reference model agrees word for word |

The trigger-to-first-gate time is taken from the rising trigger edge of the line (the last edge accepted by the hold-off rule) to the first bit of the gate 0 SYNC word at the pins. The 100 MHz and 120 MHz clocks share a 50 ns period, so the time is grouped by the phase of the first clk_proc edge after the trigger within those 5 cycles. Every line is written to `latency.txt` as `trigger_ps h_ps v_ps phase_class`.

## Running

| Target | Runs |
|---|---|
| `make prims-test` | The primitive model tests in `tb/prims` |
| `make tb-links` | The four `dbf_rx_port` and both `dbf_out_link` against the receiver models and output monitors, without the rest of the core |
| `make tb-links-mutants` | `tb-links` on copies of the link RTL with the faults of `link_mutants.txt`, each of which must fail |
| `make tb-short` | Case short on the whole core, then the model check |
| `make tb-case CASE=name` | Any case named in `model/cases.py` |
| `make tb-full` | Case full (twelve lines at the 250 us PRT), with wall time and achieved rates |

Each target prints `N passed, M failed` as its last line and fails if M is not zero or if the simulation did not finish. Build products and case directories are written under `$(BUILD)/tb`.

## Bring-up results

| Run | Result |
|---|---|
| `make prims-test` | 7 passed, 0 failed |
| `make prims-mutants` | 10 planted faults, 10 caught |
| `make tb-links` (case short, 560 us) | 7 passed, 0 failed: 2,736 frames per link received and equal to the case, 2 lines of 1,026 frames per output link equal to the bodies sent |
| Link RTL with a planted fault (CRC seed, trigger bit dropped, lane bit order) | 3 of 3 fail `tb-links` (2, 4 and 3 checks failed) |
| `tb_top` with a placeholder lane that sends headers and zero payload (case short) | host_acks, frame_crc, framing, frame_order, lockstep and latency pass, 1,550 writes, dwell acknowledge 2 on every receiver, trigger to first gate 104,279,300 ps on every line. check_case fails on the placeholder payload, as it must |

The whole core has not run yet because `dbf_lane` does not exist, so `make tb-short` stops at the build. The bench files compile under Icarus 13 with `dbf_core` left out. The RTL does not compile under Icarus yet (an unpacked array parameter in `dbf_core` and a case statement in `dbf_host_status`).

## Design review cases with the choice at t0 + 12,000

The cases were run with `make tb-dr` (12 side by side) on the committed RTL with the choice 12,000 cycles after t0, the link port passing H0[14:12] and TICK_CONTROL, and `make tb-short` on its own. All 22 cases pass, and tb-dr took 316 s. Wall times are those of the tb-dr run, in which each case shared the machine with eleven others, and `dr11_reference_stop` is the only case above 3 minutes, because clk_ref must stay away for two whole 1 ms status windows.

| Case | Wall time | Result |
|---|---|---|
| `dr01_misflag` | 170 s | pass |
| `dr02_drop` | 178 s | pass |
| `dr03_prt_jitter` | 160 s | pass |
| `dr07_dwell_change` | 101 s | pass |
| `dr08_window_starts` | 123 s | pass, five lines with window starts 0, 91, 45, 17 and 60 and no repeat |
| `dr10_double_edge` | 113 s | pass |
| `dr10_missing_trigger` | 151 s | pass, flag 2 on line 2, the second dwell at PRT count 1005 with flag 0 |
| `dr05_lost_message` | 148 s | pass, receiver 3 takes message 3 80 us after the choice at the boundary, one repeat (line 4) |
| `dr05_late_descriptor` | 137 s | pass, commit 4.6 us before the choice, acknowledgement 6.2 us after it, one repeat (line 3) |
| `dr05_rejoin_boundary` | 182 s | pass, link 2 masked on lines 2 to 6 and live on line 7 |
| `dr11_reference_stop` | 246 s | pass |
| `dr14_split_switch` | 134 s | pass, receiver 3 takes message 2 33 us after the choice, one repeat (line 2) |
| `dr14_lost_prt_message` | 133 s | pass, link 1 on dwell message 1 under message 2 at line 3, flag 7 and mask 0x2 at its end |
| `dr15_return_pair` | 151 s | pass, one repeat (line 2), flag 8 and link 2 masked from line 3, two later changes without a repeat |
| `dr15_return_stuck` | 114 s | pass, flag 8 and link 2 masked from line 1 |
| `dr16_phase_before`, `_at`, `_after`, `_edge` | 88, 86, 81 and 80 s | pass |
| `dr16_rephase` | 124 s | pass, flag 9 on line 2, mask 0xF on lines 2 to 4, live again on line 5, line 1 cut by the re-phase (below) |
| `dr17_long_outage` | 138 s | pass, link 1 masked on lines 1 to 7 and live on line 8 |
| `dr17_power_cycle` | 117 s | pass, link 0 masked on lines 2 to 6 and live on line 7 |
| `short` (tb-short alone) | 84 s | pass |

`dr16_rephase` moves the trigger 110 ns later, so the board shortens one sample period. Line 1 (window start 91) ends with mask 0xF and 96 zeroed element samples, which puts the cut at window sample 1,156 on every link. Outside block 7 every gate word equals the model's, and in block 7, which reads window samples 903 to 1,158, 1,631 of the 1,936 gate words differ. With a shift of 100 ns the same line ended with the same mask and count and no word differed.

The checker's changes were each seen to fail on a planted input. With the choice taken 60 ns after the trigger, an acknowledgement 10 us before the choice at t0 + 12,000 fails the schedule check (`test_acknowledge_is_taken_at_the_choice`). On a copy of the dr16_rephase run, a gate word changed in line 1 outside block 7 fails, one changed in block 7 passes with the log line that names the cut, the same change with the line-end mask and zero count cleared fails with 716 and 737 words differing, and a word changed in block 7 of line 5, which no re-phase follows, fails. A PRT message encoder that drops the next-dwell field fails `test_return_lane_messages`. On a copy of the dr17_long_outage run with receiver 1's acknowledgement of message 2 removed, the change to dwell 0x1702 at line 1 passes as it is, because the link went down 40 us after the trigger and before the choice, and fails once the clock stop and the lane loss are moved to 170 us after the trigger.

## Fixed sample-tick phase

`dr16_fixed_phase` was run with `make tb-case` on the committed RTL, side by side with `dr16_fixed_phase_auto`. Its PRTs of 25,010 and 24,990 cycles put the trigger at two positions 100 ns apart, 43 and 143 ns after the sampling instants, and one PRT each of 25,001, 25,000 and 24,999 cycles add a cycle of jitter. The host writes TICK_CONTROL 10 us after the start, before the first trigger.

| Run | Wall time | Result |
|---|---|---|
| `dr16_fixed_phase` | 120 s | 7 passed. Six lines with mask 0/0, flags 0x0001 on line 0 and 0 on the rest, every gate word equal to the model's, trigger to first gate 104,294,300 ps on four lines and 104,295,967 ps on two, one value per phase class |
| `dr16_fixed_phase_auto` | 116 s | host_acks and check_case fail as they must. Flag 9 on lines 0, 2 and 4, mask 0xF on every line |

| Register | `dr16_fixed_phase` | `dr16_fixed_phase_auto` |
|---|---|---|
| TICK_CONTROL written | 0x0000002B | not written |
| TIMEBASE_PHASE read | 0x0000002B | 0x00050011 |
| TRIGGER_PHASE read | 0x00000006 | 0x00000006 |
| LINK_STATUS read | 0x000000FF | 0x00000F0F |

The generator chose clk_proc edge slot 8, and the bench wrote phase 11. TRIGGER_PHASE gives phase 6 for the last trigger, whose t0 is on slot 3, which puts phase 11 on slot 8, so the bench's count of the cycle phase agrees with the timebase. The t0 of every trigger lies 4, 5, 14 or 15 cycles before the tick. Without the write the board re-phased five times, and the checker reports the TIMEBASE_PHASE read (`host read 777 of 010004 gave 00050011, expected 00000020 under mask ffff0020`) and every line (`line 0: mask f at the start and f at the end, the case has every link live on every line`). On a copy of the emulated run with the acknowledged TICK_CONTROL value changed from 0x28 to 0x2E, the checker fails four triggers as outside the keep-out of the fixed tick. A trigger outside the keep-out with a fixed tick, which sets flag 9 without moving the tick, is not modelled and fails the checker.

## Design review cases with the dwell-in-use code

The receiver model sends the dwell in use as 1 + ((n - 1) mod 7), holds two messages, runs the older one when no PRT message arrived and clears its messages at the fourth trigger without one. `make tb-dr` (12 side by side) and `make tb-short` were run on the committed RTL, and all 24 cases and short pass. tb-dr took 373 s, `dr11_reference_stop` took 254 s and `dr14_dwell_code` 220 s, and the other cases took 93 to 171 s. `short` alone took 92 s.

In `dr14_dwell_code` receiver 2 took message 8 at 2,290,785,000 ps and ran dwell 7 on the older message at the three triggers after the noise began. At the trigger of line 10 it logged `quiet` and ran none. The board saw acknowledgement 8 at that trigger, so no flag 8 was set, and line 10 ended with flag 7, mask 0x4 and 9,272 zeroed element samples. Link 2 was masked on lines 11 and 12 and live on line 13, and LINK_STATUS read 0x000400FF. With bits [2:0] the receiver's field (0) would have equalled that of message 8. `dr15_return_pair` now also clears receiver 2's messages at line 4, four triggers after its pair turned noisy, and passes as before.

| Case | Wall time | Result |
|---|---|---|
| `dr14_dwell_code` | 220 s | pass, flag 7 and mask 0x4 at the end of line 10, live again on line 13 |
| `dr15_return_pair` | 167 s | pass |
| `dr17_long_outage` | 164 s | pass |
| `dr17_power_cycle` | 135 s | pass |
| `short` (alone) | 92 s | pass |

`dr14_dwell_code` needs 14 lines, because dwell 8 comes into force only after seven dwells of at least one line each, the four-trigger rule takes three more and the rejoin three, and it runs above 2.5 minutes. The new checks were each seen to fail on planted receiver logs (`test_no_dwell_under_message_8_is_dropped`, `test_receiver_rules_are_checked`). The case was not run on RTL with the bits [2:0] code.
