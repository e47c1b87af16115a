# Full-length case on the dwell-naming RTL

`make tb-full` at commit b1b059f (RTL of commit 33a492f): twelve lines at the minimum PRT of 250 us,
1,024 gates, 16 beams and four live links, every frame compared word for word with the reference
model. It was run to confirm the trigger-to-first-gate latency and the rates after the dwell choice
moved to 12,000 cycles after the trigger and the board began placing its own sample tick.

```
PASS host_acks: 2323 accesses, 0 with a wrong status, value or delay
PASS frame_crc: 12312 H and 12312 V frames, 0 and 0 bad
PASS framing: 0 H and 0 V words out of place
PASS frame_order: 12 H and 12 V complete lines (case has 12), 0 and 0 out of order
PASS lockstep: 12312 periods paired, 0 mismatches
PASS latency: 12 lines, trigger to first gate 104295967 to 104295967 ps, H and V equal on every line
tb: simulated 3870103000 ps, receivers sent 19349 19349 19349 19349 frames, dwell acknowledges 3 3 3 3
tb: input payload 5.120 Gb/s, output payload 1.629 Gb/s over the run
tb: wall time 195 s
PASS check_case
```

| Figure | Commit 70414bb | This run |
|---|---|---|
| Lines, frames per link | 12, 12,312 | 12, 12,312 |
| Trigger to first gate | 104,295,967 ps on every line | 104,295,967 ps on every line |
| Wall time | 154 s | 195 s, with other runs sharing the machine |

The latency is unchanged, because the line schedule counts from the line start 3 cycles after *t0*,
not from the sample tick. The case uses one trigger position
against the sample grid, so it does not exercise TICK_CONTROL (dr16_fixed_phase does).
