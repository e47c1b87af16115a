# Place and route 12: registered bridge decode, every clock met on seeds 1, 2 and 3

The RTL of commit 6538caa with the floorplan of run 10: the register bridges decode the address of the
cycle before the request (the master sets it a cycle ahead), so their answer is steered only by registers;
the health records hold the last complete record in a third bank; the one 512 x 36 block RAM wrapper; and the
registers that the four-state run found without a defined value. `make pnr-seeds` on seeds 1 to 4 side by
side, without `--timing-allow-fail`, on a machine shared with line coverage, the out-of-context runs, a
clean-clone CI run and the gate-level bench, so routing took 30 to 108 minutes a seed.

```
check_seeds: seed 1: met, worst $glbnet$core.clk_host 136.6 of 125.0 MHz
check_seeds: seed 2: met, worst $glbnet$core.rx[3].port.sclk 126.7 of 120.0 MHz
check_seeds: seed 3: met, worst $glbnet$core.clk_proc 110.3 of 100.0 MHz
check_seeds: seed 4: missed, worst $glbnet$core.clk_host 94.9 of 125.0 MHz
Info: 	        TRELLIS_COMB:   45930/  83640    54%
```

| Clock | Target (MHz) | Run 10 seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_proc | 100.00 | 112.44 | 109.60 | 107.07 | 110.30 |
| clk_host | 125.00 | 123.61 | 136.61 | 143.06 | 144.89 |
| clk_sdram | 125.00 | 149.77 | 145.14 | 149.86 | 151.86 |
| rgmii_rxc | 125.00 | 186.50 | 174.31 | 171.94 | 189.36 |
| out_h_sclk | 120.00 | 176.12 | 193.42 | 192.94 | 195.96 |
| out_v_sclk | 120.00 | 171.23 | 193.95 | 181.88 | 196.66 |
| rx0 to rx3 sclk | 120.02 | 145.94 to 162.63 | 149.66 to 160.33 | 126.65 to 159.74 | 145.22 to 158.73 |
| clk_osc | 25.00 | 125.61 | 117.65 | 125.13 | 173.34 |

Seed 4 was stopped after 75 minutes of routing with 124,452 arcs still overused, to give its core to run 13,
so its line in check_seeds is the placer's estimate and not a routed figure. Seeds 1, 2 and 3 meet every
clock. clk_host, which seed 4 of run 10 missed in the SDRAM bridge's decode, now has 9 % to 16 % of margin,
and its worst paths are the command sender's queue (seed 1, 7.32 ns), the ctrl bridge's time-out count
(seed 2, 6.99 ns) and the Ethernet counters (seed 3, 6.90 ns). The worst clk_proc paths are the capture
unit's tap selection to its lost-record flag (seed 1, 9.12 ns with 7.21 ns routing), the dwell unit's read
index to the next PRT sequence (seed 2, 9.34 ns) and the return lane's bit index to its message words
(seed 3, 9.07 ns), each across more than 20 columns.

| Resource | Run 10 | Run 12 |
|---|---|---|
| TRELLIS_COMB | 45,588 | 45,930 |
| TRELLIS_FF | 44,949 | 44,986 |
| DP16KD | 115 | 115 |
| MULT18X18D | 96 | 96 |

The routed clock-crossing report (`make crossing-report`) was run on seeds 1 and 3 of this run. It found
that `capture_armed` left clk_proc as the OR of two registers, which can glitch low as a capture starts, on
its way into the SDRAM domain's synchronizer. Commit ab03c6d registers it, and run 13 places that RTL. The
host-to-proc paths from the ctrl bridge's held address into the register read multiplexer are 9.55, 9.98 and
9.69 ns on seeds 1 to 3. Not checked: hold (nextpnr 0.11 reports none) and the 240 MHz edge clocks. The
picture is that of seed 1.
