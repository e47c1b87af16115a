# exeter-dbf

SystemVerilog image for the beamforming and pulse-compression board of a
dual-polarization phased-array weather radar, on a Lattice LFE5U-85F (speed
grade 7, CABGA554), built with open tools only. Four receivers send 32 element
channels (16 columns by 2 polarizations) over LVDS links. The board forms 8
beams per polarization, pulse-compresses each beam by overlap-save (256-point
FFT, reference up to 128 taps) over a 1,024-gate window at PRTs down to
250 us, and sends the lines on two LVDS output links (H and V) in lockstep. A
Gigabit Ethernet port carries the host's register bus, dwell descriptors,
weights, references, health reports and capture readout, and a 128 MB SDR
SDRAM holds captures.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the findings of the design review and the tests that
cover them in `doc/design_review.rst`.

## Tools

Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy and pytest, and rumur for the
protocol models.

## Test

```
make ci
```

`make ci` is the one test command, and `.ci/run` calls it. It checks the pin
plan against the Trellis database, lints every area, runs the reference
model's tests, the primitive model tests and the unit tests of every area
(alignment, beamforming, control and its internal trigger, receiver and output
links, compression lane and its vectors, Ethernet layer with its counters and
malformed frames, host port and its bench at +100 and -100 ppm, SDRAM
controller with the behavioural SDRAM model and its soft reset, capture and
readout), and runs the short top-level case, the design review, built-in test
and host restart cases and the capture cases on the self-checking testbench
against the reference model, in one pool on one testbench build, the longest
first. The top-level bench reaches the board only through its pins: a host
model sends every register access of a case as UDP commands over RGMII. `make
ci` then runs the planted faults of `tests/mutants/table.tsv` (drawn by
`flow/mutants.py`, two of them in the constraint files: an I/O standard and a
clock frequency), each of which must make its check fail, tests the synthesis
stage and the clock frequency check (`make flow-test`), and synthesizes and
packs the whole design. The pack fails unless nextpnr constrains every clock
at the frequency of the specification's clock table. The targets
run in seven lanes side by side, each target's output is printed whole once
all lanes finish with the time of each lane, and the run ends with a line `N
passed, M failed` and fails if any target failed. `make lint` and `make test`
run the lint and test targets alone, and `make model` runs the Murphi
protocol models.

The testbench shortens three waits of the host port by parameters of
`dbf_core`: the datagram lifetime after a host port reset (HOST_LIFETIME_CYCLES,
250,000,000 cycles or 2 s synthesized, 1,250 in the bench), the PHY reset
(1,500,000 cycles, 125 in the bench) and the wait before the first MDIO access
(1,250,000 cycles, 125 in the bench).

`make release` runs from a clean checkout only. It adds to `make ci` the
protocol models, the full-length case, line coverage of the RTL over every
top-level case and fifteen unit benches (`make coverage-all`, at least 90 %),
every unit out of context, the long unit runs (the whole-memory capture and
SDRAM test), the planted faults of the SDRAM, capture and host port benches
and of the bit and host cases, the twelve soft reset cases, place and route
on seeds 1 to 4 (a seed meets timing only when its log shows every clock
constrained and timed at the specification's frequency and passing), the
bitstream, and three checks of the whole design: the
gate-level smoke test (`make gate-smoke`, the synthesized netlist under the
top-level testbench), the four-state run after reset (`make fourstate-top`)
and the routed clock-crossing report of every seed (`make crossing-report`),
each with a planted fault that must make it fail.

## Status

Each figure comes from the commit and run named with it. Run records are kept
in `runs/`. Every routed figure comes from the flow as committed at its commit; no routed
design has been edited by hand or by a patch script.

| Target | Requirement | Figure | Status | Commit | Run |
|---|---|---|---|---|---|
| clk_proc, routed | 100 MHz | 110.31, 107.52, 109.81 and 108.27 MHz on seeds 1 to 4 | met | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| Receiver domains, routed | 120 and 240 MHz | sclk 136.37 to 165.34 MHz on seeds 1 to 4; the 240 MHz edge clocks and the forwarded clocks are constrained at 240 MHz (checked), drive only I/O registers and have no timing figure | sclk met, eclk not reported | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| Output link domains, routed | 120 and 240 MHz | sclk 166.83 to 189.97 MHz on seeds 1 to 4, eclk as above | sclk met, eclk not reported | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| clk_sdram and RGMII receive clock, routed | 125 MHz | clk_sdram 137.78, 137.16, 148.19 and 147.71 MHz, rgmii_rxc 183.96, 201.78, 192.34 and 199.32 MHz on seeds 1 to 4 | met | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| clk_host, routed | 125 MHz | 137.29, 139.24, 137.01 and 134.55 MHz on seeds 1 to 4 | met | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| Host port out of context | 167 MHz (125 MHz and a third) | host port with its Ethernet layer 170.6, 170.8 and 173.4 MHz on seeds 1 to 3, host core alone 183.6, 175.4 and 178.8 MHz, Ethernet layer alone 182.1, 189.6 and 186.7 MHz (rgmii_rxc 192.4 MHz or more) | met on three of three seeds | 6538caa | `make host-ooc`, `make eth-ooc` |
| Seeds meeting timing without `--timing-allow-fail` | committed seed and one of three others, all four reported | seeds 1 to 4 meet every clock, and `check_seeds.py` finds every clock of the specification's table constrained and timed at its frequency in each log; the bitstream of seed 1 packs | met | f474ba4 | runs/2026-12-22-pnr14-drop-tail, `make pnr-seeds` |
| LUTs | 52,000 | 45,991 TRELLIS_COMB placed with every unit but the field upgrade (55,487 in run 07): the lanes hold their FFT delay lines and twiddle tables in EBRs, the beamformer accumulators start through set and reset, and synthesis disconnects carry outputs that drive nothing; 6,009 LUTs (13 %) left for the field upgrade's 10 % | met before the field upgrade | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| EBRs | 94 planned (148 estimated) | 115, of which 30 in each compression lane | over the plan, within the estimate | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| Multipliers | 90 planned (112 estimated) | 96, with 24 per compression lane for the 18-bit forward transform | within the estimate | f474ba4 | runs/2026-12-22-pnr14-drop-tail |
| Hold on every clock | met | not reported by nextpnr 0.11 | unchecked | | |
| Clock crossings, routed | every crossing synchronized as the specification lists | 4,302 paths in 164 crossings of 58 table lines on each of seeds 1 to 4, no failure; tightest the output FIFO flush (7.71 ns against 7.97 ns on seed 2) and the ctrl bridge's held address (9.75 ns against 10.94 ns on seed 1); planted crossings fail | met | f474ba4, 4b18418 (planted) | runs/2026-12-22-pnr14-drop-tail, `make crossing-report`, `make crossing-selftest` |
| Every clock cell and PLL placed, output PLLs on their banks' edge clocks (DR-04) | placed | all placed, PLLs at the four corners, output links on ECLK0 of banks 6 and 3 | met | 21455ad | runs/2026-12-20-pnr01-first-full |
| Trigger-to-first-gate latency | fixed, identical for all lines, links and beams | 104,295,967 ps on every line of both links in `make tb-full` (12 lines) and `make tb-short`, both through the RGMII pins | met within one output word | 7d526cb, 6538caa | runs/2026-12-22-tbfull-drop-tail, runs/2026-12-21-tbfull-registered-decode, `make tb-short` |
| Rejoin of a dropped link | within 10 PRTs | live again 3 PRTs after the faulty line in dr01_misflag, dr02_drop and dr14_lost_prt_message, after the acknowledgement in dr05_rejoin_boundary, and at the third trigger after the cable returns in dr17_long_outage and dr17_power_cycle, with lane training on every return | met in the cases | acf7815 | `make tb-dr` |
| Rates in full-length simulation | 16 beams, 1,024 gates, 1,026 frames per 250 us PRT | 12 lines at 250 us through the RGMII pins, 12,312 frames on each link, all equal to the model (about 400 s at 7d526cb beside two out-of-context runs, 417 s idle at 2e115e3) | met | 7d526cb, 2e115e3 | runs/2026-12-22-tbfull-drop-tail, runs/2026-12-21-tbfull-rgmii-pins |
| Top-level cases through the RGMII pins | pass | tb-short and 37 cases (31 design review, built-in test and DR-18 cases, among them dr15_drop_tail, bit_tone_internal, dr18_host_restart and dr18_board_restart, and 6 capture and SDRAM cases), every register access sent as UDP commands over RGMII; all 50 top-level cases, the 12 soft reset cases included, pass under `make coverage-all` | met | 4b18418 | `make coverage-all`, `make tb-cases` |
| Weight and reference load through the host port | measured | 3.49 writes per us in tb-short (1,536 writes of weights and references in 440 us, 64 per command), so all 32 weight sets of both polarizations and 16 references of both lanes (16,384 writes) take about 4.7 ms | measured | acf7815 | `make tb-short` |
| Readout rate | measured beside 1 Gb/s | 0.928 Gb/s of data words (0.966 Gb/s with the two header words) at +100 ppm, 0.927 Gb/s at -100 ppm with gaps in the source; 0.933 Gb/s is the limit for 256-word datagrams | measured | e2d6ab7, the same at 3e8b6c9 (clean-clone CI run) | `make hosttb-test` |
| SDRAM bandwidth | 160 MB/s capture with refresh and readout | 491 MB/s sequential writes or reads with refresh; 160 MB/s capture with 160 MB/s of reads beside it; the whole 128 MB captured at 160 MB/s through a wrap with every record checked through readout (4,195,391 records, 186,947 refreshes, no model error, 75 min on a shared machine), repeated after the SDRAM soft reset changes | met | 6fee0e7 (whole memory), 33d2c55 (rates) | `make sdram-unit`, `make capture-full-memory` |
| Capture at the top level | passes against the model | element, beam, compressed and mixed taps, ring stop and the memory test with a planted stuck bit: every dumped word equal to the model | met | cc26315 | `make tb-dr` |
| Lane training | links lock with skewed lanes, no hand calibration | 52 unit runs with up to +-0.45 UI of lane skew, -683 to 2,337 ps of clock insertion and up to 300 ps of jitter, chosen tap within 6.3 taps of the ideal; every top-level case runs with skewed lanes and no LANE_DELAY write | met | f381aa0 | `make link-test`, `make tb-dr` |
| Design review cases | pass | 31 cases through the RGMII pins with the 6 capture cases and tb-short; dr15_drop_tail fails at f83ded9 (the line before a flag-8 drop showed the link in its mask with 24 missing samples) and passes from 6a3ad33 | met | 4b18418 | `make tb-dr`, `make coverage-all` |
| Restart cases of DR-18 at the pins | pass | dr18_host_restart: 10 host channel scenarios (the counterexamples of host_channel and the host restart on a new port), every gate word equal to the model; dr18_board_restart: the host port reset by a 2 us stop of clk_osc, first answer 13.0 us after the oscillator returned (lifetime 10 us) with result 1, SCRATCH at its reset value, every gate word equal to the model, no SDRAM model error | met | 39bdecf (clean-clone CI run) | `make host-cases`, `make tb-cases` |
| Internal trigger at the pins | on the pin's grid | bit_tone_internal: line 0 on the pin, lines 1 and 2 internal, trigger to first gate 104,295,967 ps on all three; a planted 10 ns shift and a 25,020-cycle period fail the latency check | met | 64ecca1 | `make tb-case CASE=bit_tone_internal`, `make host-cases-planted` |
| Compression SQNR (chirp, noise) | full-scale chirp within 3 dB of the chirp at 29,000, neither figure down by 1 dB | 66.45 dB full-scale chirp, 65.23 dB chirp at 29,000, 58.32 dB noise (lowest of 8 seeds); no stage saturates for full-scale chirps at any position and phase | met | ba0a08f | `python3 -m pytest model` |
| Line coverage of the RTL | 90 % | 94.8 % of 2,632 Verilator points under rtl/ over all 50 top-level cases and 15 unit benches, every run passing (90.3 % from the top-level cases alone), 45 min with 7 jobs on a shared machine | met | 4b18418 | `make coverage-all` |
| Protocol models | no error, every planted fault caught | dwell_distribution 5,951,289 states (226 s) with the far-dwell rule, its 12 planted faults caught; host_channel 1,492,611 and dwell_pipeline 446,248 states, unchanged | met | 07b55a1, 19259e1 | `make model`, `make dwell-model-mutants` |
| CI | about 20 minutes | 44 targets from a clean clone with an empty home folder, all passed: 23 min 4 s (1,384 s, package install included) at 62a95b5 on a newly set up machine with nothing else running, longest lane the top-level bench and its 38 cases (1,376 s); 22 min 3 s (1,323 s) at 5181c8c idle; 26 min 26 s at b08aaee with 43 targets | passes, over the aim | 62a95b5, 5181c8c, b08aaee | `.ci/run` in a clean clone |
| Reset of each domain alone, three tests each at the pins | pass | 12 cases give every domain with a SOFT_RESET bit a reset alone, one in mid-traffic and an access right after the release (table in the specification, Resets); 12 of 12 passed in one `make reset-tests` run at 39bdecf, with both SDRAM models reporting no error, and 12 of 12 again on the coverage build | met | 39bdecf, 4b18418 | `make reset-tests`, `make coverage-all` |
| Gate-level smoke test | passes | dbf_core as synthesized for the release with the bench host port waits, case gate_smoke under tb_top in Verilator: 777 host accesses over RGMII, one line on four receiver links and 1,026 frames on each output link, 7 bench checks and check_case passed, latency 104,295,967 ps as in RTL; synthesis 289 s, bench build 1,874 s, 1.12 ms simulated in 304 s on a shared machine; a flipped INIT bit in the H framer's CRC fails 1,026 of 1,026 H frames | met | f474ba4 (smoke), 4b18418 (planted), the same RTL | `make gate-smoke`, `make gate-smoke-planted` |
| Four-state run after reset | no unknown control output | whole core as elaborated by the synthesis front end, 60 us in Icarus: 218 control signals in 11 domains and every output pin without an unknown after each domain's release; a PHY reset register without its reset is caught (5 min on a shared machine) | met, receiver ports 2 and 3 and the SDRAM read path not exercised | f474ba4 | `make fourstate-top` |
| Field upgrade | at most 10 % more LUTs, no pins or clocks | | open | | |

## Known issues

- The EBR count (115) is over the plan of 94, though within the requirements'
  estimate of 148, because the compression lanes now hold every FFT delay line
  of 8 points or more and the stage 0 and 1 twiddle tables in EBRs (30 per
  lane), which took about 5,500 LUTs off the lanes. The twiddle tables are
  checked word for word against their generator after synthesis, because the
  SystemVerilog front end evaluated `case` statements inside initial functions
  wrongly. The gate-level run of both transforms (`make lane-gls`, 17 minutes)
  is not in CI.
- The top-level reset tests cannot place a register access on a chosen
  cycle, because the register master leaves 7 host cycles between accesses.
  The first access after a release begins 1.5 to 4.5 host cycles after it
  (service 1.5 to 2.5, proc 3.8, sdram 4.5). The SDRAM unit bench covers a
  request in the first cycle after the release. An access within 3 host
  cycles of the release of sdram or proc is refused or performed depending on
  the phase of clk_proc, so the SDRAM probe avoids that window. The output
  link cases are placed from a measured hand-over time, and a change in the
  host port's timing moves them away from the frame body they aim at, which
  the bench log shows.
- DOMAIN_RESET[2] shows the Ethernet receive reset only while its soft reset
  is held, not while the receive clock is missing.
- The board restart of DR-18 (dr18_board_restart) is the only reset of the
  host port that the pins can give: the bench stops clk_osc for 2 us, so the
  host PLL loses lock. No test restarts the host at number 1 after 5,000
  commands, and the board-side faults of the host_channel model are planted
  only at the host port's unit bench.
- The whole-memory capture run last passed at 6fee0e7 and has not been
  repeated since ab03c6d registered `capture_armed`, which gates only the
  SDRAM memory test that the run does not start, nor after 6a3ad33, which
  changes only the link state machine of the alignment unit.
- The host port's planted faults, the planted bit and host cases
  (`host-cases-planted`), the whole-memory capture and SDRAM test and the
  reset cases run only in `make release`.
- The host port together with the Ethernet layer reaches 170.6 to 173.4 MHz
  out of context on clk_host against the 167 MHz aim (125 MHz plus a third),
  a margin of 2 % to 4 % on seeds 1 to 3 at 6538caa.
- `dbf_ctrl` out of context reaches 124.7 and 134.0 MHz on seeds 1 and 2
  against its 133 MHz aim at 7d526cb, the RTL of 6a3ad33
  (runs/2026-12-22-ooc-ctrl-drop-tail; 128.5 and 116.9 MHz at 6538caa, 132.6
  MHz before the pattern generator, the health records and the registered
  register decode). The worst path of seed 1 runs from the built-in test
  pattern generator's sample index through its tone phase into its pattern
  data, 6.1 of its 8.0 ns in routing. The full design meets clk_proc, but
  `make dwell-ooc`, and with it `make release`, fails on seed 1.
- The capture unit places out of context only with nextpnr's HeAP placer: with
  `--placer static` two of its six EBRs stay overlapped and the run does not
  end (`capture-ooc` uses HeAP and says so).
- The RGMII receive budget assumes that the clock path through the PCLK
  network and the data input path cancel within 0.7 ns. No routed or data
  sheet figure confirms it, and the data pins have no input delay.
- Every SDRAM timing figure and the SDRAM pin budget are assumed until the
  board's memory part and the routed output delays are known. The read hold
  margin is 0.6 ns.
- With capture at 160 MB/s the SDRAM leaves 160 MB/s for readout in the unit
  runs (320 MB/s together), below the about 350 MB/s usable that the rates
  table of the specification assumed. Readout through the Ethernet port needs
  at most 118 MB/s.
- A response can wait behind up to three readout datagrams (25.4 us at the
  pins), because the arbiter gives the transmitter whole datagrams and the
  Ethernet layer holds one more in its second buffer.
- A TICK_CONTROL write with bit 5 set marks every line in flight with flag 9
  and every link in its line-end mask, also a line whose window had closed
  before the write and whose data are whole.
- The receivers' side of the dwell protocol exists only in the testbench's
  receiver models. dr17_far_dwell exercises the far-dwell rule at the top
  level, but a run of one-PRT dwells keeps every link masked there, so the case
  shows the receiver's clear and not a line that the rule protects.
- The trigger pipeline model runs one-PRT dwells only, and the distribution
  model keeps lines enabled, so a named dwell coming into force after lines
  were disabled is checked only by the unit test lines_disabled_after_choice.
- A live link whose trigger-flagged header comes one sample early fails the
  latency check at that header, which is not written, so the line before
  loses the link's sample *B* - 1 when its window reaches it (start 91 at the
  minimum PRT) and shows the link in its line-end mask. The specification
  treats such a link as misaligned by a whole sample (DR-01), so its data are
  not trusted from there on.
- A re-phase of the sample tick (a trigger more than 7 cycles from where the
  tick was placed) can shorten one sample period to 10 cycles. The element
  bus sample in it is cut, so the last samples of a line whose window is
  still open can be wrong rather than zero; that line's end frame shows every
  link in its mask, and the next line carries flag 9 (dr16_rephase).
- PRTs that are odd multiples of 100 ns put the trigger at two positions. The
  board cannot find the receivers' side of them, so the host must fix the
  tick phase in TICK_CONTROL from its knowledge of the receivers' sampling
  instants (dr16_fixed_phase and its `_auto` variant).
- A command answered with result 1 may have been executed, before a reset of
  the host port or in its own session.
- The lane training takes 39 to 42 us from the forwarded clock's start to word
  lock, and each receiver port grew by about 1,335 LUTs with it. It needs at
  least two IDLE words before every SYNC, and a lane-to-lane skew of two bits
  or more makes its bit slip ambiguous. The 25 ps DELAYF tap, on which the
  one-edge placement and the output links' 42-tap clock centring rely, and the
  1,200 ps clock insertion delay of the bench are not confirmed from the data
  sheet.
- The field upgrade is not built.
- The gate-level smoke test runs one line of one dwell with zero delay and
  two states. Capture, soft resets and timing are not simulated at gate
  level, and each of its two benches takes about 25 minutes to build.
- The four-state run elaborates the core with the synthesis front end,
  because Icarus rejects several constructs of the RTL, and it leaves
  receiver ports 2 and 3 quiet and the SDRAM read path unexercised.
- Line coverage (94.8 % at 4b18418) merges the 50 top-level cases with
  fifteen unit benches. The top-level cases alone give 90.3 %; at 6538caa,
  the last run whose per-area figures were read, the host port (86.5 %) and
  control (87.1 %) areas were below 90 % without their unit benches. Some of
  the points not covered are branches that Verilator 5.046 never counts (a
  `return` inside a function, a `1'bz` arm).
- The top-level bench is built with `--no-sched-zero-delay`, so a zero delay
  at run time in the bench or a primitive model stops the simulation. The
  receiver, DELAYF and PLL models skip zero delays for it.
- Hold is not reported by nextpnr 0.11, and the 240 MHz edge clocks have no
  figure.
- The order of the two 18-bit halves of a 36-bit PDPW16KD read on silicon is
  not settled: the behavioural model follows Yosys, and nextpnr maps DO[17:0]
  to DOB. The beam weights and transposes, the lane memories, the receiver
  FIFOs, the capture FIFO and the Ethernet buffers depend on it; the output
  framer stores each word in both halves.
- The receiver FIFO exposes the entries of a frame cut short when its
  forwarded clock stops. The alignment unit writes a frame only when its last
  entry arrives, but another reader of the FIFO must not assume whole frames.
- The crossing report computes delays from the routed nets and fixed cell
  figures (a 4.0 ns multiplier figure is assumed), takes the clock networks
  as free of skew and checks no hold window, handshake or FIFO protocol or
  MTBF. The ctrl bridge's held address reaches the proc register read
  multiplexer in 9.4 to 9.8 ns in run 14, beyond one clk_proc period less
  setup (9.64 ns) on seeds 1 and 2, so it passes only with the credit of its
  own request's routing, and the output FIFO flush keeps 0.26 ns of slack on
  seed 2.
- CI takes 22 to 23 minutes from a clean clone on an idle machine at 5181c8c
  and 62a95b5, over the aim of about twenty. Its longest lane builds the top-level bench and runs the 38
  top-level cases (1,376 s at 62a95b5).

## Reference

The dwell-message distribution to the receivers, the selection of a weight
set per dwell, receiver health reporting, and the selectable raw and beam
taps follow "Novel Architecture for Array and Radar Signal Processor (ARSP)
for Active Phased Array Radars" (Badarinath R et al., Electronics and Radar
Development Establishment), sections "II. Functional Requirement" and "III.
Hardware modules, 2. Array Interface board".
