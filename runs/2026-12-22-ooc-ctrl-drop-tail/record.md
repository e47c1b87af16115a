# Control unit out of context on the dropped-link tail RTL

`make dwell-ooc` (dbf_ctrl alone: synth_ecp5 -nowidelut, nextpnr-ecp5 0.11.1 --out-of-context --placer
static, both clocks at 133 MHz, the 100 MHz clk_proc plus a third) at commit 7d526cb, whose RTL is that of
6a3ad33, on seeds 1 and 2 side by side, each in a build folder of its own, with a post-route placement dump
for the picture. Yosys 0.69.

```
seed 1: Max frequency for clock      'clk': 124.69 MHz (FAIL at 133.00 MHz)
seed 2: Max frequency for clock      'clk': 134.01 MHz (PASS at 133.00 MHz)
seed 1: Max frequency for clock 'clk_host': 205.93 MHz (PASS at 133.00 MHz)
seed 2: Max frequency for clock 'clk_host': 177.40 MHz (PASS at 133.00 MHz)
TRELLIS_COMB 8454, TRELLIS_FF 4681, DP16KD 4 (both seeds)
```

Seed 1 misses the 133 MHz aim, so nextpnr stops with an error and `make dwell-ooc` fails; seed 2 meets it
by 1.0 MHz. Seed 1's worst clk path (8.02 ns, 1.92 ns logic, 6.10 ns routing) runs from the built-in test
pattern generator's sample index (u_align.pattern_index) through the tone phase of pattern 2 into the
pattern data register. Seed 2's (7.46 ns, 5.75 ns routing) runs from the timebase's trigger accept into link
1's latency load in the alignment unit. Both are mostly routing across the unit, as at 6538caa (128.5 and
116.9 MHz, other paths). The full design meets clk_proc on all four seeds of place and route 14 (107.5 to
110.3 MHz). The picture is that of seed 1.
