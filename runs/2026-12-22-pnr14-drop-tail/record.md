# Place and route 14: the dropped link's tail and the clock frequency gate

The RTL of commit 6a3ad33, in which a live link dropped at a trigger (flag 8) keeps writing its frames up to
its flagged header of that trigger, so the line before keeps its last samples. The flow of f474ba4: the
synthesized netlist is stripped and renamed into place inside the synthesis stage, so the four seeds only
read it, and `check_seeds.py` calls a seed met only when its log shows every clock constrained and timed
at the specification's frequency (`flow/check_clocks.py`). Floorplan of run 10. `make pnr-seeds` on seeds 1
to 4 side by side, without `--timing-allow-fail`, on a machine shared with the gate-level bench, the
full-length case, coverage and a clean-clone CI run, so the seeds took 60, 121, 103 and 68 minutes.

```
check_synth: LUT4 27562, registers 45107, EBR 115, MULT18X18D 96
check_seeds: seed 1: met, worst $glbnet$core.clk_host 137.3 of 125.0 MHz
check_seeds: seed 2: met, worst $glbnet$core.clk_proc 107.5 of 100.0 MHz
check_seeds: seed 3: met, worst $glbnet$core.clk_host 137.0 of 125.0 MHz
check_seeds: seed 4: met, worst $glbnet$core.clk_host 134.6 of 125.0 MHz
Info: 	        TRELLIS_COMB:   45991/  83640    54%
crossing-report: 4302 paths in 164 crossings, 0 failures (each seed)
```

| Clock | Target (MHz) | Run 13 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_proc | 100.00 | 109.47 | 110.31 | 107.52 | 109.81 | 108.27 |
| clk_host | 125.00 | 135.37 | 137.29 | 139.24 | 137.01 | 134.55 |
| clk_sdram | 125.00 | 146.54 | 137.78 | 137.16 | 148.19 | 147.71 |
| rgmii_rxc | 125.00 | 179.60 | 183.96 | 201.78 | 192.34 | 199.32 |
| out_h_sclk | 120.00 | 188.04 | 166.83 | 186.71 | 187.76 | 180.80 |
| out_v_sclk | 120.00 | 190.62 | 189.97 | 177.71 | 185.05 | 179.86 |
| rx0 to rx3 sclk | 120.02 | 138.89 to 163.29 | 149.52 to 164.26 | 144.53 to 153.87 | 143.76 to 165.34 | 136.37 to 152.58 |
| clk_osc | 25.00 | 127.13 | 177.02 | 126.94 | 115.73 | 125.20 |

All four seeds meet every clock, and `check_clocks.py` finds every clock of the specification's table
constrained at its frequency (the four forwarded receiver clocks and their eclk copies at 240 MHz, the
receiver sclk at 120.02 MHz, which is 120 MHz after nextpnr's rounding of the 240 MHz period, and the
PLL outputs) and the ten clocks with register paths timed at it. The bitstream of seed 1 packs
(`ecppack --compress`, 1,338,796 bytes). clk_proc keeps 7.5 % to 10.3 %. Its worst paths run from a
receiver FIFO entry into the alignment unit's line mask (seed 1, 9.07 ns) and flag logic (seed 4,
9.24 ns from the FIFO's block RAM), and through the capture unit's lost-record count (seeds 2 and 3, 9.30
and 9.11 ns). clk_host's worst paths are the host reset into the soft reset clear at the far edge (seeds 1
and 2, 7.28 and 7.18 ns, 6.5 to 6.6 ns of routing), the Ethernet counters (seed 3) and the transmitter's
CRC (seed 4).

| Resource | Run 13 | Run 14 |
|---|---|---|
| TRELLIS_COMB | 45,930 | 45,991 |
| TRELLIS_FF | 44,987 | 44,987 |
| DP16KD | 115 | 115 |
| MULT18X18D | 96 | 96 |

The 61 LUTs are the new LEAVING state of the four link state machines.

`make crossing-report` passes on every seed with 4,302 paths in 164 crossings. The tightest lines are the
output FIFO flush into out_h_sclk (6.68, 7.71, 7.44 and 7.17 ns against 7.97 ns on seeds 1 to 4) and the
ctrl bridge's held address into the register read multiplexer (9.75, 9.68, 9.38 and 9.51 ns against 10.94,
11.38, 10.70 and 10.77 ns, one clk_proc period plus that bridge's own request routing). On seeds 1 and 2
the held address needs that credit: one clk_proc period less setup is 9.64 ns.

Not checked: hold (nextpnr 0.11 reports none), the 240 MHz edge clocks, which carry only I/O register
paths and get no figure, and clock skew inside the global networks, which the routed dump gives as zero.
The picture is that of seed 1.
