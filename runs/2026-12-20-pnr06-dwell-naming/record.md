# Place and route 06: dwell naming, dwell check and board-placed tick

The RTL of commit 33a492f with the constraints and floorplan of run 04, placed and routed by
`make pnr-seeds` on seeds 1 to 4 side by side, without `--timing-allow-fail`. Against run 05 the
control region gained the choice of the next trigger's dwell, the repeated PRT message, the
dwell-in-use check, the flags 7 to 9, the board-placed sample tick with its re-phase and
TICK_CONTROL, and the dwell-in-use bits through the receiver link ports.

```
make pnr-seeds
```

```
check_seeds: seed 1: met, worst $glbnet$core.clk_proc 114.9 of 100.0 MHz
check_seeds: seed 2: met, worst $glbnet$core.clk_proc 112.0 of 100.0 MHz
check_seeds: seed 3: met, worst $glbnet$core.clk_proc 115.2 of 100.0 MHz
check_seeds: seed 4: met, worst $glbnet$core.clk_proc 115.9 of 100.0 MHz
```

All four seeds met every clock and finished, so all four are reported for the first time. `make bit
SEED=1` packed seed 1 into a 1.0 MB compressed bitstream, which is not kept.

| Clock | Target (MHz) | Run 05 seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_proc | 100.00 | 117.51 | 114.94 | 112.04 | 115.23 | 115.86 |
| clk_host | 125.00 | 155.76 | 157.28 | 157.41 | 155.84 | 154.18 |
| clk_osc | 25.00 | 151.98 | 172.68 | 170.97 | 162.07 | 180.47 |
| out_h_sclk | 120.00 | 205.34 | 192.72 | 192.23 | 202.02 | 201.53 |
| out_v_sclk | 120.00 | 212.99 | 202.18 | 197.36 | 205.80 | 199.76 |
| rx0 sclk | 120.02 | 160.26 | 166.11 | 162.18 | 154.82 | 163.69 |
| rx1 sclk | 120.02 | 172.00 | 198.29 | 184.26 | 182.98 | 167.62 |
| rx2 sclk | 120.02 | 171.23 | 170.79 | 138.68 | 179.40 | 166.00 |
| rx3 sclk | 120.02 | 197.90 | 179.02 | 184.95 | 163.51 | 179.89 |

| Resource | Run 05 | This run |
|---|---|---|
| TRELLIS_COMB | 35,186 | 35,399 |
| TRELLIS_FF | 29,014 | 29,221 |
| DP16KD | 72 | 72 |
| MULT18X18D | 90 | 90 |

A first run of the dwell-naming RTL (commit aea219c, seed 1) met clk_proc at only 108.84 MHz. Its
worst path ran from the dwell queue level through the return lane's new message choice into the
load of the message words:

```
Source core.ctrl.u_dwell.level_TRELLIS_FF_Q_1.Q
...
Source core.ctrl.g_return[1].u_lane.words_TRELLIS_FF_Q_69.LSR
2.06 ns logic, 7.12 ns routing
```

Only that run's log and report were kept, not its placement picture. The lane now registers its
choice and its next word a cycle ahead (commit 3c87abf), because it
chooses only at word ends 128 cycles apart. Out of context at 133 MHz, dbf_ctrl then showed two more
slow paths before this run: the dwell-in-use code, whose modulo by 7 synthesized a divider (60.6 MHz),
and the fixed-phase write, which put a clamp, compare and subtract in front of the tick counter. The
code now folds octal digits and the fixed tick waits on a registered phase compare (commit 33a492f,
dbf_ctrl 132.6 MHz out of context).

The worst clk_proc paths of this run are of three kinds, all inside the control and alignment
regions:

- seed 1: the link's frame-index continuity compare into its state, 8.70 ns (6.58 ns routing)
- seed 2: the return lane's bit counter into the message word load, 8.93 ns (6.86 ns routing)
- seed 3: the cycle phase into the sample tick through the fixed-phase compare, 8.68 ns (6.22 ns
  routing)
- seed 4: the unregistered receiver FIFO read into the alignment unit, 8.63 ns, as in runs 04 and 05

The picture is that of seed 1.

What this run does not show: hold (nextpnr 0.11 does not report it), the 240 MHz edge clocks (only
I/O registers, no figure) and a classification of each clock-crossing path.
