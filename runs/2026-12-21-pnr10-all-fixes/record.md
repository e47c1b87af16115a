# Place and route 10: every clock met on seeds 1, 2 and 3

The RTL of commit 64ecca1 with the floorplan of run 08: the readout slices of run 09, the Ethernet
transmitter's input register and the host port's other timing changes, one reset register per soft reset
counter, the capture unit's sample compare registered ahead, the LUT reduction of the lanes and beamformers
with the unused carry outputs disconnected after synthesis, and the SDRAM and Ethernet receive soft reset
changes. `make pnr-seeds` on seeds 1 to 4 side by side, without `--timing-allow-fail`, on a machine shared
with a clean-clone CI run and the reset cases, so routing took 35 to 69 minutes a seed.

```
check_seeds: seed 1: met, worst $glbnet$core.clk_host 129.3 of 125.0 MHz
check_seeds: seed 2: met, worst $glbnet$core.clk_host 139.1 of 125.0 MHz
check_seeds: seed 3: met, worst $glbnet$core.clk_host 133.9 of 125.0 MHz
check_seeds: seed 4: missed, worst $glbnet$core.clk_host 123.6 of 125.0 MHz
Info: 	        TRELLIS_COMB:   45588/  83640    54%
```

| Clock | Target (MHz) | Run 09 seed 2 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_proc | 100.00 | 105.12 | 107.61 | 112.27 | 108.87 | 112.44 |
| clk_host | 125.00 | 116.18 | 129.32 | 139.12 | 133.92 | 123.61 |
| clk_sdram | 125.00 | 154.32 | 138.72 | 148.17 | 134.17 | 149.77 |
| rgmii_rxc | 125.00 | 145.43 | 193.65 | 177.15 | 182.15 | 186.50 |
| out_h_sclk | 120.00 | 193.69 | 181.29 | 182.58 | 181.13 | 176.12 |
| out_v_sclk | 120.00 | 188.11 | 178.92 | 177.53 | 182.78 | 171.23 |
| rx0 to rx3 sclk | 120.02 | 145.52 to 160.64 | 139.16 to 156.13 | 136.50 to 156.08 | 148.41 to 155.74 | 145.94 to 162.63 |
| clk_osc | 25.00 | 136.26 | 124.95 | 136.76 | 126.60 | 125.61 |

Seeds 1, 2 and 3 meet every clock, so the committed seed and two others pass the release rule, and the
bitstream of seed 1 packs (`make bit`, 1,333,174 bytes). Seed 4 misses clk_host by 1.1 % on the SDRAM
register bridge: the host master's held address at (68, 20) through the address decode and the bridge's
state to the load enable of its read data at (71, 17), 8.09 ns with 6.38 ns routing and 6 LUT levels. The
same bridge logic is the worst clk_host path of seed 1 (the ctrl bridge's time-out count to its read data,
7.73 ns), so a registered decode of the bridge's request is the next step for margin.

The worst paths of the other clocks on seed 1: clk_proc 9.29 ns in the capture unit (tap selection to the
lost-record count, 7.38 ns routing), clk_sdram 7.21 ns in the readout reader.

| Resource | Run 07 | Run 10 |
|---|---|---|
| TRELLIS_COMB | 55,487 | 45,588 |
| TRELLIS_FF | 44,896 | 44,949 |
| DP16KD | 85 | 115 |
| MULT18X18D | 96 | 96 |

| Region | Rows | Columns | LUT | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| lane_h | 53-93 | 2-66 | 5,759 | 7,515 | 30 | 24 |
| lane_v | 53-93 | 67-124 | 5,762 | 7,435 | 30 | 24 |
| beam_h | 22-45 | 2-62 | 2,311 | 3,463 | 8 | 24 |
| top (host port) | 2-25 | 2-124 | 6,806 | 6,850 | 6 | 0 |
| sdram | 2-25 | 40-90 | 2,740 | 1,826 | 1 | 0 |
| capture | 12-37 | 36-90 | 2,263 | 1,611 | 6 | 0 |

Region figures are those of seed 4. Not checked: hold (nextpnr 0.11 reports none), the 240 MHz edge clocks,
and a classification of the clock-crossing paths; the run's worst cross-domain figures are host to proc
9.47 ns from the register bridge's held address, which the bridge holds steady from before its request
until the acknowledge. The picture is
that of seed 1.
