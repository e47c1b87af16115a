# Compression Lane

## Design

`dbf_lane` compresses the eight beams of one polarization and hands the output link one frame body per sample period. A block of 256 beam samples passes a forward FFT, a bit-reversal buffer, the reference multiply, an inverse FFT and the gate writer, at one sample per cycle and with a fixed latency. The frame-body scheduler reads the gate buffer on the line schedule, which is timed from `line_start` alone.

Both transforms are the same radix-2² single-delay-feedback pipeline (`dbf_lane_fft`), built from four stages of `dbf_lane_bf2i`, `dbf_lane_bf2ii` and, in the first three stages, `dbf_lane_twiddle`. The arithmetic is that of the pseudo-code in the specification (Specification, FFT structure). The forward transform is 18 bits wide and the inverse 17 (parameter `WIDTH`). Stage 0 is 17 bits wide in both, because the BF2II results of a sign-extended 16-bit sample lie between -65,536 and 65,534. The BF2I results are kept exact one bit wider than the stage input, and BF2II rounds and saturates each result to the stage width. The BF2II feedback stores the rounded difference, so its loop holds a single adder, and the rounding constant of the difference is added to the incoming sample one register earlier. The rounded sum takes its constant as the carry into its own adder.

Every feedback delay line of 8 points or more is an EBR (`dbf_lane_delay`), read `DEPTH - 2` entries behind the write pointer into one fabric register. An EBR holds 36 bits, so the two top bits of the 38-bit lines of forward stages 1 and 2 go through a register chain beside it. Lines of 4 points or fewer are register chains.

`dbf_lane_cmul` takes its form from the operand width. A 17-bit operand uses three multipliers, `k1 = (a + b)c`, `k2 = a(d - c)` and `k3 = b(c + d)`, where `a + b` is 18 bits and `d - c`, `c + d` are 17 bits, so every product fits one MULT18X18D. The twiddle tables hold `d - c` and `c + d` beside each coefficient, so this form adds only `a + b`. An 18-bit operand (forward stages 1 and 2 and the reference multiply) uses the four products of the direct form, because `a + b` would need 19 bits. Both forms have the same five-register latency. Note that the first quarter of each stage is also multiplied, by W⁰ = 32767, because the pseudo-code applies the twiddle to every point.

Twiddles are read from one table per stage and direction, indexed by the position in the stage (256, 64 and 16 entries of {re, im}). `gen_twiddle.py` folds a 33-entry octant table of cos and sin over 256 points by octant, scales the exponent by 4ˢ for stage s, and writes the tables into `dbf_lane_twiddle_pkg.sv`. It stops with an error unless the folded value equals the specification's formula for every point of every stage and no rounding lies within 10⁻⁶ of a half. The tables of stages 0 and 1 are EBRs and those of stage 2 are LUTs. Yosys builds the tables from `initial` loops, and `make lane-twiddle` reads the initial values back from Yosys and compares them with the generator's, word for word. The inverse transform takes +j in BF2II and the conjugate twiddle.

The bit-reversal buffer holds two banks of 256 spectra of 36 bits in one EBR. A block is read in natural bin order from the cycle after its last bin is written, while the next block fills the other bank. The reference memory (16 references of 256 bins) is read with the same bin count, and the reference of each block is the `lf_reference` that came with its first sample, so the reference switches at the first block of a line. The host writes the memory through `ref_we` at any time. The EBR read is undefined when the host writes the bin being read on the same edge, so the filter compares the two addresses and substitutes the written word for the read word two cycles later, at the multiplier's operand register, as the beam engines do for their weights.

## Block Tags and the Gate Ring

Every block is tagged on its first sample with its reference and its gate-ring base. A tag ring of eight entries has one write pointer and two read pointers, one for the filter and one for the gate writer. At most four blocks are in the lane at a time.

The gate buffer is a ring of 2,048 entries of {I, Q}. Time index n (127 to 255) of beam b in block j of a line is written to entry

    (64·line + 1032·j + 129·b + n - 127) mod 2048

where line is a 5-bit count of `line_start` pulses. The count is latched at block 0 of beam 0 for the writer and at `line_start` for the scheduler, so both sides agree for as long as the feed of a line starts before the next line starts. The 64-entry offset per line keeps block 0 of a line off the last gates of the previous line. With it the ring is free of overwrites down to a line spacing of about 20,100 cycles, which is below the 20,600-cycle floor of the trigger hold-off. Without it the limit would be about 22,550 cycles.

## Frame Bodies

A line waits in a pending slot from `line_start` until its first body and is then framed by a single sequencer, so two lines can be in flight. The sequencer issues each word four cycles ahead of `fb_data`, to cover the address register, the EBR read and its output register. Each gate frame reads one entry per beam and sends I and then Q. A `line_end_valid` report is taken by the oldest line that has none yet.

| Body | First word at (cycles after `line_start`) |
|---|---|
| Line start | T_GATE0 - 20 |
| Gate g | T_GATE0 + 20·g |
| Line end | T_GATE0 + 20·1024 |

## Latency

The lane latency is the number of cycles from a sample on `lf_*` to the gate-buffer write of the same stream position.

| Step | Cycles |
|---|---|
| Feed register | 1 |
| Forward FFT (255 in the delay lines, 44 in registers) | 299 |
| Bit reversal, reference read and multiply | 263 |
| Inverse FFT | 299 |
| Gate writer | 1 |
| Total | 863 |

With the transpose read latency L_TR of 4 cycles the lane takes 867 of the 950 cycles allowed. The last gate of block j of beam 7 is then written 86 cycles before the first frame body of block j.

## Resources and Timing

The out-of-context run uses `synth_ecp5 -nowidelut` and nextpnr-ecp5 with the static placer at 133 MHz (`make lane-ooc`).

| Resource | Count |
|---|---|
| MULT18X18D | 24 (11 in the forward transform, 9 in the inverse, 4 for the reference) |
| DP16KD | 30 (8 references, 4 gate buffer, 1 bit reversal, 10 FFT delay lines, 7 twiddle tables) |
| TRELLIS_DPR16X4 | 4 (block tags) |
| LUT4 / CCU2C / TRELLIS_FF | 2,847 / 1,492 / 7,622 |

| Seed | Fmax | TRELLIS_COMB |
|---|---|---|
| 1 | 152.0 MHz | 6,533 |
| 2 | 143.4 MHz | 6,533 |

The lane packed into 9,313 TRELLIS_COMB when the delay lines of 8 to 64 points were distributed RAM (152 TRELLIS_DPR16X4 with their read multiplexers) and the twiddles were folded from the octant table in LUTs. The twiddle tables of the three-multiplier stages each take a second EBR for `d - c` and `c + d`. The block counters of the BF2I, BF2II and twiddle stages reload through the registers' synchronous set and reset, and reset loads the same value as a first marker, because no position matters before the first marker after reset.

Yosys does not absorb registers into the MULT18X18D, so the multiplier runs between fabric registers. Each operand is registered twice, and the second register has the multiplier as its only load so that it can be placed beside it. Without that register the path from the operand adders through the multiplier reached 128.8 and 133.5 MHz on seeds 1 and 2. In the four-multiplier form every operand feeds two multipliers, so its second register is duplicated. Yosys merges identical registers, so one copy of each pair carries a synchronous reset that makes it differ. With one shared copy seed 2 reached 133.5 MHz.

## Tests

`make lane-test` checks the committed twiddle tables against their generator and the tables that Yosys builds against both, and runs two Verilator testbenches in `tb/unit/lane_dev` against a model written from the pseudo-code.

| Test | Content | Result |
|---|---|---|
| `fft_check.py` | Eight blocks per direction (impulses, full-scale constants that saturate, random, a tone, small noise, two pairs of full-scale chirps 200 samples apart) in two bursts with a 532-cycle gap | Both transforms bit-exact, latency 299 |
| `lane_check.py` | Three lines at spacings of 20,600 and 25,000 cycles, references 3 and 5, a reference rewritten during a line, three host writes on the edge that reads the same bin (bins 0, 77 and 255), line-end reports before and after the next line start | Every word of 3,078 bodies on its cycle, no word outside them, the three same-edge writes seen and their new words used |

`make lane-gls` runs `fft_check.py` on the Yosys netlists of both transforms in Icarus, with Yosys's models of the LUT, carry and flip-flop cells and the project's EBR and multiplier models (about 17 minutes on a loaded machine). Both transforms are bit-exact at gate level, and a netlist built with one stage 1 twiddle word of the forward transform one LSB off fails on forward blocks 2, 4 and 6. It is not part of `make ci`.

`make lane-faults` runs the checks on copies of the RTL with one planted fault each and fails if a check passes. Without the reference bypass `lane_check.py` fails (756 words wrong), with stage 2 of the forward transform narrowed to 17 bits `fft_check.py` fails on forward blocks 3, 4, 6 and 7, and with one twiddle word changed in the package `twiddle_rom_check.py` fails at that word. Each check was also seen to fail once with the rounding dropped in the complex multiplier and once with the per-line ring offset removed.
