# Place and route 03: regions chosen by registers only

Same netlist as run 02 (commit d73069d). The floorplan of commit dfac1bf lets only flip-flops,
distributed RAM, EBRs and multipliers decide the region of a packed group, and leaves groups of LUTs
alone to the placer. Seeds 1 and 3 ran side by side.

```
make pnr-explore SEED=1     # and SEED=3
```

## Result

| Clock | Target (MHz) | Run 02, seed 1 | Run 03, seed 1 | Run 03, seed 3 |
|---|---|---|---|---|
| clk_proc | 100.00 | 96.39 | 92.42 | 91.20 |
| clk_host | 125.00 | 85.17 | 151.17 | 155.16 |
| clk_osc | 25.00 | 182.35 | 177.62 | 172.41 |
| out_h_sclk | 120.00 | 192.98 | 184.43 | 194.29 |
| out_v_sclk | 120.00 | 211.64 | 212.27 | 187.06 |
| rx0 to rx3 sclk | 120.02 | 180.67 to 192.01 | 157.51 to 184.67 | 159.39 to 193.61 |

Every register, EBR and multiplier of each region was placed inside it (one exception in rx1). The LUT
column of the run summary counts LUTs by name, and the names no longer decide their placement.

| Region | LUT by name | FF | EBR | MULT |
|---|---|---|---|---|
| beam_h | 3,152 | 2,914/10,736 | 8/27 | 24/27 |
| beam_v | 3,150 | 2,718/10,208 | 8/24 | 24/24 |
| align | 2,406 | 1,902/6,768 | 4/20 | 0 |
| ctrl | 2,202 | 1,512/11,792 | 0 | 0 |
| lane_h | 8,371 | 7,872/19,760 | 15/56 | 21/28 |
| lane_v | 8,375 | 7,949/17,632 | 15/48 | 21/24 |

## Cause

clk_host now meets 125 MHz with 21% to spare. The worst clk_proc path is the same on both seeds:

```
Info:   clk-to-q  5.05  5.05 Source core.rx[1].port.fifo.memory.0.0.DOB17
Info:    routing  1.10  6.14 Net core.rxf_data[71] (109,46) -> (109,47)
Info:      logic  0.21  6.35 Source core.ctrl.header_valid_LUT4_Z_C_LUT4_Z.F
Info:    routing  1.79  8.14 Net core.ctrl.header_valid_LUT4_Z_C[2] (109,47) -> (86,47)
Info:      logic  0.21  8.35 Source core.ctrl.header_valid_LUT4_Z.F
Info:    routing  2.47  10.82 Net core.ctrl.header_valid[1] (86,47) -> (57,38)
Info:      setup  0.00  10.82 Source core.ctrl.u_dwell.view_TRELLIS_FF_Q_16.CE
Info: 5.46 ns logic, 5.36 ns routing
```

The receiver FIFO reads its EBR without the output register, and the word leaves the array 5.05 ns
after the clock. The dwell unit decoded the acknowledgement from it without a register, and the FIFO
sits at the die edge, 50 columns from the dwell unit. The alignment unit takes the same word after one
LUT and 30 to 40 columns of routing, so it is the next path in line.

## Fix for the next run

The acknowledgement and its header strobe are registered in dbf_ctrl (one cycle more before the dwell
unit sees an acknowledgement, which the dwell rules do not notice), and the four receiver FIFOs are
placed in the alignment region, so that the unregistered EBR output is read next to its reader. Their
write side then crosses the die at 120 MHz with a register on each side of the route.
