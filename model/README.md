# Reference model

The model is a Python package (NumPy only) that computes, in integers, what the image sends for a given set of receiver samples, weights, references and line contexts. It follows the arithmetic, FFT structure, compression chain and frame formats of the specification and is meant to agree with the RTL word for word. It also writes the top-level test cases, checks the testbench's output against the specification's rules, and drives the compression lane testbench.

The tests need pytest (`pip install pytest`). Every command runs from the repository root.

| Module | Contents |
|---|---|
| `arith` | round-half-up, saturation, twiddle quantization, bit reversal |
| `fft` | 256-point radix-2² DIF transform and its inverse, bit-reversed output, vectorized over leading axes |
| `chain` | beamformer, reference multiply, overlap-save blocks and gate selection |
| `crc`, `frames` | CRC-16, receiver link frame, output link frame bodies, return-lane messages |
| `signals` | LFM chirp, Hamming and Taylor windows, matched references, steering weights |
| `accuracy` | SQNR against double-precision direct convolution (`python3 -m model.accuracy`) |
| `cases`, `gen_case` | top-level test cases and their generator |
| `check_case` | checker of a top-level run |
| `cases_capture` | capture and SDRAM test cases, their host accesses and case.cfg keys |
| `check_capture` | checker of the SDRAM contents and readout datagrams of a capture case |
| `emulate` | frame-level stand-in for the board that writes the testbench's output files, used to test the checker |
| `lane_vectors` | stimulus and expected frame bodies for `tb/unit/lane` |

## Make targets

| Target | Action |
|---|---|
| `model-test` | runs `model/tests` with pytest, fails on any failure or if no test is collected |
| `model-cases` | writes every case under `$(BUILD)/model/cases` |
| `model-cases-current` | fails if `tests/cases/short` differs from what the generator writes now |
| `lane-vectors` | builds `tb_lane` around `rtl/lane` in Verilator and compares every frame body word and its start cycle with the model, fails if `rtl/lane` has no sources |
| `lane-vectors-selftest` | runs the same harness around a replay of the expected bodies, which must pass, and around a replay with one flipped bit, which must fail |

## Accuracy

The compressed output of one line (8 blocks, 1,024 gates) is compared with a double-precision direct convolution of the same quantized input with the 128 taps of `h = IFFT(H)`, once with H as quantized to 16 bits and once with the unquantized design reference. The reference is a Hamming-windowed matched filter for a 128-sample LFM chirp sweeping 80 % of the sample rate, scaled so that the compressed peak of a chirp of amplitude a is 0.95a. Chirp inputs hold six chirps of random phase, 200 samples apart. The noise input has a standard deviation of 8,192 in I and in Q. Figures are the minimum over eight seeds.

| Input | SQNR, quantized H | SQNR, design H | Limit in the test |
|---|---|---|---|
| chirps, amplitude 32,767 | 66.5 dB | 66.3 dB | 63 dB, and at most 3 dB below the chirps at 29,000 |
| chirps, amplitude 29,000 | 65.2 dB | 65.1 dB | 62 dB |
| complex Gaussian noise | 58.3 dB | 58.3 dB | 55 dB |

The forward transform is 18 bits wide and the inverse 17, so no stage saturates for these inputs and the figures are set by rounding. Quantizing H costs less than 0.15 dB. The headroom tests (`model/tests/test_headroom.py`) count every clamp (the `saturations` argument of `fft.transform` and `chain.compress_blocks`) for full-scale chirp pairs at every position and for the noise input, and require none. They also bound every clamp point for up to three chirps at least 128 samples apart, at any phase. The SQNR limits do not see every rounding fault: truncating the twiddle products costs only 1.2 to 1.7 dB, so bit-exact agreement is left to the lane vectors.

## Top-level test cases

`python3 -m model.gen_case --case NAME --out DIR` writes one case, and `--case all` writes every case into subdirectories of DIR. The short case is committed in `tests/cases/short`.

| Case | Lines | Content |
|---|---|---|
| `short` | 3 | two dwells with different weight sets, references and window starts (0 and 91), single CRC errors on link 2, link 0 at +200 ppm and link 3 at -200 ppm |
| `full` | 12 | three dwells of four lines, all links live, link clocks between -200 and +200 ppm |
| `dr01_misflag` | 8 | receiver 1 flags the trigger of the third line one sample late |
| `dr02_drop` | 9 | link 2 stops its clock from sample 750 of the second line's window for 900 samples |
| `dr03_prt_jitter` | 8 | PRTs of 25,000, 25,001 and 25,010 cycles, one cycle short and 5 and 6 cycles short, so that the trigger drifts from 5 cycles early to 6 late against the first, with the trigger 103 ns after the sampling instants |
| `dr07_dwell_change` | 4 | dwell change at the minimum PRT with new weight sets, reference and window start (91 to 0) |
| `dr08_window_starts` | 5 | five one-PRT dwells with window starts 0, 91, 45, 17 and 60, one line each |
| `dr10_double_edge` | 5 | a second trigger pulse 40 ns after the trigger of the second line |
| `dr10_missing_trigger` | 6 | the trigger of the third line is missing, TRIG_MISSING is 30,000 cycles, and the second dwell's first-PRT count counts the missing PRT |
| `dr05_lost_message` | 7 | receiver 1 loses one copy of a dwell message, and receiver 3 loses 35 copies of the next so that it acknowledges after the choice at the boundary and the dwell in force repeats once with flag 1 |
| `dr05_late_descriptor` | 6 | a descriptor committed 5 us before the choice in the last PRT of the dwell before it, so the dwell in force repeats once before the new one starts |
| `dr05_rejoin_boundary` | 9 | link 2 stops its clock across a dwell boundary and its receiver loses 60 copies of the next message, so the link rejoins only after acknowledging it |
| `dr11_reference_stop` | 5 | clk_ref stops for 2.4 ms in the first dwell; the bench reads the host status block and gets status 1 from proc, and a new descriptor re-anchors the PRT count after proc leaves reset |
| `dr14_split_switch` | 6 | receiver 3 loses every copy of the second dwell's message until 30 us after the choice, so the first dwell repeats once and all four receivers stay on it |
| `dr14_lost_prt_message` | 7 | receiver 1 loses every PRT message of the PRT before a boundary, keeps the old dwell, and is dropped at its flagged header with flag 7 |
| `dr14_dwell_code` | 14 | six one-PRT dwells, dwell 7 over four PRTs and dwell 8. Receiver 2 takes message 8, and its return pair then carries noise from 50 us after the trigger of line 6, before its PRT messages, until 20 us after the trigger of line 10. It runs dwell 7 without PRT messages, and at the fourth trigger without one (line 10, dwell 8 in force) it clears its messages and runs none. Bits [2:0] of 8 equal the code of no dwell, and the code of the specification (1 for 8) drops it with flag 7. It is live again at line 13, and LINK_STATUS[19:16] reads 0x4 |
| `dr15_return_pair` | 9 | receiver 2's return pair carries noise from the first line on, so it keeps its acknowledgement: one repeat, the next dwell, receiver 2 dropped with flag 8, then two changes without a repeat |
| `dr15_return_stuck` | 6 | receiver 2's return pair goes quiet, the receiver clears its acknowledgement and is dropped with flag 8 at the next trigger, and the dwells go on without a repeat |
| `dr15_drop_tail` | 8 | receiver 1 never acknowledges the fourth dwell message, so the third dwell repeats once and link 1 is dropped with flag 8 at the trigger of the fourth. Every window starts at 91 and so ends on the sample before the next B, and the repeated line must keep link 1's last samples, with line-end mask 0 and count 0 |
| `dr16_phase_before`, `dr16_phase_at`, `dr16_phase_after`, `dr16_phase_edge` | 3 | case short with the trigger and the receivers' sampling moved so that t0 falls on cycle phases 9, 10 and 11 after the proc reset, and exactly on a clk_proc edge between 9 and 10 |
| `dr16_rephase` | 7 | the trigger source moves 110 ns later at the third line: flag 9, every link masked from that line and live again at the third trigger after it, TIMEBASE_PHASE[31:16] reads 1. The window (start 91) of the line before is still open at the re-phase |
| `dr16_fixed_phase` | 6 | PRTs of 25,010 and 24,990 cycles in turn, with one of 25,001, one of 25,000 and one of 24,999, so the trigger takes two positions 100 ns apart with one cycle of jitter. TICK_CONTROL fixes the tick before the first trigger, every link is live on every line, and TIMEBASE_PHASE reads bit 5 set and [31:16] 0 |
| `dr16_fixed_phase_auto` | 6 | the same without the TICK_CONTROL write, which must fail: it is not in tb-dr |
| `dr17_long_outage` | 9 | receiver 1's cable (link and return pair) is out for five PRTs, over five one-PRT dwells, and rejoins |
| `dr17_power_cycle` | 8 | receiver 0 is off for three PRTs and returns with acknowledgement 0, no dwell and new sample indices |
| `dr16_tick_write` | 6 | TICK_CONTROL fixes the tick 5 cycles later than the board placed it, 240 us after the trigger of line 2, while every link is live. The line in flight ends with flag 9 and mask 0xF, the next two lines are masked, and the links are live from the third trigger after the write. Receiver 1's health record is read at the end |
| `dr17_far_dwell` | 11 | receiver 2's return pair is noisy over three one-PRT dwells, from 50 us after the trigger of line 2, when it holds message 3, to just before the choice at line 5. The first message it then gets is the PRT message naming message 6, which is far from its acknowledgement, so it clears its messages as for a lost lane |
| `bit_ramp`, `bit_tone_internal` | 3 | no receiver connected, every link replaced by the board's ramp (BIT_PATTERN 0x0F) or tone (0x1F). In `bit_tone_internal` the first line runs on the pin trigger and BIT_TRIGGER_PERIOD (25,000 cycles) is written 2 us after its trigger, so the internal trigger takes the other lines on the pin's grid, and the trigger pin keeps pulses at that period as the time reference of the latency measurement |
| `bit_tone_internal_shifted`, `bit_tone_internal_period` | 3 | planted faults, which must fail the latency check: the pin pulses after the first line come 10 ns later than the internal triggers, or the board runs at 25,020 cycles while the pin keeps 25,000. They are in no CI list |
| `dr18_host_restart` | 3 | case short with the host channel scenarios of the datagram faults and the host restart (tb/top/README.md, Host channel scenarios), from 40 us after the trigger of line 0 |
| `dr18_board_restart` | 3 | case short with clk_osc stopped for 2 us 150 us after the trigger of line 1, which resets the host port through the host PLL while processing goes on |

Element data are chirp echoes from five point targets, each with its own delay, arrival angle, H and V amplitude and pulse-to-pulse phase, plus Gaussian noise of 40 LSB, quantized to 16 bits. Weight sets are steering weights for a fan of eight beams with a Taylor or Hamming taper, or random weights of up to 12 % of full scale (some beams saturate). References are matched filters for the transmitted chirp or random spectra of up to 5 % of full scale. Every trigger comes 43 ns after the receivers' nominal sampling instant plus its PRT offsets, and 3 ns after a clk_proc edge, so no edge of the testbench coincides with it.

A case runs three triggers before its first line, which give the links time to lock and become live, and commits the first dwell 20 us after the third, so that it is chosen 100 us later at the choice of that trigger. Later descriptors are committed 20 us after the trigger two PRTs before their first line, and a dwell that must repeat has the repeats counted in its successor's `late_prts`. Every case writes TIMEBASE_PHASE once and expects status 2, and the new cases read TIMEBASE_PHASE[31:16] and LINK_STATUS[23:12] at the end. The run ends 340 us after the last trigger.

The board chooses the dwell of the next trigger 12,000 cycles (120 us) after t0, and the generator places every commit that a case times against the choice from that point (`commit_before_ps`, and the time in `ignore` that follows the line number). A dwell's message goes out only once it is the first queued descriptor, which is when the dwell before it comes into force, so after a dwell of one PRT the message of the next one has about 120 us to be taken, and no one-PRT dwell repeats. The trigger of `dr03_prt_jitter` used to drift 11 cycles from the first trigger, which moves the board's tick (flag 9, every link masked for three lines), so its PRTs drift 5 cycles early to 6 late. A drift beyond 7 cycles is covered by `dr16_rephase`.

A case with `tick_control` set writes TICK_CONTROL as `tick:<slot>` in `host.txt`, where the slot is the clk_proc edge index modulo 20 (edge k at k x 10,000 ps) on which the tick must fall. The generator takes the slot that puts the first tick after every t0 3 to 17 cycles after it with the widest margin, among those for which the first tick after each trigger and the receivers' first sample after it keep one offset. That offset is constant only for a tick in the receivers' interval. The testbench turns the slot into the cycle phase counted from the proc reset release and sets bit 5. In `dr16_fixed_phase` the slot is 8, and the triggers' t0 fall 4 to 15 cycles before the tick.

### Files written by the generator

Lines starting with `#` are comments. Times are in ps from the start of the simulation, and the rising edges of clk_ref are at multiples of 100,000 ps.

`case.cfg` holds one `key value` pair per line.

| Key | Meaning |
|---|---|
| `case` | case name |
| `prt_count` | number of trigger pulses in `trigger.txt` |
| `lines` | complete lines the checker needs on each link |
| `sample_phase_ps` | receiver sample n is taken at n x 200,000 + sample_phase_ps + skew |
| `run_until_ps` | end of the simulation |
| `rx<k>_ppm` | offset of receiver k's forwarded clock |
| `rx<k>_skew_ps` | receiver k's sampling skew |
| `rx<k>_index_offset` | receiver k sends sample index n + offset modulo 2^16 in H1 |
| `rx<k>_ignore_seq`, `rx<k>_ignore_count`, `rx<k>_ignore_until_ps` | receiver k ignores this many deliveries of the dwell message with this sequence number, and every delivery before the given time |
| `rx<k>_prt_loss_from_ps`, `rx<k>_prt_loss_until_ps` | receiver k loses every PRT message in this span |
| `rx<k>_ret_fail_ps`, `rx<k>_ret_return_ps`, `rx<k>_ret_noise` | receiver k's return pair fails over this span (no return for 0), quiet or with noise (1) |
| `rx<k>_power_off_ps`, `rx<k>_power_on_ps`, `rx<k>_power_index_offset` | receiver k is off over this span and returns with this sample index offset |
| `ref_stop_ps`, `ref_stop_length_ps` | clk_ref stops at this time for this long |
| `all_live` | 1 when every link must be unmasked at the start and end of every line |
| `rx<k>_expect_far` | 1 when receiver k must clear its messages at least once for a PRT message naming a far dwell |
| `bit_pattern`, `bit_trigger_period` | values written to BIT_PATTERN and BIT_TRIGGER_PERIOD |

`host.txt` holds register writes as `time_ps addr data`, with a 24-bit word address and 32-bit data in hex, in time order. The testbench's host model sends the accesses in file order through the RGMII pins, none before its time, and those due together in one command. A write that must not return OK ends with `expect=DOMAIN_RESET`, `expect=DECODE_ERROR` or `expect=TIMEOUT`. A line of the form `time_ps addr r:value:mask` is a read whose data, under the mask, must equal the value, and `tick:<slot>` is the fixed tick described above.

`host_events.txt` holds the host channel scenarios of a case as `time_ps name`, each timed from the trigger of a line, and `case.cfg` gives their number as `host_events`. `model/cases_host.py` defines the cases that have them.

`trigger.txt` holds one pulse per line as `time_ps width_ps`. A double edge is simply a second pulse.

`rx<k>.txt` holds one line per sample n, from 0 to the end of the run: `n flags I0 Q0 I1 Q1 ... I7 Q7`, with each value as four hex digits in two's complement. Channel c is I<c> and Q<c>, so channels 0 to 3 are H elements 4k to 4k+3 and channels 4 to 7 the V elements. The flags field is `-` or a string of these letters:

| Flag | Receiver model action for sample n |
|---|---|
| C | sends the frame with a corrupted CRC |
| D | sends no frame (IDLE words only, clock running) |
| X | stops the forwarded clock until the next sample without X |
| T | sets the trigger flag although no trigger edge came |
| N | clears the trigger flag that the receiver would set |

The receiver model sets the trigger flag on the first sample it takes after each trigger edge, unless N is given, and answers dwell messages on its return lane as the specification describes.

### Files written by the testbench

| File | Content |
|---|---|
| `host_ack.txt` | one line per host access, in order: `ack_time_ps addr data status`, with the time the response arrived, the data written or read and the status 0 to 3 |
| `trig_seen.txt` | the trigger pulses driven, as in `trigger.txt` |
| `out_h.txt`, `out_v.txt` | one line per frame received on the output link: `time_ps w1 ... w17 crc_ok`, with the time of the first bit of SYNC, words 1 to 17 in hex and crc_ok 1 if word 18 matched |
| `rx<k>_ack.txt` | every dwell message that receiver k applied or ignored, and every clear of its acknowledgement (lane lost, unexpected number, power-up, four triggers without a PRT message, a PRT message naming a far dwell), with times and the acknowledgement after it |
| `rx<k>_dwell.txt` | the dwell message that receiver k runs from each trigger edge on, and the number that the last PRT message named |
| `proc_reset.txt` | the times at which the proc reset was asserted and released |

## Checker

`python3 -m model.check_case --case DIR` reads both sets of files, prints one summary line per line and the trigger-to-first-gate latency, lists the failures and exits with 1 if there are any. A missing or unreadable file is a failure.

The checker does not predict the RTL's timing of masks and dwell changes to the cycle. It takes the masks, dwell numbers and counts that the line-start and line-end frames report and checks that they obey the rules below, and then recomputes every gate word from the receiver files with those masks.

| Check | Rule |
|---|---|
| Host accesses | every access acknowledged in order with the expected status |
| Framing | every frame has a good CRC and belongs to a line of 1,026 frames in consecutive 200 ns periods, and H and V send the same lines with the same headers |
| Line and trigger | a line belongs to the last accepted trigger at least 50 us before its line-start frame, every accepted trigger while a dwell is in force has a line, and sample 0 is the first receiver sample after the trigger |
| Dwell schedule | a dwell lasts its number of PRTs, takes its descriptor's dwell number, weight sets, reference and window start, and is followed by the next committed descriptor or repeated with flag 1. The choice is made in cycle t0 + 12,000 of the trigger before, by the links unmasked at that line's start that have not gone down before the choice. A change needs the descriptor committed before the choice and acknowledged by every link that was surely live then (from `rx<k>_ack.txt`), unless the line before was a repeat chosen with the descriptor queued. A repeat fails if every link that may have been live had acknowledged 2 us before the choice, and a second repeat with the descriptor queued fails |
| Drops | a link live at the previous trigger whose acknowledgement equals neither the dwell in force nor the queued dwell is masked from this line start and the line carries flag 8; within 2 us of a change either outcome passes |
| Dwell in use | every link unmasked at the line start runs the line's dwell message (from `rx<k>_dwell.txt`). One whose code 1 + ((n - 1) mod 7), 0 for none, differs must be dropped in this line with flag 7 in the line-end frame, its mask bit and zeros from sample 0, and one that differs with the same code fails |
| Receiver rules | the receiver logs obey the receiver rules. At each trigger a receiver runs the dwell named by the last PRT message if it holds that message, else the older of the two messages it holds, else none, and at the fourth trigger in a row without a PRT message it clears what it holds. A receiver holds the last two messages it took and none older than the dwell it switched to |
| Re-phase | the board's tick is placed 10 cycles after t0 of the first trigger after a proc reset (t0 two cycles after the first clk_proc edge after the trigger). A later trigger whose next tick is not 3 to 17 cycles after its t0 moves it, and its line must carry flag 9 and mask every link |
| Fixed tick | a TICK_CONTROL write must be acknowledged with bit 5 set. The written phase is tied to the clk_proc edges by the last TRIGGER_PHASE read, which gives the cycle phase of the last trigger's t0, and then no trigger may come outside 3 to 17 cycles before the tick. Only one write with bit 5 set before the first trigger and without a proc reset is modelled, and anything else fails |
| All live | with `all_live`, every line starts and ends with mask 0 |
| Messages | a live link holds the message of the dwell in force or of the queued dwell, and a rejoined link also holds that of the queued dwell, counting only the messages the receiver still holds |
| PRT count | the first line of a dwell carries the descriptor's count, with flag 0 if the board's count differed, and later lines count accepted triggers; flag 0 is not checked on the very first line |
| Trigger flags | flag 3 if an edge came within TRIG_HOLDOFF of the previous accepted trigger, flag 2 if accepted triggers were more than TRIG_MISSING cycles apart |
| Line-end frame | same PRT count, flags of the line start plus flag 4 for a misaligned live link, flag 7 for a live link on another dwell and flags 5 and 6 for writes to memories in use, mask equal to the start mask and every link with a zeroed sample in the window, zero count equal to 8 per zeroed link sample |
| Zeros | a masked link gives zeros, a live link gives zeros for every sample without a CRC-good frame and for every sample from the point it went down |
| Going down | at the first sample of a clock stop, at the first of three or more missing frames in a row, or at a misflagged trigger (point resolved from the zero count); two missing frames in a row may or may not take a link down |
| Masks | a link that went down is masked from the next line start, a live link with no fault stays live, and a link that has been clean since sample r (the last fault, dwell drop, flag-8 drop or re-phase) and has acknowledged its messages is live at the third trigger that comes more than 268 samples after r and never later than ten PRTs after r |
| Payload | every gate word of every beam equals the model's. When the next trigger re-phases the tick while the window is open, every link may be cut at one common sample, and the gate words of every overlap-save block that reads a sample from that point on are not compared if the line-end mask and zero count show the cut. The log names the line, the point and how many words were left out and how many of them differ |
| Latency | the time from trigger to first gate frame is the same within 1 ns for every trigger at the same phase modulo 50 ns, and within one output word (8.33 ns) plus 1 ns for all triggers on each link, and the H to V offset is constant within 1 ns |

The latency rule allows one output word because a gate frame body handed over at a given proc cycle reaches the 120 MHz output word grid with a quantization that repeats every 5 proc cycles. Triggers at one phase modulo 50 ns see the same quantization, so a latency change of one proc cycle always shows between them. Across phases it shows only if it exceeds the one-word spread, and dr03_prt_jitter and dr16_fixed_phase are the only cases with more than one phase.

`python3 -m model.emulate --case DIR` writes the testbench files from the model, with acknowledgement after 160 ns per access, a fixed latency and the link states of the specification. The checker tests run it on generated cases, pass on its output and fail on output with one changed gate word, one line delayed by one cycle, a dropped link left unmasked, a wrong zero count, a bus error and a missing file. On `dr14_dwell_code` they fail when the receiver logs show receiver 2 running no dwell under message 8 and the output does not drop it, a receiver keeping its messages at the fourth trigger without a PRT message or clearing them at the third, and a receiver without a PRT message running the newer of its two messages.

## Lane vectors

`python3 -m model.lane_vectors --out DIR` writes `stimulus.txt`, `expected.txt` and `run_cycles.txt`. The stimulus loads references 0, 5 and 15 through the reference port and then runs three lines 25,000 cycles apart, so two lines are in flight in the lane. Line samples arrive on the lane feed at `T_READ + 2,580j + 256b + i + 4` after line_start (the transpose read latency L_TR of 4), and the line-end values 100 cycles before gate 1,000. The three lines use chirp echoes with noise, uniform random samples, and full-scale chirps with one beam of full-scale random values, which saturate the forward transform and the output.

`tb_lane` changes its inputs at the falling clock edge and records `fb_valid` words at the falling edge as `cycle first word` in `fb_seen.txt`, where cycle n is the period that starts at the nth rising edge after reset. `--compare` then checks each body's 17 words and its start cycle against the specification's schedule (line-start body at T_GATE0 - 20, gate g at T_GATE0 + 20g, line-end body at T_GATE0 + 20,480).
