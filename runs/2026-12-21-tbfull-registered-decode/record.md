# Full-length case after the register bridge and health record changes

`make tb-full` repeated on the RTL of commit 6538caa: the register bridges decode the address of the cycle
before the request, the health records keep the last complete record in a third bank, every 512 x 36 block
RAM is one wrapper, and the registers that the four-state run found without a defined value are reset. The
bench and case are unchanged from the first passing run through the RGMII pins. The run shared the machine
with place and route, line coverage and the gate-level bench, so it took 14 min 21 s against 417 s idle.

```
PASS host_acks: 2323 accesses, 0 with a wrong status or value
PASS frame_crc: 12312 H and 12312 V frames, 0 and 0 bad
PASS framing: 0 H and 0 V words out of place
PASS frame_order: 12 H and 12 V complete lines (case has 12), 0 and 0 out of order
PASS lockstep: 12312 periods paired, 0 mismatches
PASS latency: 12 lines, trigger to first gate 104295967 to 104295967 ps, H and V equal on every line
PASS sdram_model: no error in either memory, 556 and 556 refreshes after initialization
tb: 7 checks passed, 0 failed
PASS check_case
```

| Figure | 2e115e3 | 6538caa |
|---|---|---|
| Complete lines | 12 of 12 | 12 of 12 |
| Frames per link | 12,312 | 12,312 |
| Host accesses answered | 2,323 | 2,323 |
| Trigger to first gate | 104,295,967 ps | 104,295,967 ps |

The one-register change of ab03c6d (`capture_armed`) came after this run, and the case does not capture.
