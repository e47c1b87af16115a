# Place and route 05: release seeds without --timing-allow-fail

The design and floorplan of place and route 04 (RTL and constraints of commit 6235915), placed and
routed by `make pnr` on seeds 1, 3 and 4 side by side. `make pnr` gives neither
`--timing-allow-fail` nor `--lpf-allow-unconstrained`, so nextpnr stops with an error when a clock
misses.

```
make pnr SEED=1   # and 3 and 4
python3 flow/check_seeds.py build/pnr 1 2 3 4
```

```
check_seeds: seed 1: met, worst $glbnet$core.clk_proc 117.5 of 100.0 MHz
check_seeds: seed 2: no finished release run
check_seeds: seed 3: no finished release run
check_seeds: seed 4: met, worst $glbnet$core.clk_proc 116.9 of 100.0 MHz
```

Seed 1, the committed seed, and seed 4 met every clock and finished normally. Seed 1 gave exactly the
report of seed 1 in run 04. Seed 2 ran only in run 04, with the option given, where it met every clock.
Seed 3 was still in the router after 33 minutes, with clk_proc estimated at 92.54 MHz after placement
and a few hundred arcs in conflict; it is reported here as unfinished. `make bit SEED=1` packed the
routed seed 1 into a 1.0 MB compressed bitstream, which is not kept.

| Clock | Target (MHz) | Seed 1 | Seed 4 |
|---|---|---|---|
| clk_proc | 100.00 | 117.51 | 116.92 |
| clk_host | 125.00 | 155.76 | 150.24 |
| clk_osc | 25.00 | 151.98 | 177.30 |
| out_h_sclk | 120.00 | 205.34 | 202.22 |
| out_v_sclk | 120.00 | 212.99 | 184.77 |
| rx0 sclk | 120.02 | 160.26 | 157.08 |
| rx1 sclk | 120.02 | 172.00 | 174.95 |
| rx2 sclk | 120.02 | 171.23 | 176.15 |
| rx3 sclk | 120.02 | 197.90 | 166.75 |

The worst clk_proc path of seed 4 is the same kind as in run 04, the unregistered read of a receiver
FIFO into the alignment unit (8.55 ns, 5.05 ns of it the EBR output). The picture is that of seed 4.

What this run does not show: hold (nextpnr 0.11 does not report it), the 240 MHz edge clocks (only I/O
registers, no figure) and a classification of each clock-crossing path.
