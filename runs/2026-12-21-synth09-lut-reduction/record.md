# Synthesis and pack 09: LUT reduction in the lanes, beamformers and receiver delay control

The RTL of commit 0d98dbc with the lane, beamformer and receiver delay-control changes of commit f63a588,
synthesized and packed alone (`make synth pack` in a clean export of the commit with the changed
files copied over), against the same export without them.

```
before: Info:         TRELLIS_COMB:   55457/  83640    66%
after:  Info:         TRELLIS_COMB:   47149/  83640    56%
after, unused carry outputs disconnected: Info:         TRELLIS_COMB:   45403/  83640    54%
```

The 4,767 LUTs that run 07 could not name are the carry feed-in and feed-out cells that nextpnr's
packer adds (`$nextpnr_CCU2C_*`, 4,664 TRELLIS_COMB in the baseline). Every carry chain gets one
feed-in for its constant carry input, and a feed-out follows every chain whose last carry output is
connected, also when that net has no load. 1,040 of them were of the second kind in the baseline
and 873 after the changes.

| Unit | Before | After |
|---|---|---|
| Compression lanes | 18,405 | 12,873 |
| Beamforming arrays | 7,476 | 5,012 |
| Receiver delay control | 812 | 522 |
| Receiver eye search | 4,705 | 4,692 |
| Other units, RTL unchanged | 24,059 | 24,050 |
| Total | 55,457 | 47,149 |
| EBR | 85 | 115 |
| MULT18X18D | 96 | 96 |
| TRELLIS_FF | 44,896 | 44,316 |

Units are counted by cell name, with each packer carry cell counted for the chain it joins, so the
rows differ from those of run 07. The other units move by a few dozen LUTs between the runs because
ABC maps the whole image at once.

The lanes lost their distributed RAM delay lines (152 TRELLIS_DPR16X4 and their read multiplexers
each) to 8 more EBRs each, the octant twiddle logic to 7 EBR tables each (with d - c and c + d
for the three-multiplier products), one rounding adder per BF2II and the block counters' load
multiplexers. The beamformers start each accumulation at 2^14 through the registers' set and
reset, which removes the rounding adders and the accumulator multiplexers.

One seed was placed and routed as an exploration (`make pnr-explore SEED=1` with the unused carry
outputs disconnected, `--timing-allow-fail`, floorplan unchanged), in 88 minutes on a shared machine:

```
Info: Max frequency for clock          '$glbnet$core.clk_sdram': 147.08 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$core.clk_proc': 114.39 MHz (PASS at 100.00 MHz)
Warning: Max frequency for clock           '$glbnet$core.clk_host': 117.44 MHz (FAIL at 125.00 MHz)
```

| Clock | Target (MHz) | Run 08 seed 1 | This run, seed 1 |
|---|---|---|---|
| clk_proc | 100.00 | 115.78 | 114.39 |
| clk_host | 125.00 | 122.88 | 117.44 |
| clk_sdram | 125.00 | 141.72 | 147.08 |
| rgmii_rxc | 125.00 | 173.52 | 172.95 |
| out_h_sclk | 120.00 | 192.90 | 170.50 |
| out_v_sclk | 120.00 | 195.12 | 179.92 |
| rx0 to rx3 sclk | 120.02 | 143.20 to 157.65 | 143.14 to 158.45 |

The placed design has 45,403 TRELLIS_COMB, 44,316 TRELLIS_FF, 115 DP16KD and 96 MULT18X18D.
clk_host still misses on the host port's address path, the known issue of runs 07 and 08, and
the other clocks pass. Seeds 2 to 4 were not run, and the image without the carry output step was
not placed.

Not checked in this run: hold, the 240 MHz edge clocks and a classification of the clock-crossing
paths.
The picture is that of the exploratory seed.
