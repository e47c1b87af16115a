# Top-level testbench

The testbench (`tb_top`) drives every pin of `dbf_core` except the MDIO pins. The host model reaches the board through the RGMII pins as the radar computer would. A case directory written by `python3 -m model.gen_case` supplies the reference and trigger timing, the four receivers' samples and impairments and the host accesses. The bench writes what it saw back into the same directory, where `python3 -m model.check_case` compares it with the reference model.

| Part | Module | Behaviour |
|---|---|---|
| Clocks | `tb_top` | clk_ref 10 MHz with rising edges at k x 100,000 ps, clk_osc 25 MHz from 0 |
| Trigger | `tb_trigger` | Drives every pulse of `trigger.txt`, ringing edges included, and logs it to `trig_seen.txt` |
| Receivers | `tb_rx_link` | Four 480 Mb/s links with a 240 MHz forwarded clock, lane skew, clock insertion delay and jitter at the pins, return-lane decoder |
| Output links | `tb_out_monitor` | Deserializes each link on both clock edges, finds SYNC, checks CRC and line order, dumps frames |
| Host | `tb_eth_host` | Runs the accesses of `host.txt` through the RGMII pins in a session of the host protocol and logs each response |
| SDRAM | `tb_sdram_pins` | Two x16 memory models on the SDRAM pins, a filled record range and its dump at the end of the run |

## Receiver model

Receiver k takes sample n at n x 200,000 ps + sample_phase_ps + rx*k*_skew_ps and sends its frame once it is 300 ns old, so frames queue behind the link's own word clock. The forwarded clock runs at 240 MHz x (1 + rx*k*_ppm x 10^-6) and starts 1,000,000 + 777k ps after time zero. A frame is started only after at least two IDLE words, which gives the 2 to 4 IDLE words between frames that the drift requires. The first sample taken after a trigger edge carries the trigger flag. The case flags act on sample n as follows:

| Flag | Effect |
|---|---|
| C | The CRC word is sent with bit 0 inverted |
| D | No frame is sent, the link carries IDLE words |
| X | The forwarded clock stops low and no word is sent during the sample period |
| T | The trigger flag is set |
| N | The trigger flag is cleared |

The serializer places the forwarded clock edges in the middle of the data bits. Every pin edge then comes 2 ns later than the ideal serializer edge, plus its own delay and a fresh random jitter, so the board must train each lane's delay to find the eye.

| Pin | Delay after the ideal edge |
|---|---|
| Data lane l of receiver k | 2 ns + `rx<k>_lane<l>_skew_ps`, by default ((4k + l) x 389 + 211) mod 1,875 - 937 ps, within 0.45 UI |
| Forwarded clock | 2 ns + `rx_clock_insertion_ps`, by default 1,200 ps (the assumed insertion delay through ECLKSYNCB) |
| Every edge | plus jitter uniform over `rx_jitter_ps`, by default 150 ps peak to peak |

The return lane is sampled midway between clk_proc edges (at k x 10,000 + 5,000 ps), eight samples a bit, and the bit phase is taken again at every transition. A message is accepted when its CRC matches. The receiver follows the rules of the specification (Return lane, Protocol models):

- It takes a dwell message whose number is one above its acknowledgement (numbers run 1 to 255) and ignores repeats of its current and previous messages. While it holds nothing (acknowledgement 0) it takes only a message with bit 8 of word 1 set.
- Any other number means that it missed messages the board no longer sends. It clears its acknowledgement and takes the message if bit 8 is set.
- It holds the last two messages it took.
- After 128 bit times without a transition it takes its return lane as lost and clears its acknowledgement and the messages it holds. A power-up does the same, and so does the fourth trigger edge in a row without a good PRT message since the edge before. The count of such edges restarts after it and after a lost lane.
- A good PRT message that names a dwell other than none, the acknowledged one or the one before or after it also means that messages were lost on the lane. The receiver clears its acknowledgement and its messages as for a lost lane, does not take the name, and restarts the count of edges without a PRT message.
- Each other good PRT message names the dwell of the next trigger. At a trigger edge the receiver runs the dwell named by the last such message since the previous edge if it holds that message, and otherwise the older message it holds, or none. A name of 0 means none. It forgets the messages taken before the new dwell's. At the fourth edge without a PRT message the messages are cleared first, so the receiver runs none from that edge.
- H0[14:12] of every frame carries the dwell in use as `dwell_code` of `dbf_pkg` gives it (1 + ((n - 1) mod 7), 0 for none), taken for the sample at which the switch applies, so the flagged frame is the first with the new dwell. H0[7:0] carries the acknowledgement.

A case can impair the return lane and the receiver, or replace the receivers with the board's test pattern, through these `case.cfg` keys (receiver k):

| Keys | Effect |
|---|---|
| `rx<k>_lane<l>_skew_ps`, `rx_clock_insertion_ps`, `rx_jitter_ps` | Pin timing, as in the table above |
| `rx<k>_ignore_seq`, `rx<k>_ignore_count`, `rx<k>_ignore_until_ps` | Copies of this dwell message that the receiver would take are lost, this many of them and every copy before the given time |
| `rx<k>_prt_loss_from_ps`, `rx<k>_prt_loss_until_ps` | Every PRT message that ends in this span is lost |
| `rx<k>_ret_fail_ps`, `rx<k>_ret_return_ps`, `rx<k>_ret_noise` | The return pair fails at the first time and works again at the second (0 for never). A failed pair is quiet, or with `ret_noise` 1 carries noise that keeps toggling but never forms a good message, so the receiver does not notice the failure and keeps its acknowledgement until the fourth trigger |
| `rx<k>_power_off_ps`, `rx<k>_power_on_ps`, `rx<k>_power_index_offset` | The receiver is off over this span. It returns with acknowledgement 0, no dwell in use and this sample index offset. The forwarded clock stop is written as X flags in `rx<k>.txt` |
| `rx<k>_expect_far` | The checker fails unless receiver k logs at least one `far` clear |
| `bit_pattern` | The value written to BIT_PATTERN. The links selected in bits [3:0] carry the board's pattern (tone when bit 4 is set, ramp otherwise). The generator writes the pattern of `model.bist.pattern` as their samples, and the checker takes every sample of them as delivered and leaves them out of the dwell rules. In cases bit_ramp and bit_tone_internal no receiver is connected, so every sample of every receiver carries flag X |
| `bit_trigger_period` | The value written to BIT_TRIGGER_PERIOD, 2 us after the trigger of the first line. The board triggers itself from the second line on, one period after the last pin trigger and on its grid, and the pulses on the trigger pin carry on at the same period as the time reference of the latency measurement. A shifted or slower internal trigger therefore changes the trigger-to-first-gate time against the first line |
| `host_events` | The number of scenarios in `host_events.txt`. The host_scenarios check fails unless every one ran and none failed |

Each receiver writes `rx<k>_ack.txt` (`time event seq ack` for every message taken or lost and every clear, with event `apply`, `ignore`, `lost`, `unexpected`, `power`, `quiet` or `far`, where `far` gives the number that the PRT message named) and `rx<k>_dwell.txt` (`time use seq named` at every trigger edge, with the dwell it runs from then on and the number named by the last PRT message, -1 when none arrived).

## Host writes

The host model runs `host.txt` in file order. It sends no access before its time, and the accesses that are due when the host is free go out together in one command of up to 64 operations. Each access is logged to `host_ack.txt` as `time_ps address data status`, where the time is that at which the response arrived. The status must be OK unless the line ends with `expect=<status>`, and a read (`r:value:mask`) must return the value under the mask. A write of `tick:<slot>` is resolved when its command is built. It sets bit 5 and the cycle phase of the clk_proc edge slot (edge index modulo 20), which the bench finds by counting clk_proc edges from the proc reset release as the timebase does. The bench stops if such a write comes while proc is in reset or when clk_proc edges are off the 10 ns grid. Every write answered with status 0 is passed to `tb_top`, which follows TRIG_HOLDOFF for the latency measurement. `proc_reset.txt` records every change of the proc reset.

The host first resolves the board's MAC by ARP and then opens a session without a further wait. The board answers no command for its own lifetime after its reset, so an open sent within that time is answered only on a retry. The host retransmits an unanswered command every 50 us, above the round trip of a 64-operation command. Its own HOST_LIFETIME is the board's lifetime plus 5 us (15 us), and after a refused command it waits until that time has passed since its last open before it opens a new session. The waits of the host port are shortened for simulation by parameters of `dbf_core`:

| Parameter | Testbench | Synthesized |
|---|---|---|
| `HOST_LIFETIME_CYCLES` | 1,250 (10 us) | 250,000,000 (2 s) |
| `PHY_RESET_CYCLES` | 125 | 1,500,000 |
| `PHY_WAIT_CYCLES` | 125 | 1,250,000 |

The PHY model runs at +100 ppm against clk_host. The host model and its unit bench are described below.

## Host channel scenarios

A case can give `host_events.txt`, one scenario a line as `time_ps name`. The host model runs each scenario in file order between the accesses of `host.txt`, once its time has come and the accesses due before it have been answered. A scenario sends its own commands in the session and datagrams outside it, reads the command counters, SCRATCH and the session registers of the host status block through the pins, and prints one `PASS name: ...` or `FAIL name: ...` line per rule, which `tb-case` counts like the bench's other checks. The names are those of the planted faults of the Murphi model host_channel whose counterexamples the scenarios replay (Protocol models, Host command channel), and of the two restart cases of DR-18.

| Line | Scenario | Passes when |
|---|---|---|
| `datagram_loss` | The next command frame is lost, and the host sends it again after its retry time | One retransmission, the command executed once, SCRATCH holds its value |
| `no_stored_response` | The response to a command that writes SCRATCH and reads COMMANDS_EXECUTED is lost, and the host repeats the command | The repeat gets the stored response with the count read at the first execution, COMMANDS_EXECUTED up by 1 and COMMANDS_REPEATED by 1 |
| `repeat_executes` | A command is sent twice back to back | The second copy gets the stored response, executed up by 1 and repeated by 1 |
| `reordering` | After two commands have been answered, a late copy of the first and then of the second arrive | The first is dropped without a response, the second gets the stored response word for word, SCRATCH holds the second command's value |
| `small_sequence_space` | Commands two below, 2^31 - 1 below and one above the expected number | No response within 20 us, COMMANDS_DROPPED up by 3, SCRATCH unchanged |
| `open_in_force_reopens` | A late copy of the open of the session in force | No response, dropped up by 1, SESSION_SEQUENCE still at the host's number |
| `no_refusal` | A command of another session at the expected number | Result 1 with that session's identifier and number and no operations, COMMANDS_REFUSED up by 1, SCRATCH unchanged |
| `restart_without_lifetime` | The host restarts on UDP port 50001 while the board holds its old session. A copy of the old open, sent from the old port during the wait, reaches the board | The copy gets no answer, and the new open goes out no earlier than the host's HOST_LIFETIME (15 us) after the restart, once |
| `host_restart` | A command of the old session, held since before the restart, arrives after the new session is open | Result 1 on the old port with the old identifier, nothing on the new port, SCRATCH keeps the value written before the restart, SESSION_HOST_PORT gives the new port and SESSION_STATUS the new identifier |
| `response_without_session` | A command of the old session that carries the new session's expected number arrives from the new port just before the host's own command | The host sets the refusal aside as a response of another session and takes only its own answer, and the counters went up by the expected numbers over the restart |
| `board_without_lifetime` | The bench stops clk_osc for 2 us, so the host PLL loses lock and resets the host port (and with it the host service and SDRAM domains) while the links run. From 3 us after the oscillator returns the next command of the lost session is sent every 2 us, and an open of that session goes out once, 7 us after the return, late in the board's lifetime | No answer before HOST_LIFETIME (10 us in the bench) has passed since the oscillator returned, then result 1 for the command, so the open sent during the lifetime did not reopen the session |
| `refusal_without_open_lifetime` | The host's next command meets the refusal | The host opens a new session no earlier than its HOST_LIFETIME after its last open of the lost session |
| `board_restart` | The new session reads the host block | SCRATCH at its reset value 0, SESSION_STATUS open with the new identifier, and since the reset 2 commands executed, every probe of the lifetime and the open dropped and 2 refused |

A board restart is requested by the host model and carried out by `tb_top`, which stops clk_osc for `board_restart_ps` (2 us). The design has no reset pin, and the host port's registers without S are reset only with the host PLL, so a stop of the oscillator is the only reset of the host port that the pins can give. The host model's counts of one-shot impairments (`loss_next`, `response_loss_next`, `duplicate_next`) take the next frames only, and datagrams outside the session go out through `raw_command` from any source port.

| Plusarg | Effect |
|---|---|
| `+host_plant=session` | The host takes a response of any session for its own (planted fault, must fail `response_without_session`) |
| `+host_plant=restart_wait` | The restarted host opens without waiting HOST_LIFETIME (must fail `restart_without_lifetime`) |
| `+host_plant=refusal_wait` | After result 1 the host opens without waiting HOST_LIFETIME since its last open (must fail `refusal_without_open_lifetime`) |

| Target | Runs |
|---|---|
| `make host-cases` | dr18_host_restart and dr18_board_restart side by side, each as `tb-case` |
| `make host-cases-planted` | bit_tone_internal_shifted and bit_tone_internal_period, which must fail the latency check, and the three host plants above, each of which must fail its scenario |
| `make bit-trigger-test` | The internal trigger on `dbf_timebase` alone (tb/unit/ctrl_dev/tb_bit_trigger.sv), then three planted faults in copies of the timebase, each of which must fail |

## SDRAM and capture

`tb_sdram_pins` is the board's side of the SDRAM pins of `dbf_core`. It holds two x16 memory models (`sdram_model`), instance `sdram_low` on DQ[15:0] and `sdram_high` on DQ[31:16], behind a clock flight of 1.0 ns to the memories and a data flight of 3.0 ns back, as in the SDRAM unit benches. Before the run it fills the dumped record range with 0xC0000000 + the SDRAM word address, so a word that the run never wrote can be recognized. At the end of the run it writes `sdram_dump.txt` in the case directory, one line per record, and reports whether either model found a timing or protocol error.

| Key in `case.cfg` | Effect |
|---|---|
| `sdram_dump_first`, `sdram_dump_records` | Record range filled before the run and dumped at its end (no dump when 0) |
| `sdram_stuck_word`, `sdram_stuck_bit`, `sdram_stuck_value` | Bit 0 to 31 of one 32-bit word (SDRAM word address, decimal) is held at the value, in the memory that holds that bit |
| `sdram_clock_flight_ps`, `sdram_data_flight_ps` | Replace the flight times |

| File | Line format |
|---|---|
| `sdram_dump.txt` | `rrrrrr w0 w1 w2 w3 w4 w5 w6 w7`, the record address and its 8 words in hex, read straight from the model arrays (a stuck bit shows as stored) |
| `readout.txt` | `aaaaaaa n w0 .. wn-1`, the SDRAM word address in hex, the word count in decimal and the words in hex, one line per readout datagram in arrival order, written by `tb_top` from the datagrams that the host model received |

The bench calls `close_run(ok, detail)` once the run time has passed. The task writes the dump and returns the verdict, which the bench reports as check `sdram_model`. A bench that does not call it still gets the dump and a `PASS sdram_model` or `FAIL sdram_model` line from the module's final block.

### Capture check

`python3 -m model.check_capture --case DIR` predicts every word of the dumped range and compares it. The capture settings (tap slots, length, one-shot or ring mode, stop dwell and post lines) are the values acknowledged in `host_ack.txt` before the arm write. They are taken in acknowledgement order, because the operations of one command share its acknowledgement time. The lines are those that the output links delivered, each with its line-start context, line-end mask and flags and its 1,024 gate frames, which the reference model check has already compared word for word. Each line's trigger is the last accepted one 50 us or more before its line-start frame, and the line's first receiver sample *n0* follows from the trigger time.

| Word | Expected value |
|---|---|
| Element tap, board sample *x* | Receiver sample *x* - (*B* - *n0*) of that element from `rx<k>.txt`, or 0 when the sample was not delivered or the link is in the mask of the line whose window start *B* + ws is the latest at or before *x*. The samples *B* to *B* + ws - 1 of a line therefore carry the mask of the line before |
| Beam tap | The reference model beamformer over those element samples, with the weight set of the same line and the weights acknowledged before that line's trigger |
| Compressed tap, gate *g* | Beam *b* of gate frame *g* of the line on the H or V output link, 0 from *m* = 1,024 on |
| Marker | The marker record of the capture interface, with the line-start mask, the line-end mask and flags, and bit 8 (record loss) clear |
| Word outside every captured region | The fill, so a region after a stop or past the last captured line must stay unwritten |

The region plan (which lines are captured, the region base and the running region offset) is that of `model/capture.py`. *B* - *n0* is taken from the markers found in the dump and must be the same for every line, because the board's sample tick and the receivers' samples are both 200 ns apart. The absolute value of *B* is not checked. The checker also compares the reads of CAPTURE_LINES, CAPTURE_WRITE_POINTER and CAPTURE_LOST with the markers queued by the time of the read (a marker is queued about 30,920 cycles after its line start). When the host started a readout, it compares every readout datagram with the dump and with the requested address and length.

The checker fails when it cannot predict a word. This happens for a link that leaves Live inside a captured line while element or beam taps are selected, an element or beam sample before the first line's window, a weight set that was never written, a line cut off by the end of the run, an arm or stop write within 2 us of a line start, a second arm write, a read of the counts within 10 us of a marker, a record of the capture outside the dumped range, and a readout word outside it.

The capture cases are defined in `model/cases_capture.py`.

| Case | Content |
|---|---|
| `cap_elements` | One-shot, taps 0, 5, 10, 15, 16, 21, 26 and 31 (H and V elements of every link), length 1,249, three lines |
| `cap_beams` | One-shot, taps 32, 35, 37, 39, 40, 42, 44 and 47, the third line switching weight set at window start 91 |
| `cap_gates` | One-shot, taps 48, 51, 53, 55, 56, 58, 61 and 63, gates 1,024 to 1,248 zero |
| `cap_mixed` | One-shot, taps 2, 49, 19, 62, 33, 57, 46 and 8, stopped 100 us into the second line so that the third stays unwritten, then the first 64 records of the second line read back |
| `cap_ring_stop` | Ring mode, length 1,000, taps 0, 31, 32, 47, 48, 63, 20 and 52, stop dwell 0x2502 (the second line) with one post line, four lines, so the fourth stays unwritten. The links are live from the third line, so the first two record zeros for elements and beams, and the third changes mask at its window start (sample 91) |
| `cap_memtest` | SDRAM memory test over records 0x2000 to 0x23FF with bit 21 of word 0x1091D stuck at 1. The normal pattern finds 1 error at that word and the inverted pattern none, and a start is refused while a capture is armed |

Every capture case reads CAPTURE_STATUS after the arm and, 150 us into the last line, CAPTURE_STATUS, CAPTURE_LINES, CAPTURE_WRITE_POINTER and CAPTURE_LOST, with the expected values in `host.txt`. The capture cases set `capture_check 1` in `case.cfg` and dump one region past the last line. `make tb-case` runs the capture check after `check_case` for every case with that key, and the six cases run in `make tb-dr` with the design review cases.

### Capture case results

The capture cases were run on the top-level bench with `tb_sdram_pins` on the SDRAM pins. Every case passes. The markers give *B* - *n0* = -10 on every line, so board sample *B* is receiver sample *B* + 10.

| Case | Wall time | Result |
|---|---|---|
| `cap_elements` | 416 s | 9 checks passed |
| `cap_beams` | 433 s | 9 checks passed |
| `cap_gates` | 440 s | 9 checks passed |
| `cap_mixed` | 449 s | pass, 512 readout words checked |
| `cap_ring_stop` | 480 s | 9 checks passed |
| `cap_memtest` | 418 s | 8 checks passed. SDRAM_TEST read 0x0C with 1 error at word 0x1091D, the inverted pattern read 0x104 with 0 errors, and a start while a capture was armed was refused |

## Host port bench

The host model (`tb_eth_host`) stands for the radar computer on the far side of the Gigabit PHY. It drives the board's RGMII receive pins and samples its transmit pins, so it needs nothing from inside `dbf_host`. `tb_eth_host_core` holds the PHY model and the protocol tasks, and `tb_eth_host` adds the script runner. Frame building and parsing are in `tb_eth_pkg`, with a Python twin in `model/host_frames.py`.

The PHY model (`tb_eth_phy`) runs its own 125 MHz clock, offset by `+phy_ppm=N` (the benches run at +100 and -100 ppm against clk_host). It changes rgmii_rxd and rgmii_rx_ctl on its clock and raises rgmii_rxc 2 ns later (RGMII-ID), sends a 7-byte preamble and SFD before each frame, and between frames sends the in-band status nibble (link up, 1000 Mb/s, full duplex unless a test changes it). On the transmit pins it samples the low nibble and TX_EN on the rising edge of rgmii_txc and the high nibble and TX_EN xor TX_ER on the falling edge. It checks setup and hold of 1.0 ns around every rgmii_txc edge (the transmit budget in Interface, Ethernet), the 8 ns period, the preamble and SFD, the 12-byte gap and RX_ER.

Every frame from the board is checked before it is used: FCS, length 64 to 1,518 bytes, padding, IPv4 version, IHL 5, header checksum, no fragment, UDP length and checksum, ICMP checksum, destination MAC and IPv4 address of the host, source MAC learnt by ARP and source IPv4 address of the board. UDP datagrams are sorted by source port into responses (UDP_PORT), health reports (UDP_PORT + 1) and readout datagrams (UDP_PORT + 2), and any other port is an error.

The host follows the rules of the specification (Host port, Protocol models). It resolves the board's MAC by ARP, opens a session with a random identifier and sequence number, keeps one command outstanding and retransmits it with the same words every retry period until the response with its sequence number and session identifier arrives. A late copy of one of the two answers before is counted and ignored, and any other response is an error. On result 1 it waits until HOST_LIFETIME has passed since its last open, opens a new session and sends the command again in it. After a restart it waits HOST_LIFETIME before its first open, and an open that goes unanswered through its retries is made again with a new identifier. Each accepted response is checked word by word: the number of operations, result 0 or 1, zero bits, a status word per operation, zero data for a write, and for result 1 exactly two words with [7:0] = 0.

With `+host_script +case=DIR` (or parameter `RUN_SCRIPT`, as in `tb_top`) the model runs `DIR/host.txt` as described under "Host writes" and checks the status and read value of each access. The ports `write_toggle`, `write_address` and `write_data` show each write answered with status 0.

| Plusarg | Effect |
|---|---|
| `+phy_ppm=N` | PHY clock offset in ppm |
| `+phy_dump=FILE` | Every frame in both directions, for `model.host_replay` |
| `+host_loss=P` | Each command frame is lost with probability P % |
| `+host_response_loss=P` | Each response is dropped on arrival with probability P % |
| `+host_duplicate=P` | A command frame is sent twice, back to back |
| `+host_reorder=P` | A copy of the command frame is held and sent after the next command |
| `+host_bad_fcs=P`, `+host_runt=P` | A copy with a wrong FCS, or a 44-byte runt cut from the frame, goes ahead of the command |
| `+host_gap=N` | Gap before each frame in bytes (12, the minimum, by default) |
| `+host_retry_ps=T`, `+host_lifetime_ps=T` | Retry period and the host's HOST_LIFETIME |

The unit bench (`tb/unit/host_dev/tb_host_dev.sv`) connects the host model to `dbf_host` with HOST_LIFETIME_CYCLES = 25,000 (200 us), MS_CYCLES = 12,500 and a short PHY reset. A register slave on each of pbus and sbus answers after 0 to 6 cycles: 0xF00000 and up with status 2, 0xE00000 to 0xEFFFFF with status 1, and every other address with what was last written (0xA5000000 + address at first). The slaves log every access, so each test checks that every operation reached its bus exactly once and in order, and that sbus carries exactly 0x090000 to 0x09FFFF. A readout source answers ro_start with datagram payloads of up to 256 words in the format of the readout engine, optionally with random gaps in ro_valid. The slaves and the source drive and sample on the falling edge of clk_host. With `-DSELF_TEST` the same tests run against a behavioural board (`tb_eth_board.sv`) in place of `dbf_host`, which checks the host model independently of the RTL.

| Test | Passes when |
|---|---|
| arp | An ARP request for the board is answered with its MAC, and one for another address is not |
| icmp_echo | An echo request of 56 bytes comes back with the same identifier, sequence number and data |
| commands | 40 commands of 1 to 64 random operations (64 and 1 first) return the statuses and read values of the slaves |
| repeat_and_older | A repeat gets the stored response and is not executed again, and numbers two below, half the space behind and one above the expected number are dropped |
| other_session | A command of another session gets result 1 and is not executed |
| open_in_force | A repeated open of the session in force gets the stored response, and an older open is dropped without setting the number back |
| sequence_wrap | Commands FFFFFFFF, 0 and 1 are executed across the wrap |
| open_during_command | An open that arrives during a 64-operation command is answered after it, and the next command of the old session gets result 1 |
| bad_frames | No response and no access for a bad IP checksum, MF, a fragment offset, options, a bad UDP checksum, a UDP length beyond the frame, a runt, a bad FCS and a 1,600-byte frame |
| back_to_back | ARP, echo, a command without UDP checksum and echo at the 12-byte gap are all answered |
| counters | Each bad frame is counted once in ETH_COUNT under the index of the Ethernet layer's table, and a frame sent while the in-band status shows 100 Mb/s is refused under index 3 |
| health | HEALTH_INTERVAL 1 gives a 93-word report every millisecond to the session host, numbered in steps of 1, with every register word equal to the slave's, and HEALTH_SNAPSHOT and HEALTH_REPORTS as specified |
| readout | READOUT_* start the engine with the address and length written, every datagram carries its address, length and data, READOUT_SENT counts every word, and 16,384 words leave at 0.85 Gb/s of data or more |
| transmit_order | During a readout a response follows its command with at most 3 readout datagrams between them, and health reports keep their interval |
| impairments | 40 commands with 20 % of each impairment above complete, each operation reaching its bus exactly once |
| board_reset | After rst_host no command is answered for HOST_LIFETIME, an open sent in that time does not reopen the lost session, and the next command gets result 1 |
| host_restart | A restarted host opens a new session no earlier than HOST_LIFETIME after its restart |
| rgmii_timing | No setup, hold, period, preamble or gap error on the transmit pins |
| register_bus | No request changed before its acknowledge and no address on the wrong bus |

`model.host_replay` reads the frame dump and runs every command the board received through the session rules of the specification, with a reference copy of the slaves, and compares each response field by field. It also checks every frame from the board. `model.host_script` writes a `host.txt` of 600 accesses for the slaves above and checks `host_ack.txt` with the checker's `HostState`.

### Host port bench results

The targets were run on the host port RTL, in one build of each bench.

| Run | Result |
|---|---|
| `make hosttb-model` | 17 passed |
| `make hosttb-self` | All tests pass at +100 and -100 ppm against the behavioural board, the replay finds no error, the script (600 accesses in 30 commands) passes the checker's HostState, and the three board faults (no stored response, a wrong UDP checksum, a wrong operation status) fail 3, 3 and 11 tests |
| `make hosttb-test` at +100 ppm | 19 of 19 pass, replay of 212 frames to the board and 429 from it without error |
| `make hosttb-test` at -100 ppm, 20 % gaps in ro_valid | 19 of 19 pass (readout 0.927 Gb/s), replay of 232 frames to the board and 444 from it without error |
| Script against `dbf_host` | 600 accesses in 30 commands, `host_ack.txt` passes HostState, replay without error |
| Readout rate | 16,384 words in 64 datagrams at 0.928 Gb/s of data words (0.966 Gb/s with the two header words), against 0.933 Gb/s for 256-word datagrams on a 1 Gb/s line with preamble, headers, FCS and the 12-byte gap |
| Response during a readout | 3 readout datagrams between the command and its response, 25.4 us (the one on the wire, the one in the Ethernet layer's second buffer slot and the one the arbiter has begun) |
| RGMII transmit timing | 2.0 ns setup and 2.0 ns hold at rgmii_txc on every edge, shortest gap 13 bytes |
| `make hosttb-mutants` | 10 planted faults, 10 caught (session identifier ignored, open with the identifier in force reopens, no stored response, no lifetime wait, readout ahead of responses, snapshot word 2, readout address bit 3, UDP checksum, fragment offset ignored, rgmii_txc from clk_host) |

An earlier health unit, whose millisecond tick ran freely, sent the report after the next tick 25.8 us after a report that had started off the tick (after a write of HEALTH_INTERVAL), and the health test failed on it.

## Checks

| Check | Passes when |
|---|---|
| host_acks | At least one access was made, and every access got a response with the expected status and read value |
| frame_crc | Both links delivered frames and every CRC matches |
| framing | Every SYNC is a whole number of 24-word periods after the previous one and only IDLE words lie between frames |
| frame_order | Each link gives at least one complete line and every line is line-start, gates 0 to 1,023, line-end |
| lockstep | Every frame has a partner on the other link within 100 ns with the same frame type and gate |
| latency | Gate 0 leaves at the same time on H and V for every line, equal within 2 ps for every trigger of one phase class, and within 10 ns over all lines |
| check_case | The reference model agrees word for word |
| sdram_model | Neither SDRAM model on the SDRAM pins reports a timing, refresh or protocol error |
| eth_rx_frames | With `eth_rx_frames 1`, the ARP request sent as the first Ethernet receive reset begins gets no reply and the one sent as the second ends gets exactly one; later resets get no request |
| first_response | With `first_response 1`, every command of the host model is answered at its first sending |
| soft resets (check_case) | Every SOFT_RESET write resets each domain of its bit map exactly once, between the write's due time and its answer, for 120 to 190 ns (receiver links up to 400 ns), and no domain is reset otherwise once the host has begun its accesses |
| bus status (check_case) | A proc or SDRAM register access answered with status 1 overlaps a reset of its domain, one that begins inside such a reset is answered with status 1, and a DOMAIN_RESET read agrees with the logged resets |
| first access (check_case) | With `first_access_<domain> N` (proc, sdram or service), an access to that domain begins within N host cycles of the release of at least one of its resets |
| host_scenarios | With `host_events N` in case.cfg, all N scenarios of `host_events.txt` ran and none printed a FAIL line |
| check_capture | Every dumped word equals the expected capture or the fill, and the count reads and readout datagrams agree |

The trigger-to-first-gate time is taken from the rising trigger edge of the line (the last edge accepted by the hold-off rule) to the first bit of the gate 0 SYNC word at the pins. The 100 MHz and 120 MHz clocks share a 50 ns period, so the time is grouped by the phase of the first clk_proc edge after the trigger within those 5 cycles. Every line is written to `latency.txt` as `trigger_ps h_ps v_ps phase_class`.

## Running

| Target | Runs |
|---|---|
| `make prims-test` | The primitive model tests in `tb/prims` |
| `make tb-links` | The four `dbf_rx_port` and both `dbf_out_link` against the receiver models and output monitors, without the rest of the core |
| `make tb-links-mutants` | `tb-links` on copies of the link RTL with the faults of `link_mutants.txt`, each of which must fail |
| `make tb-short` | Case short on the whole core, then the model check |
| `make tb-case CASE=name` | Any case named in `model/cases.py`, with check_capture after check_case when `case.cfg` has `capture_check 1` |
| `make tb-dr` | The design review cases and the capture cases, twelve side by side, each in its own folder |
| `make tb-full` | Case full (twelve lines at the 250 us PRT), with wall time and achieved rates |
| `make topcap-case CASE=name` | A capture case on the top-level bench, then check_case and, for capture cases, check_capture |
| `make topcap-test` | The capture checker's tests on emulated runs, with planted faults |
| `make topcap-lint`, `make topcap-cases` | Lint of `tb_sdram_pins` with the memory model, and the capture cases written to `$(BUILD)/topcap/cases` |
| `make hosttb-model` | The pytest tests of `model/host_frames.py` and `model/host_replay.py` |
| `make hosttb-self` | The host port unit tests against the behavioural board at +100 and -100 ppm, the script, and three faults in that board, each of which must fail |
| `make hosttb-test` | The host port unit tests against `dbf_host` at +100 ppm and at -100 ppm with 20 % gaps in the readout source, each followed by the replay, and the script with its check |
| `make hosttb-mutants` | The host port unit tests on copies of the host port RTL with the faults of `tb/unit/host_dev/mutants.txt`, each of which must fail |

Each target fails if a check fails or a simulation does not finish. The targets of `tb_top`, `tb-links` and the primitives, and `hosttb-mutants`, print `N passed, M failed` as their last line, and `hosttb-self` and `hosttb-test` print their count of failures. Build products and case directories are written under `$(BUILD)/tb`, and those of the host port bench under `$(BUILD)/hosttb`.

## Earlier runs

The runs below were made on the bench as it was before the host model took over, when it issued the accesses of `host.txt` one at a time on the host register bus and required each to be acknowledged within 4,096 host cycles. They have not been repeated through the RGMII pins, and the cases added since (dr16_tick_write, dr17_far_dwell, bit_ramp and bit_tone_internal) are not among them.

### Bring-up

| Run | Result |
|---|---|
| `make prims-test` (seven tests then) | 7 passed, 0 failed |
| `make prims-mutants` | 10 planted faults, 10 caught |
| `make tb-links` (case short, 560 us) | 7 passed, 0 failed: 2,736 frames per link received and equal to the case, 2 lines of 1,026 frames per output link equal to the bodies sent |
| Link RTL with a planted fault (CRC seed, trigger bit dropped, lane bit order) | 3 of 3 fail `tb-links` (2, 4 and 3 checks failed) |
| `tb_top` with a placeholder lane that sent headers and zero payload (case short) | Every bench check passed with 1,550 writes, and check_case failed on the placeholder payload, as it must |

### Design review cases with the choice at t0 + 12,000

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

### Fixed sample-tick phase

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

### Design review cases with the dwell-in-use code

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

## Soft resets

Each case resets one domain through SOFT_RESET, or one receiver port at a
time, while the links run, and check_case compares every line word for word
with the model in which the reset has the effect that the specification
(Resets) gives it. Every domain is reset alone, in the middle of its
traffic and with an access arriving as the reset ends; the specification
(Resets, Tests of the soft resets) gives the table of domain and aspect.
The bench logs, for every receiver port release, where the receiver's frame
stood, and for every output link release, how long after it the lane handed
over the next frame body.

| Case | Reset | Access next to the reset |
|---|---|---|
| `rst_rx_quiet` | rx3, 4 us after the window of line 1 | STATUS of links 3 and 2 in the same command, link 3 again 10 us later |
| `rst_rx_quiet_ports` | rx0, rx1 and rx2, 4 us after the windows of lines 1, 2 and 3 | STATUS of the link reset, in the same command |
| `rst_rx_midline` | rx1, rx2, rx3 and rx0, 60, 100, 30 and 150 us into the windows of lines 2 to 5 | STATUS of links 1 and 0 with the first |
| `rst_out_h_quiet` | out H between the output of lines 1 and 2 | four DOMAIN_RESET reads |
| `rst_out_h_midline` | out H 200.16 us after the trigger of line 1, so that a frame body is handed over 7 ns after the release | four DOMAIN_RESET reads |
| `rst_out_v_midline` | out V as above, and again between the output of lines 3 and 4 | four DOMAIN_RESET reads with each |
| `rst_sdram_burst` | sdram in the middle of a memory test of 1,024 records | two SDRAM_TEST_RECORDS writes refused in the reset, one 4.5 host cycles after the release and its read-back, and a new test started at once |
| `rst_sdram_idle` | sdram while the controller only refreshes | two SDRAM_STATUS reads refused in the reset and one 4.5 host cycles after the release, SDRAM_REFRESH_MAX later |
| `rst_eth_rx` | Ethernet receive three times: with an ARP request at the start of the first, at the end of the second, and alone | four DOMAIN_RESET reads, then HOST_ID |
| `rst_service` | host service, while a health report is sent, and again alone | HEALTH_REPORTS, COMMANDS_EXECUTED and DOMAIN_RESET, and a READOUT_ADDRESS write 1.5 host cycles after the second release |
| `rst_proc` | proc, 80 us into the window of the third line | PROC_ID read, CONTROL write and read |
| `rst_proc_quiet` | proc with no dwell in force and no line in flight | PROC_ID read, CONTROL write and read |

An SDRAM soft reset now keeps the memory initialized. The controller lets
the commands it had decided reach the pins, masks the rest of a write burst,
keeps CKE high and the refresh timer running, and closes every row with
PRECHARGE ALL after the release. In `rst_sdram_burst` the memory test cut by
the reset was started again at once and passed, SDRAM_REFRESH_MAX stayed
below 1,024 cycles, and both SDRAM models reported no error (before, the
models reported 99 refreshes owed against 90 given and tRAS maximum on all
four banks). An access that begins 1.5 host cycles after the release was
refused with status 1 by the register bridge, whose view of the domain's
reset passes a two-stage synchronizer, and one that began 2.5 host cycles
after it was performed. The cases therefore place their first access 4.5
host cycles after the release.

An Ethernet receive reset no longer clears ETH_LINK. In `rst_eth_rx` the
response to each of the three SOFT_RESET commands came back at the first
sending (35 commands, none sent again), the ARP request that reached the
board during the first reset was lost, and the one whose preamble began as
the second reset ended was answered.
