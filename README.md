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
make its check fail, and synthesizes and packs the whole design. It runs
every target, ends with a line `N passed, M failed`, and fails if any target
failed. `make lint` and `make test` run the lint and test targets alone, and
`make model` runs the Murphi protocol models.

`make release` runs from a clean checkout only. It adds to `make ci` the
protocol models, the full-length case, every unit out of context, place and
route on seeds 1 to 4 and the bitstream. Coverage, the gate-level smoke test,
the four-state run of the whole design and the routed clock-crossing report
are release targets that fail because they are not built yet.

## Status

Each figure comes from the commit and run named with it. Run records are kept
in `runs/`.

| Target | Requirement | Figure | Status | Commit | Run |
|---|---|---|---|---|---|
| clk_proc, routed | 100 MHz | 96.39 MHz (seed 1) | missed | d73069d | runs/2026-12-20-pnr02-pipelined |
| Receiver domains, routed | 120 and 240 MHz | sclk 180.67 to 192.01 MHz, eclk not reported | sclk met | d73069d | runs/2026-12-20-pnr02-pipelined |
| Output link domains, routed | 120 and 240 MHz | sclk 192.98 and 211.64 MHz, eclk not reported | sclk met | d73069d | runs/2026-12-20-pnr02-pipelined |
| clk_host and clk_sdram, routed | 125 MHz | clk_host 85.17 MHz, SDRAM controller not built | missed | d73069d | runs/2026-12-20-pnr02-pipelined |
| Hold on every clock | met | not reported | unchecked | d73069d | runs/2026-12-20-pnr02-pipelined |
| Seeds meeting timing | committed seed and one of three others | seed 1 only, seed 2 stopped in routing | open | d73069d | runs/2026-12-20-pnr02-pipelined |
| LUTs | 52,000 | 34,861 without host port, capture and health | within target so far | 21455ad | runs/2026-12-20-pnr01-first-full |
| EBRs | 94 planned (148 estimated) | 72 without host port, capture and health | within plan so far | 21455ad | runs/2026-12-20-pnr01-first-full |
| Multipliers | 90 planned (112 estimated) | 90 | met | 21455ad | runs/2026-12-20-pnr01-first-full |
| Trigger-to-first-gate latency | fixed, identical for all lines, links and beams | 104,295,967 ps on every line of case short | equal in case short | d73069d | `make tb-short` |
| Rejoin of a dropped link | within 10 PRTs | | open | | |
| Rates in full-length simulation | 1,026 frames per 250 us PRT, 16 beams | | open | | |
| Compression SQNR (chirp, noise) | measured by the reference model | 44.28 dB full-scale chirp, 65.23 dB chirp at 29,000, 58.32 dB noise (lowest of 8 seeds) | measured | 3c83437 | `python3 -m pytest model`, 37 passed |
| Line coverage of the RTL | 90 % | | open | | |
| Gate-level smoke test | passes | | open | | |
| Four-state run after reset | no unknown control output | | open | | |
| Bitstream | packs | | open | | |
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
- The host reads the trigger's cycle phase in TRIGGER_PHASE and must set
  TIMEBASE_PHASE from it after every proc reset; the board does not choose the
  phase itself. The testbench computes it from the reset release instead of
  reading the register.
- Writing TIMEBASE_PHASE while links are live moves the board's sample tick
  under their alignment offsets, and later lines come out one sample late with
  no flag (seen in a first version of the reference-stop case, which wrote it
  after the links had locked). The register must be written before the links
  lock; the board does not refuse a later write.
- Coverage, the gate-level smoke test, the four-state run of the whole
  design and the routed clock-crossing report are not built, and their
  release targets fail.
- Timing is not closed. In the second full place and route clk_proc reached
  96.39 MHz and clk_host 85.17 MHz, because LUTs of the register read
  multiplexer and of the shared address decode were named after link port
  signals and placed in the link port regions at the die edges. Only
  registers, memories and multipliers now choose a region. Hold was not
  reported. Timing is not closed until a run record in `runs/` says so.

## Reference

The dwell-message distribution to the receivers, the selection of a weight
set per dwell, receiver health reporting, and the selectable raw and beam
taps follow "Novel Architecture for Array and Radar Signal Processor (ARSP)
for Active Phased Array Radars" (Badarinath R et al., Electronics and Radar
Development Establishment), sections "II. Functional Requirement" and "III.
Hardware modules, 2. Array Interface board".
