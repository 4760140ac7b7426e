# Testbench runs

Both benches check every record against the scoreboard in `tb/rre_tb_pkg.sv`, which follows the interface specification. Placement flags and host addresses are predicted in each slice's placement order, the free orders (lane arbitration, done against ranges, records of different slices) are accepted, a row given out or reported free before its done or aborted record was taken at the `cpl` pins, or less than `QUARANTINE` - 1 ticks after that, fails, and every run ends by draining the block and comparing the event counters (the AHB counters at the top, `events` at the slice) with the scoreboard's counts. The top bench runs `clk` at the given `period_ns` and `fab_clk` at 2.5 ns, and every run repeats from its seed.

## Top (`rre_top_tb`)

| run | what it covers | review finding |
|---|---|---|
| `+test=workload +seed=1` | every lane back to back on one request of its own slice; prints `descriptor_rate_gps` (3.2) and `max_latency_cycles` (7, bound 9) | DR11 |
| `+test=random +seed=1` | random issue and traffic with duplicates, sprayed copies, stale and out-of-range descriptors, expiries, reissue and aborts | |
| `+test=stress +seed=2` | the same with random back-pressure and bursts on every `placeN_ready`, `cpl_ready` and `reissue_ready` | DR2 |
| `+test=order +seed=3` | done record held until the last placement (segment 9) is taken at `place0`, the same for an aborted record, then `cpl_ready` held low until issue and the slices stall | SR1 |
| `+test=reuse +seed=4` | every row taken; a request lacking segment 7 completes while its ranges are held, its quarantine is not cut short; duplicate and out-of-range right behind the completing segment with the row reused at once; a segment delayed past its reissue delivered after reuse at the shortest quarantine; a reused row expires fresh; then with every row taken by a two-segment request, rows 127, 126 and again 126 of each slice are freed in turn and must be given out next, once found at or above the pointer and once after the search wraps; then every row is aborted after one expiry and must be given out again no sooner than `QUARANTINE` ticks after its aborted record and within two sweep passes more | DR1, DR3, DR4, SR3 |
| `+test=expiry +seed=5` | six rows with 64 ranges each expire while `reissue_ready` is low, two rows streamed back to back with and without placement back-pressure; then a row in each slice expires while first arrivals stream to other rows of that slice; then the final segment in each cycle around the sweep's last-expiry visit | DR2, DR3, DR7, SR3 |
| `+test=wrap +seed=6` | deadlines across the time base's wrap with timeouts 1, 2, 5000, 8191 and 16383, re-arm across the wrap | DR6 |
| `+test=registers +seed=7` | reset values, every register's bits, read-only and unmapped writes, size and alignment errors, IDLE, BUSY, unselected and burst transfers, counters and their clearing write | |
| `+test=reset_core +seed=8` | core reset alone in mid-traffic; a write while `rst_n` is low ends with ERROR, and a write sampled at the first `fab_clk` edge after the core reset ends (the third `clk` edge after the rise) is served; segments of earlier requests, the same rows at generation 0, and a new request wait at the ports from that cycle; the issue hold of 8 x `QUARANTINE` ticks, and after a second reset a hold of 8 x 4200 one-cycle ticks that outlasts the 15-bit time base | DR5, SR2 |
| `+test=reset_fab +seed=9` | fabric reset alone in mid-traffic and during a write; writes sampled while `fab_rst_n` is low and at the first edge after the rise end with a two-cycle ERROR and no effect, and a write sampled at the third edge is served; the core undisturbed | DR5 |
| `+test=reset_ahb +seed=10` | each reset at its minimum length in each of the first 12 `fab_clk` cycles of a write and of a read, each followed by the writes at the end of the reset as above | DR5 |
| `+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11` | from a random start state, both resets at their minimum length together, then each alone, then together again, with the writes at the end of each reset as above | DR5 |

## Slice (`rre_slice_tb`)

The bench stands in for the top: it allocates rows from a rotating pointer, feeds `in_*`, keeps a two-record output register whose pin side returns `place_taken` a cycle later, returns `cpl_taken` two or more cycles after it takes each done or aborted record, and drives `tick` and `cfg_*` directly.

| run | what it covers | review finding |
|---|---|---|
| `+test=workload +seed=1` | one descriptor per cycle on a single request; prints `descriptor_rate_gps` (0.8) and `max_latency_cycles` (4 inside the slice) | DR11 |
| `+test=random +seed=1` | random allocation and traffic of every kind | |
| `+test=stress +seed=2` | the same with back-pressure on the output register, `cpl_ready` and `range_ready` | DR2 |
| `+test=duplicates +seed=3` | duplicate and out-of-range right behind the completing segment in three orders, row reused at once, delayed segment after reuse | DR1, DR4 |
| `+test=sweep +seed=4` | final segment in each cycle around the sweep's last-expiry visit, a completion while ranges are held with the quarantine timed from `free_valid`, a reused row that expires fresh | DR3, SR3 |
| `+test=expiry +seed=5` | five rows with 64 ranges each held at `range_ready` while one row is streamed back to back, then with back-pressure | DR2, DR7 |
| `+test=wrap +seed=6` | time base wrap with the longest and shortest timeouts | DR6 |
| `+test=order +seed=7` | done and aborted records wait for `place_taken`; a done row stays out of the free list while `cpl_taken` is held back; completion back-pressure | SR1 |
| `+test=reset +seed=8` | slice reset in mid-traffic; a descriptor waits from the rise and is not taken at the first edge, while the slice's own reset register is still low; an allocation in the first cycle after the reset and its request completed; then every other row at generation 0 must be stale | |
| `+test=rows +seed=9` | every row aborted after one expiry, held out of the free list while `cpl_taken` is held back, and then reused and done after one expiry; each row in turn done, freed and reused with no other row written or freed in between; a row that expired keeps its sweep visit while a stream of duplicates goes to another row | |

Every transfer that the AHB-Lite slave sees from the fourth `fab_clk` edge after `fab_rst_n` falls to the second edge after it rises must get a two-cycle ERROR, and the slave must be idle with OKAY at every other edge of that window. Each lane's `descN_ready` must have risen by the ninth `clk` edge after `rst_n` rises.

`checks/xcheck.sh` runs `tb/xcheck_tb.sv` in Icarus with four-state logic and fails if a valid, a ready, `ahb_hreadyout` or `ahb_hresp` of `rre_top` is unknown after reset.
