# Place and route 01: first full-size run with the floorplan

The whole design as built at commit 21455ad (receiver link ports, alignment, dwell control, both
beamforming arrays, transposes, compression lanes and output links; the Ethernet host port, capture and
SDRAM controller and health unit are not built, and a bring-up register port on the RGMII pins drives
the register bus) was synthesized with `synth_ecp5 -nowidelut` and placed and routed once on the
LFE5U-85F-7 CABGA554 with the floorplan of commit 52b5f28.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json dbf_top.json \
  --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --placer static --seed 1 \
  --pre-place constraints/floorplan.py --post-route flow/dump_placement.py \
  --report report.json --timing-allow-fail
```

`--timing-allow-fail` was given so that the run records every clock. It is an exploratory run, not a
release run. Placement took 256 s of simulated annealing after the analytic stage, and the whole run
24 minutes on one core.

## Result

Every clock cell and PLL placed. clk_proc missed 100 MHz, and every other clock met its target.

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| clk_proc | 100.00 | 70.17 | missed |
| clk_host | 125.00 | 130.41 | met |
| clk_osc | 25.00 | 196.27 | met |
| out_h_sclk | 120.00 | 182.05 | met |
| out_v_sclk | 120.00 | 220.22 | met |
| rx0 sclk | 120.02 | 181.19 | met |
| rx1 sclk | 120.02 | 182.68 | met |
| rx2 sclk | 120.02 | 175.50 | met |
| rx3 sclk | 120.02 | 176.49 | met |

The 240 MHz edge clocks drive only IDDRX2F and ODDRX2F cells and carry no fabric paths, so nextpnr
reports no figure for them. Hold was not reported by this nextpnr version and is unchecked.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT) | 34,861 | 83,640 | 42% |
| TRELLIS_FF | 28,184 | 83,640 | 34% |
| DP16KD (EBR) | 72 | 208 | 35% |
| MULT18X18D | 90 | 156 | 58% |
| EHXPLLL | 4 | 4 | 100% |
| CLKDIVF | 4 | 4 | 100% |
| ECLKSYNCB | 6 | 10 | 60% |
| TRELLIS_IO | 110 | 365 | 30% |

## Clock cells (DR-04)

| Cell | Site | Drives |
|---|---|---|
| pll_proc | X1/Y4 EHXPLL_UL | clk_proc, from the clk_ref input pin A2 of that corner |
| pll_host | X125/Y4 EHXPLL_UR | clk_host, clk_sdram, SDRAM pin clock, TXC |
| pll_out_h | X2/Y94 EHXPLL_LL | bank 6 ECLK0 (output link H) and out_h_sclk |
| pll_out_v | X124/Y94 EHXPLL_LR | bank 3 ECLK0 (output link V) and out_v_sclk |
| rx0 ECLKSYNCB, CLKDIVF | X126/Y46 | bank 2 ECLK0 |
| rx1 ECLKSYNCB, CLKDIVF | X126/Y47, X126/Y46 | bank 3 ECLK1 |
| rx2 ECLKSYNCB, CLKDIVF | X0/Y47, X0/Y46 | bank 6 ECLK1 |
| rx3 ECLKSYNCB, CLKDIVF | X0/Y46 | bank 7 ECLK0 |

```
Info: Promoted 'core.out_h.eclk' to bank 6 ECLK0.
Info: Promoted 'core.out_v.eclk' to bank 3 ECLK0.
Info: Promoted 'core.rx[0].port.eclk' to bank 2 ECLK0.
Info: Promoted 'core.rx[1].port.eclk' to bank 3 ECLK1.
Info: Promoted 'core.rx[2].port.eclk' to bank 6 ECLK1.
Info: Promoted 'core.rx[3].port.eclk' to bank 7 ECLK0.
```

Each output PLL reaches its bank's edge clock through dedicated routing, and the two receivers of each
side use opposite edge clock indices. The phase of out_sclk at the ODDRX2F cells against the edge clock
was checked only in simulation, with the behavioural PLL model.

## Floorplan regions

Cells of each region's own units against the sites inside its rectangle. The picture shows beamformer H
in red, beamformer V in blue, lane H in orange, lane V in cyan, control in green, link ports in purple
and output links in brown, on the DSP rows (10, 34, 58) and EBR rows (22, 46, 70, 82) drawn in grey.

| Region | Rows | Columns | LUT | FF | EBR | MULT |
|---|---|---|---|---|---|---|
| beam_h | 22-45 | 2-62 | 3,152/10,736 | 2,926/10,736 | 8/27 | 24/27 |
| beam_v | 22-45 | 67-124 | 3,150/10,208 | 2,706/10,208 | 8/24 | 24/24 |
| transpose_h | 41-52 | 2-62 | 451/5,368 | 324/5,368 | 8/27 | 0 |
| transpose_v | 41-52 | 67-124 | 450/5,104 | 324/5,104 | 8/24 | 0 |
| align | 38-56 | 40-86 | 2,157/6,768 | 1,832/6,768 | 4/20 | 0 |
| lane_h | 53-93 | 2-66 | 8,338/19,760 | 7,872/19,760 | 15/56 | 21/28 |
| lane_v | 53-93 | 67-124 | 8,345/17,632 | 7,949/17,632 | 15/48 | 21/24 |
| out_h | 66-93 | 2-34 | 125/6,864 | 94/6,864 | 1/28 | 0 |
| out_v | 66-93 | 92-124 | 125/6,864 | 94/6,864 | 1/26 | 0 |
| rx0 to rx3 | edge columns | | 579 to 609 each | 524 each | 1 each | 0 |
| top | 2-21 | 2-124 | 3,001/18,696 | 1,952/18,696 | 0 | 0 |

The transpose of each polarization sits on EBR row 46 below its engines, with one buffer per beam, and
no transpose memory is shared between polarizations.

## Failing path and cause

```
Info:   clk-to-q  0.46  0.46 Source core.ctrl.u_dwell.level_TRELLIS_FF_Q_2.Q
Info:    routing  1.61  3.01 Net core.ctrl.u_dwell.commit_ok_LUT4_Z_D[3] (60,17) -> (77,19)
Info:    routing  1.89  7.36 Net core.ctrl.u_regs.pbus_status_..._Z[3] (83,19) -> (109,21)
Info:    routing  6.32  13.90 Net core.rx[0].port.resync_TRELLIS_FF_Q_LSR (109,21) -> (14,53)
Info:      setup  0.36  14.25 Source core.rx[2].port.resync_TRELLIS_FF_Q.LSR
Info: 2.06 ns logic, 12.19 ns routing
```

The register decode in the top region drives the resync flip-flops of all four link ports, at the left
and right edges, through one shared reset term, so one net crosses the die. The control unit in the
top region is also 20 to 40 rows from the alignment unit it feeds, and the line events, weight writes
and reference writes leave it unregistered towards the beamformers and lanes. nextpnr reports only the
worst path of each clock, so the paths behind this one are not known from this run.

The clk_host to clk_proc crossing of the register bus bridge shows 23.5 ns from the held address to the
same resync flip-flop. That crossing is a handshake whose data is stable for two clk_proc cycles before
it is used, so its routed delay must stay below about 18 ns; here it does not.

## Fix for the next run

- Move the dwell scheduler, register decode and return lanes into a central control region around the
  alignment unit, and keep only the register bus bridge and host status block (clk_host) in the top
  region.
- Register the line events and the weight, reference and link-control writes twice, and the element
  buses once, on their way between regions, with the registers left unconstrained so that the placer
  puts them between the regions. The line events move by the same two cycles for both polarizations,
  so the fixed latency grows by 20 ns and stays the same for every line.
