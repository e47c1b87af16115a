# Full-length case on the dropped-link tail RTL

`make tb-full` at commit 7d526cb, whose RTL and testbench are those of 6a3ad33 (a live link dropped at a
trigger keeps writing its frames up to its flagged header; between the two commits only the flow, the
documents and one read of another case changed). Bench build and case generation from scratch on a newly set
up machine; the simulation ran about 400 s while two out-of-context runs of the control unit shared the
machine. Case and bench unchanged from the run at 6538caa.

```
PASS host_acks: 2323 accesses, 0 with a wrong status or value
PASS frame_crc: 12312 H and 12312 V frames, 0 and 0 bad
PASS framing: 0 H and 0 V words out of place
PASS frame_order: 12 H and 12 V complete lines (case has 12), 0 and 0 out of order
PASS lockstep: 12312 periods paired, 0 mismatches
PASS latency: 12 lines, trigger to first gate 104295967 to 104295967 ps, H and V equal on every line
PASS sdram_model: no error in either memory, 556 and 556 refreshes after initialization
tb: simulated 4370103000 ps, receivers sent 21849 21849 21849 21849 frames, dwell acknowledges 3 3 3 3
tb: 7 checks passed, 0 failed
PASS check_case
8 passed, 0 failed
```

| Figure | 6538caa | 7d526cb |
|---|---|---|
| Complete lines | 12 of 12 | 12 of 12 |
| Frames per link | 12,312 | 12,312 |
| Host accesses answered | 2,323 | 2,323 |
| Trigger to first gate | 104,295,967 ps | 104,295,967 ps |

The case has no link dropped at a trigger, so the LEAVING state is not entered here; dr15_drop_tail covers it.
