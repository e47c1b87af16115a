# Place and route 13: every clock met on seeds 1 to 4, crossings classified

The RTL of commit ab03c6d, which is run 12's RTL with `capture_armed` leaving clk_proc from a register, and the
floorplan of run 10. `make pnr-seeds` on seeds 1 to 4 side by side, without `--timing-allow-fail`, on a
machine shared with run 12's last seed, a clean-clone CI run and the gate-level bench, so routing took 48 to
71 minutes a seed.

```
check_seeds: seed 1: met, worst $glbnet$core.clk_host 135.4 of 125.0 MHz
check_seeds: seed 2: met, worst $glbnet$core.clk_proc 109.2 of 100.0 MHz
check_seeds: seed 3: met, worst $glbnet$core.clk_proc 108.4 of 100.0 MHz
check_seeds: seed 4: met, worst $glbnet$core.clk_proc 106.2 of 100.0 MHz
Info: 	        TRELLIS_COMB:   45930/  83640    54%
crossing-report: 4302 paths in 164 crossings, 0 failures (each seed)
```

| Clock | Target (MHz) | Run 12 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_proc | 100.00 | 109.60 | 109.47 | 109.24 | 108.39 | 106.18 |
| clk_host | 125.00 | 136.61 | 135.37 | 139.45 | 138.68 | 144.65 |
| clk_sdram | 125.00 | 145.14 | 146.54 | 159.08 | 159.44 | 154.82 |
| rgmii_rxc | 125.00 | 174.31 | 179.60 | 167.03 | 166.06 | 164.64 |
| out_h_sclk | 120.00 | 193.42 | 188.04 | 192.98 | 206.44 | 196.31 |
| out_v_sclk | 120.00 | 193.95 | 190.62 | 181.62 | 192.86 | 189.14 |
| rx0 to rx3 sclk | 120.02 | 149.66 to 160.33 | 138.89 to 163.29 | 148.54 to 160.80 | 148.02 to 160.64 | 151.08 to 160.88 |
| clk_osc | 25.00 | 117.65 | 127.13 | 121.88 | 119.85 | 120.18 |

All four seeds meet every clock, which no earlier recorded run with the host port and capture units showed, and
the bitstream of seed 1 packs (`ecppack --compress`, 1,341,336 bytes). clk_proc keeps 6 % to 9 % of margin.
Its worst paths run from a receiver FIFO's block RAM into the alignment unit's flag logic (seed 1, 9.13 ns),
through the capture unit's marker and lost-record logic (seeds 2 and 4, 9.15 and 9.42 ns) and across the
return lane's message words (seed 3, 9.23 ns, 63 columns). clk_host's worst paths are in the MDIO read data
(seed 1, 7.39 ns with 6.51 ns routing from column 105 to column 24) and the Ethernet transmitter.

| Resource | Run 12 | Run 13 |
|---|---|---|
| TRELLIS_COMB | 45,930 | 45,930 |
| TRELLIS_FF | 44,986 | 44,987 |
| DP16KD | 115 | 115 |
| MULT18X18D | 96 | 96 |

`make crossing-report` classifies every path between clocks on each seed: 4,302 paths in 164 crossings of
58 table lines, no failure. The tightest lines are the output FIFO flush into out_h_sclk (7.29, 7.33, 7.16 and
7.47 ns against 7.97 ns on seeds 1 to 4) and the ctrl bridge's held address into the register read
multiplexer (9.41, 9.15, 8.94 and 9.20 ns against 11.23, 11.30, 10.97 and 10.72 ns, one clk_proc period plus
that bridge's own request routing). `capture_armed` now crosses with no logic (1.63 to 1.91 ns). On run 12 the
same report fails on seeds 1 to 3 only on `capture_armed`.

Not checked: hold (nextpnr 0.11 reports none), the 240 MHz edge clocks, clock skew inside the global
networks, which the routed dump gives as zero. The picture is that of seed 1.
