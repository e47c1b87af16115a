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
model's tests, the primitive model tests, the unit tests of every area, the
lane vector test and the link bench, and runs the short top-level case and
the design review cases on the self-checking testbench against the reference
model. It then runs the planted faults of `tests/mutants/table.tsv` (drawn by
`flow/mutants.py`, one of them in the pin constraints), each of which must
make its check fail, and synthesizes and packs the whole design. The
targets run in three lanes side by side (checks and unit tests, top-level
cases, planted faults with synthesis and pack), each target's output is
printed whole once all lanes finish, and the run ends with a line `N passed,
M failed` and fails if any target failed. `make lint` and `make test` run the lint and test targets alone, and
`make model` runs the Murphi protocol models.

`make release` runs from a clean checkout only. It adds to `make ci` the
protocol models, the full-length case, line coverage of the RTL over the short
and design review cases (`make coverage`, at least 90 %), every unit out of
context, place and route on seeds 1 to 4 and the bitstream. The gate-level
smoke test, the four-state run of the whole design and the routed
clock-crossing report are release targets that fail because they are not
built yet.

## Status

Each figure comes from the commit and run named with it. Run records are kept
in `runs/`.

| Target | Requirement | Figure | Status | Commit | Run |
|---|---|---|---|---|---|
| clk_proc, routed | 100 MHz | 114.94, 112.04, 115.23 and 115.86 MHz (seeds 1 to 4) | met | 33a492f, floorplan 15f9bdb | runs/2026-12-20-pnr06-dwell-naming |
| Receiver domains, routed | 120 and 240 MHz | sclk 138.68 to 198.29 MHz over seeds 1 to 4; the 240 MHz edge clocks drive only I/O registers and have no figure | sclk met, eclk not reported | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| Output link domains, routed | 120 and 240 MHz | sclk 192.23 to 205.80 MHz over seeds 1 to 4, eclk as above | sclk met, eclk not reported | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| clk_host and clk_sdram, routed | 125 MHz | clk_host 154.18 to 157.41 MHz over seeds 1 to 4; SDRAM controller not built | clk_host met | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| Hold on every clock | met | not reported by nextpnr 0.11 | unchecked | | |
| Seeds meeting timing without `--timing-allow-fail` | committed seed and one of three others, all four reported | seeds 1 to 4 met (`make pnr-seeds`) | met | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| LUTs | 52,000 | 35,399 TRELLIS_COMB without host port, capture and health | within target so far | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| EBRs | 94 planned (148 estimated) | 72 without host port, capture and health | within plan so far | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| Multipliers | 90 planned (112 estimated) | 90 | met | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| Every clock cell and PLL placed, output PLLs on their banks' edge clocks (DR-04) | placed | all placed, PLLs at the four corners, output links on ECLK0 of banks 6 and 3 | met | 21455ad | runs/2026-12-20-pnr01-first-full |
| Trigger-to-first-gate latency | fixed, identical for all lines, links and beams | 104,295,967 ps on every line of both links in `make tb-full` (12 lines); it steps by 1.67 ns with the trigger's phase against the 50 ns common period of clk_proc and the output clock (104,294,300 and 104,295,967 ps for the two trigger positions of dr16_fixed_phase) | met within one output word | b1b059f | runs/2026-12-20-tbfull-dwell-naming |
| Rejoin of a dropped link | within 10 PRTs | live again 3 PRTs after the faulty line in dr01_misflag, dr02_drop and dr14_lost_prt_message, after the acknowledgement in dr05_rejoin_boundary, and at the third trigger after the cable returns in dr17_long_outage and dr17_power_cycle | met in the cases | 077f674 | `make tb-dr` |
| Rates in full-length simulation | 16 beams, 1,024 gates, 1,026 frames per 250 us PRT | 12 lines at 250 us, 12,312 frames on each link, all equal to the model; input 5.120 Gb/s, output 2.10 Gb/s per PRT (0.973 Gb/s per link while sending a line); 3.87 ms simulated in 195 s | met | b1b059f | runs/2026-12-20-tbfull-dwell-naming |
| Design review cases | pass | 24 cases (DR-01, 02, 03, 05 three times, 07, 08, 10 twice, 11, 14 three times, 15 twice, 16 six times, 17 twice), 391 s side by side | met | 077f674 | `make tb-dr` in `.ci/run` |
| Compression SQNR (chirp, noise) | measured by the reference model | 44.28 dB full-scale chirp, 65.23 dB chirp at 29,000, 58.32 dB noise (lowest of 8 seeds) | measured | 3c83437 | `python3 -m pytest model`, 37 passed |
| CI | about 20 minutes | 22 targets passed in 13 min 50 s from a clean clone with an empty home folder, in three lanes side by side (all lanes finished in 825 s) | met | c3fcd25 | `.ci/run` |
| Line coverage of the RTL | 90 % | 92.1 % of 382 Verilator line blocks, each counted once over all instances (beam 89.7 %, ctrl 86.1 %, lane 100 %, link 97.5 %), over the short case and the 24 design review cases | met | b1b059f | `make coverage` |
| Protocol models | no error, every planted fault caught | host_channel 1,492,611 states (60 s), dwell_distribution 4,639,577 (148 s), dwell_pipeline 446,248 (107 s); 23 of 23 planted faults caught | met | 19259e1 | `make model`, `make dwell-model-mutants` |
| Gate-level smoke test | passes | | open | | |
| Four-state run after reset | no unknown control output | unit runs only (alignment, beam, link units in Icarus) | open for the whole design | | |
| Bitstream | packs | 1.0 MB compressed from seed 1 | met | 33a492f | runs/2026-12-20-pnr06-dwell-naming |
| Field upgrade | at most 10 % more LUTs, no pins or clocks | | open | | |

## Known issues

- The Ethernet host port and the UDP command channel are not built.
  `dbf_host_stub` serves a slow bring-up register port on the RGMII pins
  (interface document, Bring-up register port), and the top-level testbench
  drives the register bus through `dbf_core`.
- The capture unit and the SDRAM controller are not built. The SDRAM pins are
  held idle, and the capture registers return a decode error.
- The health reports and built-in test (pattern injection, SDRAM test,
  internal trigger) are not built.
- The field upgrade is not built.
- A re-phase of the sample tick (a trigger more than 7 cycles from where the
  tick was placed) can shorten one sample period to 10 cycles. The element
  bus sample in it is cut, so the last samples of a line whose window is
  still open can be wrong rather than zero; that line's end frame shows every
  link in its mask, and the next line carries flag 9 (dr16_rephase).
- PRTs that are odd multiples of 100 ns put the trigger at two positions. The
  board cannot find the receivers' side of them, so the host must fix the
  tick phase in TICK_CONTROL from its knowledge of the receivers' sampling
  instants; with automatic placement every other trigger re-phases and the
  links stay masked (dr16_fixed_phase and its `_auto` variant).
- After a return from a fixed phase to automatic placement, live links keep
  latencies measured on the old tick, up to 7 cycles off, until they next
  measure.
- The receivers' side of the dwell protocol (switching only to the dwell named
  in the PRT message, the dwell-in-use code, the two held messages, clearing
  on an unexpected sequence number or after four triggers without a PRT
  message) exists only in the testbench's receiver models. The rule that a
  PRT message naming a far dwell counts as a loss of the lane is in the
  specification only: the committed distribution model assumes instead that
  a lane passing a PRT message also passes a dwell message of that PRT (a
  scratch copy with the rule found no error in 5,950,905 states), and the
  testbench receivers do not apply it.
- The trigger pipeline model runs one-PRT dwells only, and the distribution
  model keeps lines enabled, so a named dwell coming into force after lines
  were disabled is checked only by the unit test lines_disabled_after_choice.
- The host session rules (session open, result 1, the two lifetime waits) are
  specified and checked in the host_channel Murphi model only, because the
  host port is not built. A command answered with result 1 may have been
  executed, before a reset of the host port or in its own session.
- The gate-level smoke test, the four-state run of the whole design and the
  routed clock-crossing report are not built, and their release targets
  fail. Coverage counts Verilator line blocks, not source lines; the blocks
  left uncovered are listed in `merged.dat.missed.txt` beside the data.
- Hold is not reported by nextpnr 0.11, and the 240 MHz edge clocks have no
  figure.
- The forward FFT has one bit of headroom over the 16-bit beam samples.
  Chirps above about 29,000 (-1.1 dBFS) saturate stage 2 for some positions,
  and the SQNR of a full-scale chirp falls to 44.3 dB against 65.2 dB at
  29,000.
- The order of the two 18-bit halves of a 36-bit PDPW16KD read on silicon is
  not settled: the behavioural model follows Yosys, and nextpnr maps DO[17:0]
  to DOB. The beam weights and transposes, the lane memories and the receiver
  FIFOs depend on it; the output framer stores each word in both halves.
- The output links centre their forwarded clock with 42 DELAYF taps, assuming
  25 ps a tap; the tap size is not confirmed from the data sheet.
- The reference memory has no read-during-write bypass. A host write on the
  same edge as a read of that bin can give a wrong product, and only status
  flag 6 shows it.
- The receiver FIFO exposes the entries of a frame cut short when its
  forwarded clock stops. The alignment unit writes a frame only when its last
  entry arrives, but another reader of the FIFO must not assume whole frames.
- The host cannot reset one domain by command: the soft reset inputs of
  `dbf_clocks` are tied off. A domain resets alone only when its clock or PLL
  lock is lost (dr11_reference_stop resets proc by stopping clk_ref).
- No check classifies each routed clock-crossing path. The run records give
  the worst routed path of each pair of clocks.

## Reference

The dwell-message distribution to the receivers, the selection of a weight
set per dwell, receiver health reporting, and the selectable raw and beam
taps follow "Novel Architecture for Array and Radar Signal Processor (ARSP)
for Active Phased Array Radars" (Badarinath R et al., Electronics and Radar
Development Establishment), sections "II. Functional Requirement" and "III.
Hardware modules, 2. Array Interface board".
