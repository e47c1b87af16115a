# Place and route 02: pipelined routes between regions and a central control region

The design of commit d73069d (run 01 plus two register stages on the line events, weight, reference
and link-control writes, one on the element buses and link status, and the alignment fix of e980b0f)
was synthesized again and placed and routed with the floorplan of d73069d, which moves the dwell
scheduler, register decode and return lanes into a control region around the alignment unit.

```
make pnr-explore SEED=1     # and SEED=2
```

Seed 2 was stopped during routing after 14 minutes with 217 arcs still in conflict, because the cause
of the seed 1 result below was already clear. Seed 1 took 32 minutes, most of it in the router.

## Result

| Clock | Target (MHz) | Run 01 | Run 02, seed 1 |
|---|---|---|---|
| clk_proc | 100.00 | 70.17 | 96.39 |
| clk_host | 125.00 | 130.41 | 85.17 |
| clk_osc | 25.00 | 196.27 | 182.35 |
| out_h_sclk | 120.00 | 182.05 | 192.98 |
| out_v_sclk | 120.00 | 220.22 | 211.64 |
| rx0 to rx3 sclk | 120.02 | 175.50 to 182.68 | 180.67 to 192.01 |

Utilisation is that of run 01 plus about 800 flip-flops in the pipeline stages.

| Region | LUT | FF | Own cells outside |
|---|---|---|---|
| ctrl | 2,202/11,792 | 1,512/11,792 | 38 |
| rx1 | 1,088/5,520 | 524/5,520 | 17 |
| rx0, rx2, rx3 | 576 to 592 | 524 | 0 to 4 |

## Cause

```
Info:   clk-to-q  0.46  0.46 Source core.ctrl.u_timebase.ignored_edges_TRELLIS_FF_Q_3.Q
Info:    routing  3.45  3.91 Net core.ctrl.ignored_edges[3] (82,44) -> (16,44)
Info:      logic  0.21  4.12 Source core.rx[3].port.locked_LUT4_C_Z_LUT4_Z_2_D_LUT4_Z.F
Info:    routing  4.90  9.65 Net core.rx[3].port.locked_LUT4_C_Z[2] (16,44) -> (111,45)
Info:      logic  0.21  9.86 Source core.rx[1].port.locked_LUT4_B_Z_..._28_D_LUT4_Z.F
Info:      setup  0.00  10.38 Source core.ctrl.u_regs.pbus_rdata_TRELLIS_FF_Q_3.DI
Info: 1.29 ns logic, 9.08 ns routing
```

The register read multiplexer of the control unit runs from the centre to the left edge, across to the
right edge and back. Yosys names each LUT after one of its nets, and the LUTs of this multiplexer took
the names of link port signals, so the floorplan script put them into the rx3 and rx1 regions at the
die edges (rx1 holds 500 LUTs more than the other ports). The clk_host path has the same cause: the
address decode that the host status block shares with the register decode was named after rx1 and
placed at its edge. The same mismatch is behind the 38 control cells found outside their region.

The congestion that slowed the router is in the control region, where the element buses, line events
and register reads of run 01's paths now meet.

## Fix for the next run

Only registers, distributed RAM, EBRs and multipliers decide a group's region. A group that contains
only LUTs is left unconstrained, so the placer puts it between the registers it connects.
