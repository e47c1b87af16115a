# Beamforming array, transpose and lane feed

`dbf_beam` is instantiated once per polarization. Eight beam engines share the registered element bus, each writes one beam sample per sample period into its own 512-sample circular buffer, and the lane feed reads the buffers back as overlap-save blocks on the fixed line schedule.

| Module | Contents |
|---|---|
| `dbf_beam` | Element bus and host port registers, engines, transpose, lane feed |
| `dbf_beam_engine` | Weight memory, three-multiplier complex MAC, rounding |
| `dbf_beam_transpose` | Eight buffers and the pipelined 8-to-1 read multiplexer |
| `dbf_beam_feed` | Two line slots, read address generation, lf side band |
| `dbf_beam_ebr` | 512 x 32 on one clock, an instance of the common `dbf_ebr_512x36` (PDPW16KD) |
| `dbf_beam_mult` | MULT18X18D, signed, with input, pipeline and output registers |

## Ports

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `eb_valid`, `eb_index` | in | 1, 4 | Element bus, elements 0 to 15 of one sample on 16 consecutive cycles |
| `eb_i`, `eb_q` | in | 16 | Element sample |
| `eb_addr`, `eb_wset` | in | 9, 5 | Transpose address and weight set, constant over the 16 elements |
| `wt_we`, `wt_addr`, `wt_data` | in | 1, 12, 32 | Weight write, address {beam, set, element}, data {I, Q} |
| `line_start` | in | 1 | One pulse per line |
| `line_ctx`, `line_base` | in | struct, 9 | Valid with `line_start`; only `line_ctx.reference` is used |
| `lf_valid`, `lf_first`, `lf_last` | out | 1 | Lane feed strobes, first on sample 0 and last on sample 255 of a block |
| `lf_i`, `lf_q` | out | 16 | Beam sample |
| `lf_beam`, `lf_block`, `lf_reference` | out | 3, 3, 4 | Beam, block and the line's reference |

Every strobe is low in reset and the line slots are idle. The EBR contents are not cleared.

## Beam engine

The element is x = a + jb (`eb_i`, `eb_q`) and the weight is w = c + jd (`wt_data[31:16]`, `wt_data[15:0]`). The product uses three multipliers:

| Multiplier | Operands | Product |
|---|---|---|
| common | c (16 bits), a + b (17 bits) | k = c(a + b) |
| real | b (16 bits), c + d (17 bits) | re = k - b(c + d) |
| imaginary | a (16 bits), d - c (17 bits) | im = k + a(d - c) |

Every operand fits 18 bits signed and every product 33 bits. The accumulator is 37 bits wide. With all elements and weights at -32768 in both parts, each imaginary product is 2^31 and the sum of 16 is 2^35, which needs 37 bits signed. The result is `sat(round(acc, 15), 16)` for I and Q. The accumulator starts at 2^14 instead of 0, so round(acc, 15) = `acc[36:15] + acc[14]` is the truncation `acc[36:15]` of the biased sum, and the saturation tests the seven bits above bit 15 for a common sign.

The start value is loaded through the synchronous set and reset of the accumulator registers on the edge where the first element of a sample enters stage 8, so no multiplexer sits in front of the adder. The element that leaves stage 8 on that edge, the last of the previous sample or of one that was cut short, is lost to the accumulator, so the adder output is also registered every cycle (`total_9`) and the rounded result is taken from there.

An engine writes a beam sample only after it has seen indices 0 to 15 on 16 consecutive valid cycles. A sample that starts late, skips an index or has a gap is dropped, and the buffer keeps its previous word at that address. The write strobe is high 12 cycles after the cycle in which element 15 is on the bus, and the buffer is written at the end of that cycle.

The weight memory is one EBR per engine, read at {`eb_wset`, `eb_index`} and written by the host through the second port while the array runs. A host write on `wt_*` in cycle tw is used by an element on `eb_*` in cycle tr when tw is not later than tr. When the write and the read meet on one address on the same edge, the EBR read is undefined, so the engine substitutes the written word two cycles later.

## Transpose and lane feed

Each beam has one PDPW16KD with REGMODE "OUTREG". The read address goes to all eight buffers, and the multiplexer selects on beam bit 0 in its first stage and on bits 2 and 1 in its second.

For a line whose `line_start` is high in cycle s, sample i (0 to 255) of block j of beam b is read at address (`line_base` + 129j + i) mod 512 and appears on `lf_*` in cycle

    s + T_READ + 2580j + 256b + i + L_TR,   L_TR = 4

The read request register is loaded in the cycle s + T_READ + 2580j + 256b + i, and L_TR covers the EBR address and output registers and the two multiplexer stages after it.

Each `line_start` takes the next of two slots in turn. The last read of a line is 27,507 cycles after its `line_start` and the first read of the next line is 7,400 cycles after its own, so the reads of two lines never meet while line starts are at least 20,108 cycles apart, which the trigger hold-off of at least 20,600 cycles guarantees. If they did meet, slot 0 would be read, and a third `line_start` while both slots are busy takes over the older line's slot.

A buffer holds 512 samples. A sample must therefore be written before it is read and read before the sample 512 periods later overwrites it. With the line schedule above, the peak span between the oldest and newest sample in use is about 450 samples.

## Implementation

Out-of-context place and route of one `dbf_beam` (`make beam-ooc`, synth_ecp5 -nowidelut, nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 133, seed 1):

| Figure | Value |
|---|---|
| Fmax (clk) | 206.5 MHz against 133 MHz (seeds 2 and 3: 192.9 and 218.4 MHz) |
| LUTs placed (TRELLIS_COMB) | 2,988 |
| Flip-flops | 3,875 |
| EBR | 16 |
| MULT18X18D | 24 |

Before the rounding moved into the start value of the accumulator and the start value into the registers' set and reset, the unit placed 3,990 LUTs and 3,255 flip-flops and reached 181.1 MHz on seed 1. Each engine now has two 22-bit registers more (`total_9`) and one 22-bit adder and one 37-bit multiplexer less per part.

The first attempt inferred the multipliers with fabric registers on both sides and reached 128 MHz, limited by the 3.5 ns combinational multiplier and the route from a shared operand register to a distant DSP. With the three internal multiplier registers on, the critical path moved to the accumulator carry chain.

Yosys merges registers that are identical in every engine (the element delay line, a + b and the control pipeline), so one register drives the same operand of all eight engines. This is harmless out of context, but with the engines spread across the beamformer region these nets are long, and keeping per-engine copies is the first remedy if the full design misses timing there.

The PDPW16KD output order is not settled. nextpnr connects DO[17:0] to DOB, while Yosys reads inferred 36-bit memories as {DOB, DOA}. If silicon shows I and Q halves exchanged, `rtl/common/dbf_ebr_512x36.sv`, which every 512 x 36 memory of the design instantiates, is the one place to change.

## Tests

| Target | What runs | Result |
|---|---|---|
| `beam-lint` | Verilator -Wall, waivers with reasons in `dbf_beam.vlt` | no warnings |
| `beam-test` | Two seeds of 105,923 cycles each, exact integer model in Python | 40,568 engine writes and 65,536 lane feed cycles per seed, no mismatch |
| `beam-fourstate` | Icarus, reset and the first reads of one line (8,619 cycles) | no unknown control output |
| `beam-mutants` | Nine planted RTL faults, each run against seed 1 | all nine caught |
| `beam-ooc` | Place and route as above, fails below 133 MHz or on a wrong EBR or multiplier count | passes |

The stimulus covers weight sets with full-scale, small and corner values, element samples at every scale, saturation in both directions, rounding ties, the 2^35 accumulator corner, about 400 host writes aimed at the cycle of an engine read or the cycle either side (about 250 on the same cycle), dropped samples, samples cut short after ten elements with the next sample on the following cycle, and whole samples that end on the cycle before the next one starts. The four lines start at the minimum PRT, at the minimum hold-off and at the 20,108-cycle spacing where the reads of two lines are back to back. `beam-test` also checks that the model rejects a copy of each output file with one bit flipped.
