# Place and route 09: register slices on the readout stream

The RTL of commit d254c72 (register slices on the readout stream and on the transmit arbiter's output, the
readout start taken from registers) with the floorplan of run 08. `make pnr-seeds` on seeds 1 to 4 side by
side, without `--timing-allow-fail`, on a machine loaded with about 25 other jobs, so routing took 60 to 65
minutes a seed.

```
ERROR: Max frequency for clock           '$glbnet$core.clk_host': 116.18 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock          '$glbnet$core.clk_sdram': 154.32 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock           '$glbnet$core.clk_proc': 105.12 MHz (PASS at 100.00 MHz)
```

| Clock | Target (MHz) | Run 08 seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| clk_proc | 100.00 | 115.78 | 98.55 | 105.12 |
| clk_host | 125.00 | 122.88 | 111.97 | 116.18 |
| clk_sdram | 125.00 | 141.72 | 149.41 | 154.32 |
| rgmii_rxc | 125.00 | 173.52 | 154.18 | 145.43 |

Seeds 1 and 2 finished. Seed 3 was stopped during routing with about 150,000 overused wires, and seed 4
after 72 minutes with about 25,000 that no longer fell. No seed meets every clock, and no bitstream was
packed.

The readout engine no longer appears among the worst paths of clk_host. Its two new limits are:

- seed 2: the Ethernet layer's transmit `queued` at (48, 8) through the transmit arbiter's slice at (63, 14) to
  the load enable of the transmitter's queued-datagram registers at (92, 13), 8.61 ns with 7.11 ns routing.
  The word accepted from the arbiter enables about 150 registers spread over 45 columns in the same cycle.
- seed 1: the host reset from its synchronizer at (108, 9) to the soft reset counter of a receiver port at
  (2, 48), 8.93 ns with 7.91 ns routing, because every soft reset counter took the host reset through logic.

clk_proc on seed 1 is limited inside the capture unit: a line's sample number through the sample address
compare and the stream state to the line registers, 10.15 ns with 12 LUT levels.

The fixes that follow are an input register in the Ethernet transmitter, so the accepted word reaches only
local registers, one reset register per soft reset counter, and the capture unit's sample address compare
registered a cycle ahead of the sample. Not checked: hold, the 240 MHz edge clocks and the classification of
the clock-crossing paths. The picture is that of seed 2.
