# Place and route 04: acknowledgement registered, receiver FIFOs beside the alignment unit

The netlist of commit 6235915 (run 03 plus the registered acknowledgement in dbf_ctrl, the TRIGGER_PHASE
register and the declaration fix of that commit) with the floorplan of 15f9bdb, which places the four
receiver FIFOs in the alignment region. Seeds 1 and 2 ran side by side.

```
make pnr-explore SEED=1     # and SEED=2
```

## Result

Both seeds meet every clock. They are the first runs to do so.

| Clock | Target (MHz) | Run 01 | Run 02 | Run 03, seed 1 | Run 04, seed 1 | Run 04, seed 2 |
|---|---|---|---|---|---|---|
| clk_proc | 100.00 | 70.17 | 96.39 | 92.42 | 117.51 | 113.79 |
| clk_host | 125.00 | 130.41 | 85.17 | 151.17 | 155.76 | 133.48 |
| clk_osc | 25.00 | 196.27 | 182.35 | 177.62 | 151.98 | 148.19 |
| out_h_sclk | 120.00 | 182.05 | 192.98 | 184.43 | 205.34 | 191.94 |
| out_v_sclk | 120.00 | 220.22 | 211.64 | 212.27 | 212.99 | 185.70 |
| rx0 sclk | 120.02 | 181.19 | 188.79 | 157.51 | 160.26 | 167.03 |
| rx1 sclk | 120.02 | 182.68 | 180.67 | 175.69 | 172.00 | 167.00 |
| rx2 sclk | 120.02 | 175.50 | 183.55 | 184.67 | 171.23 | 178.28 |
| rx3 sclk | 120.02 | 176.49 | 192.01 | 176.87 | 197.90 | 154.92 |

The run used `--timing-allow-fail`, so that a miss would still be reported. The figures below are
those of seed 1. The release runs without that option (seeds 1, 3 and 4 of `make pnr`)
have their own record. Hold is not reported by this nextpnr version, and the 240 MHz edge clocks drive
only I/O registers, for which nextpnr gives no figure.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT) | 35,186 | 83,640 | 42% |
| TRELLIS_FF | 29,014 | 83,640 | 35% |
| TRELLIS_RAMW | 358 | 10,455 | 3% |
| DP16KD (EBR) | 72 | 208 | 35% |
| MULT18X18D | 90 | 156 | 58% |
| EHXPLLL, CLKDIVF | 4, 4 | 4, 4 | 100% |
| ECLKSYNCB | 6 | 10 | 60% |

| Region | Rows | Columns | FF | EBR | MULT |
|---|---|---|---|---|---|
| beam_h | 22-45 | 2-62 | 2,914/10,736 | 8/27 | 24/27 |
| beam_v | 22-45 | 67-124 | 2,718/10,208 | 8/24 | 24/24 |
| transpose_h | 41-52 | 2-62 | 324/5,368 | 8/27 | 0 |
| transpose_v | 41-52 | 67-124 | 324/5,104 | 8/24 | 0 |
| align (with the receiver FIFOs) | 38-56 | 40-86 | 2,455/6,768 | 8/20 | 0 |
| ctrl | 34-58 | 30-96 | 1,544/11,792 | 0 | 0 |
| lane_h | 53-93 | 2-66 | 7,872/19,760 | 15/56 | 21/28 |
| lane_v | 53-93 | 67-124 | 7,949/17,632 | 15/48 | 21/24 |
| out_h, out_v | 66-93 | 2-34, 92-124 | 94 each | 1 each | 0 |
| rx0 to rx3 | edge columns | | 387 each | 0 | 0 |
| top | 2-21 | 2-124 | 444/18,696 | 0 | 0 |

Every register, EBR and multiplier lies in its region, except five alignment and two rx0/rx1 cells.
The clock cells and PLLs are placed as in run 01.

## Worst paths

```
Info:   clk-to-q  5.05  5.05 Source core.rx[0].port.fifo.memory.0.0.DOB17
Info:    routing  1.10  6.14 Net core.rxf_data[35] (82,46) -> (82,47)
Info:      logic  0.21  6.35 Source core.ctrl.u_align.g_link[0].u_link.header_..._C_LUT4_Z.F
Info:    routing  0.87  7.22 Net core.ctrl.u_align.g_link[0].u_link.header_..._C[2] (82,47) -> (79,48)
Info:      setup  0.00  8.51 Source core.ctrl.u_align.g_link[0].u_link.flagged_TRELLIS_FF_Q.DI
Info: 5.67 ns logic, 2.84 ns routing
```

The worst clk_proc path is now the FIFO read next to the alignment unit, at 8.51 ns against 10 ns.
Two thirds of it is the EBR's unregistered output. The worst rx sclk path is 6.24 ns in the rx0
deframer against 8.33 ns. The FIFO write data now cross from the edge columns to row 46 at 120 MHz,
and none of them is the worst sclk path.

## Clock crossings

Worst routed path of each pair of clocks. Each crossing is synchronized or handshaken in the RTL; this
table bounds the routed delays and does not classify each path, which is the open crossing report of
the release.

| From | To | Worst routed path (ns) |
|---|---|---|
| clk_host | clk_proc | 8.47 (register bus held address to the descriptor staging register) |
| clk_proc | clk_host | 3.67 |
| clk_proc | out_h_sclk, out_v_sclk | 6.85, 6.99 |
| out_h_sclk, out_v_sclk | clk_proc | 2.29, 2.09 |
| rx0 to rx3 sclk | clk_proc | 3.72 to 4.85 |
| clk_proc | rx0 to rx3 sclk | 3.04 to 3.88 |
| clk_osc | clk_proc, rx sclk | 1.09, 1.80 to 2.82 |
| rx sclk | clk_host, clk_osc | 1.05 to 2.25 |

The register bus data are held for at least two clk_proc cycles before the synchronized request uses
them, so 8.47 ns is within the 18 ns that the handshake allows.
