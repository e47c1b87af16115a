# Full-length case through the RGMII pins

`make tb-full` with every register access, weight and reference sent by the host model as UDP commands
over RGMII: twelve lines at the minimum PRT of 250 us, 1,024 gates, 16 beams and four live links, every
frame compared word for word with the reference model. The RTL is that of commit 64ecca1, the bench and
case those of commit 2e115e3.

The first run, with the case's three lead-in triggers, gave 11 complete lines of the 12 the case needs,
every one equal to the model. The case's 2,304 weight and reference writes take about 660 us through the
host port, so the first dwell's commit, queued behind them, missed the choice of the first line, and
the line came one PRT late. Commit 2e115e3 gives the case five lead-in triggers, and the second run
passes:

```
PASS host_acks: 2323 accesses, 0 with a wrong status or value
PASS frame_crc: 12312 H and 12312 V frames, 0 and 0 bad
PASS framing: 0 H and 0 V words out of place
PASS frame_order: 12 H and 12 V complete lines (case has 12), 0 and 0 out of order
PASS lockstep: 12312 periods paired, 0 mismatches
PASS latency: 12 lines, trigger to first gate 104295967 to 104295967 ps, H and V equal on every line
PASS sdram_model: no error in either memory, 556 and 556 refreshes after initialization
tb: simulated 4370103000 ps, receivers sent 21849 21849 21849 21849 frames, dwell acknowledges 3 3 3 3
tb: wall time 417 s
PASS check_case
```

| Figure | Run before the host model (b1b059f) | This run |
|---|---|---|
| Lines equal to the model | 12 | 12 |
| Frames on each link | 12,312 | 12,312 |
| Trigger to first gate | 104,295,967 ps on every line | 104,295,967 ps on every line |
| Simulated time | 3.87 ms | 4.37 ms (two more lead-in PRTs) |
| Wall time | 195 s | 417 s |

Not checked here: the case loads only the 6 weight sets and 6 references it uses, not all 32 sets and 16
references.
