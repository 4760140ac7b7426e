# Testbench runs

Both benches check every record against the scoreboard in `tb/rre_tb_pkg.sv`, which follows the interface specification. Placement flags and host addresses are predicted in each slice's placement order, the free orders (lane arbitration, done against ranges, records of different slices) are accepted, a row given out or reported free before its done or aborted record was taken at the `cpl` pins, or less than `QUARANTINE` - 1 ticks after that, fails, and every run ends by draining the block and comparing the event counters (the AHB counters at the top, `events` at the slice) with the scoreboard's counts. The top bench runs `clk` at the given `period_ns` and `fab_clk` at 2.5 ns, and every run repeats from its seed.

The scoreboard keeps each setting as a history of written values. Every value is entered with the first cycle in which a slice may use it and the first in which it must: at the slice, the edge that registers `cfg_*` and the edge after it, and at the top, the address phase of the AHB write and two cycles after the transfer ends. A decision is judged against every value that was possibly in force between the earliest cycle it could have been made and the cycle it was seen, so only the new value is accepted once the decision lies wholly after the write. `QUARANTINE` is judged more tightly, because a quarantine keeps the end it was given when its record was taken (the interface's Registers section). Both of its bounds take the value in force in the cycle of the take: at the slice exactly one value, or either of two in the one cycle in which a write may or may not have reached the slice, and at the top any value whose AHB write was under way in that cycle. The slice bench dates the take one cycle before the `cpl_taken` pulse that it drives, since the top raises `cpl_taken` a cycle after the take at its pins. The checks are these:

| setting | lower bound | upper bound (watched requests and rows only) |
|---|---|---|
| `MAX_REISSUE` | an expiry is seen only while the count is below a possible value, an abort only at or above one | |
| `REARM` | the next expiry or abort no sooner than the smallest possible `REARM` after the last range | no later than the largest possible `REARM` after the last range, plus the sweep's slack |
| `QUARANTINE` | a row free, or given out again, no sooner than the `QUARANTINE` in force when its record was taken allows | free (slice) or given out when the allocator passes it (top) no later than that value allows, plus the slack |
| `SWEEP_WAIT` | two sweep bubbles in a stream at least `SWEEP_WAIT` cycles apart | bubbles on average at most (`SWEEP_WAIT` + 4) x `ROWS` / (`ROWS` - 2) cycles apart, in every stepping |
| `TICK_DIV` (top) | the time base, read through STATUS, moves once per `TICK_DIV` + 1 cycles once the running interval has ended, and a running interval keeps its length | the same |

The slack covers three sweep passes of `ROWS` x (`SWEEP_WAIT` + 4) cycles, two ticks and 600 cycles (800 at the top), and four cycles for every range that the request's slice sent meanwhile. A watched request gets some of its segments once and no descriptor after, so that its sweep visits are not put off. The upper bounds and the `SWEEP_WAIT` and `TICK_DIV` measurements are made in the `settings` runs, the `REARM` upper bound also in the top's `expiry` run, the `QUARANTINE` upper bound also in the last steps of the slice's `settings` run and the top's `reuse` run, and the other lower bounds hold in every run.

Both benches judge each of the three steppings. They judge A unless they are built with `RRE_STEPPING_B` or `RRE_STEPPING_C` defined, and `+stepping=a`, `b` or `c` chooses at run time. In B and C the scoreboard expects every range to stop at the request's last segment and fails a range that runs past it, and the `ready_latency` runs expect B's placement FIFO depth. The bound on the sweep's bubbles does not depend on the stepping, so `sweep_wait_zero` fails in A and B, whose erratum it shows (Known miss), and passes in C. The reference model takes `stepping="A"`, `"B"` or `"C"`. Its row time for the sweep at `SWEEP_WAIT` 0 is 5 cycles in A and B and 4 in C.

The latency step near the end of each `expiry` run holds the descriptor latency at `SWEEP_WAIT` 0 to the interface's bound of 9 cycles in every stepping. In C a read row stops S3 to S5 for one cycle, which a descriptor inside the slice pays once for each such read while it passes, and the top adds its 3 cycles of lane, crossbar and output registers to the slice's 4, so the slice bench holds the slice to 6. A and B take their sweep's slot without stopping the pipeline, so they pass the step (7 to 8 cycles at the top, 4 at the slice). That step cannot tell whether a stop of S3 to S5 came with a read, so it bounds the latency and the sweep's share of the slots alone: at most one cycle in 4 in which a descriptor waits at the slice's ready (`descN_ready` at the top, `in_ready` at the slice), with two cycles to spare for the ends of the window.

The slice's `expiry` run ends with a step in which every read of the sweep can be seen. With `SWEEP_WAIT` 0, ticks of 2 cycles, `QUARANTINE` 0 and `MAX_REISSUE` 0, every row but three gets a request with timeout 0, so the sweep aborts it at its first visit and frees it at the next, and the bench gives each freed row out again at once. Each row that the sweep reads therefore shows at the ports as an aborted record or a freed row. Rows 60, 61 and 62 hold requests with long timeouts, and one descriptor a cycle goes to them in turn, each stale because it carries the row's generation plus 4. When the sweep comes to one of them, the row is in S3 or S4 or is the descriptor that S3 takes next, and in C the sweep must then leave it for the next pass without holding the pipeline (the interface's C section). Over about 14,000 cycles of the stream, the cycles in which `in_ready` holds a descriptor back may exceed the rows read by at most two, for the ends of the window, and may be at most one in 4. A and B have no such rule and lose slots there without a read (2,644 cycles against 2,584 rows read), so in A and B the step judges the share alone.

The top's `expiry` run ends with a step of the same kind. At the top the lane's skid register and the crossbar's output skid register lie between the pin and the slice, and they absorb a lost slot unless the lane is never idle. Lane 3 therefore carries one stale descriptor in every cycle, 8,800 in all, to three rows of slice 3 in turn. With `SWEEP_WAIT` 0, ticks of 2 cycles, `QUARANTINE` 0, `REARM` 0 and `MAX_REISSUE` 3, the bench gives out 96 requests with timeout 0 once the window has opened, and slice 3 gets 24 of them. Each expires three times, is aborted at its fourth visit and is freed at its fifth. Three of these reads show as ranges and one as the aborted record, and the free follows within a pass of the record, so the 24 requests give 120 reads that the ports account for. The other rows of slice 3 are free, and the three streamed rows must be passed without a read. The window lasts 8,000 cycles and closes no sooner than three passes of `ROWS` x (`SWEEP_WAIT` + 4) cycles after the last aborted record of slice 3, so every free falls inside it. In C the cycles in which `desc3_ready` holds a descriptor back may exceed the rows read by at most five. Up to five descriptors wait between `desc3` and S3, two in the lane's skid register, two in the crossbar's output skid register and one in the spare entry of the slice's ingress skid (Wanaka-RRE plan, Slice pipeline and Top units), so the held cycles can differ by that many from the slots that the slice lost in the window. A and B judge the share alone, at most one cycle in 4 with two to spare, as at the slice. They lose slots beside the streamed rows without a read (273 held cycles against 120 rows read), as they do at the slice.

## Top (`rre_top_tb`)

| run | what it covers | review finding |
|---|---|---|
| `+test=workload +seed=1` | every lane back to back on one request of its own slice; prints `descriptor_rate_gps` (3.2) and `max_latency_cycles` (7, bound 9) | DR11 |
| `+test=random +seed=1` | random issue and traffic with duplicates, sprayed copies, stale and out-of-range descriptors, expiries, reissue and aborts | |
| `+test=stress +seed=2` | the same with random back-pressure and bursts on every `placeN_ready`, `cpl_ready` and `reissue_ready` | DR2 |
| `+test=order +seed=3` | done record held until the last placement (segment 9) is taken at `place0`, the same for an aborted record, then `cpl_ready` held low until issue and the slices stall | SR1 |
| `+test=reuse +seed=4` | every row taken; a request lacking segment 7 completes while its ranges are held, its quarantine is not cut short; duplicate and out-of-range right behind the completing segment with the row reused at once; a segment delayed past its reissue delivered after reuse at the shortest quarantine; a reused row expires fresh; then with every row taken by a two-segment request, rows 127, 126 and again 126 of each slice are freed in turn and must be given out next, once found at or above the pointer and once after the search wraps; then, with the pointer at row 126, rows 1 to 126 of each slice are freed while rows 0 and 127 stay taken, and the next request of each slice must wrap to row 1; rows 2 to 15 follow, row 0 is freed and row 16 must still come first, and every free row is taken again in order; then every row is aborted after one expiry and must be given out again no sooner than `QUARANTINE` ticks after its aborted record and within two sweep passes more; last, with every row but one active and ticks of 4 cycles, a request on the free row completes while the next issue waits, and 2 to 40 cycles after its done record is taken `QUARANTINE` is written from 200 to 1 (three rounds) or from 20 to 3000 (three rounds), and the waiting request must get the row no sooner and no later than the value at the take allows | DR1, DR3, DR4, SR3 |
| `+test=expiry +seed=5` | six rows with 64 ranges each expire while `reissue_ready` is low, two rows streamed back to back with and without placement back-pressure; then a row in each slice expires while first arrivals stream to other rows of that slice; then the final segment in each cycle around the sweep's last-expiry visit; then in each slice a watched row with 64 ranges expires while another request of that slice completes, and its next expiry must come `REARM` (60 ticks of 64 cycles) after its last range, neither sooner nor later than the sweep's slack allows; then 120 rows of each slice active with `SWEEP_WAIT` 0 and ticks of 2 cycles, and each lane carries 3,000 descriptors with random segments to 20 of its own slice's rows in two of every three cycles, each of which must have `placeN_valid` within 9 cycles, with at most one cycle in 4 in which `descN_ready` holds one back, and `MAX_REISSUE` 0 then aborts every row; last, lane 3 carries one stale descriptor a cycle to three rows of slice 3 at `SWEEP_WAIT` 0 while 24 requests of that slice with timeout 0 expire three times, are aborted and are freed, and in C every cycle in which `desc3_ready` holds one back must come with one of their 120 row reads, with five to spare | DR2, DR3, DR7, SR3 |
| `+test=wrap +seed=6` | deadlines across the time base's wrap with timeouts 1, 2, 5000, 8191 and 16383, re-arm across the wrap | DR6 |
| `+test=registers +seed=7` | reset values, every register's bits, read-only and unmapped writes, size and alignment errors, IDLE, BUSY, unselected and burst transfers, counters and their clearing write | |
| `+test=reset_core +seed=8` | core reset alone in mid-traffic; a write while `rst_n` is low ends with ERROR, and a write sampled at the first `fab_clk` edge after the core reset ends (the third `clk` edge after the rise) is served; segments of earlier requests, the same rows at generation 0, and a new request wait at the ports from that cycle; the issue hold of 8 x `QUARANTINE` ticks, and after a second reset a hold of 8 x 4200 one-cycle ticks that outlasts the 15-bit time base | DR5, SR2 |
| `+test=reset_fab +seed=9` | fabric reset alone in mid-traffic and during a write; writes sampled while `fab_rst_n` is low and at the first edge after the rise end with a two-cycle ERROR and no effect, and a write sampled at the third edge is served; the core undisturbed | DR5 |
| `+test=reset_ahb +seed=10` | each reset at its minimum length in each of the first 12 `fab_clk` cycles of a write and of a read, each followed by the writes at the end of the reset as above | DR5 |
| `+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11` | from a random start state, both resets at their minimum length together, then each alone, then together again, with the writes at the end of each reset as above | DR5 |
| `+test=settings +seed=12` | `MAX_REISSUE`, `REARM` and `QUARANTINE` written 18 times through AHB in random traffic with short requests, expiries, reissues, aborts and three watched requests per write, with ticks of 32 cycles; then `TICK_DIV` written 31, 7, 63, 499 and 7 in traffic, the last one right after a tick of 500 cycles, with the time base measured through STATUS; then every row taken, two rows of each slice streamed back to back on its own lane, and `SWEEP_WAIT` written 3, 40, 1, 12 and 255, with each slice's descriptor rate measured over 2,500 cycles | |
| `+test=clip +seed=14` | the seven examples of the interface's B section and two more (last segment 127 lacking only segment 127, and a second request with last segment 0), each with two expiries compared with the stepping's ranges, then aborted | |
| `+test=ready_latency +seed=13` | `place0_ready` held low in a stream to slice 0: the records waiting for lane 0 are the descriptors held then, less those held when `cpl_ready` is low, and must be 6 in A and 5 in B and C; then a DMA side on every lane whose ready is its buffer's room two cycles before, in random traffic | |
| `+test=sweep_wait_zero +seed=1` | every row of every slice taken, two rows of each slice streamed back to back on its own lane, and `SWEEP_WAIT` written 2 and then 0 through AHB; a slice's bubbles are the cycles in which its lane holds a descriptor that it does not take, counted over 7,500 cycles from 400 cycles after each write, and each slice must give at least 7,500 / bound - 2 of them, since each end of the window can cut a gap short; fails in A and B, see below | |

## Slice (`rre_slice_tb`)

The bench stands in for the top: it allocates rows from a rotating pointer, feeds `in_*`, keeps a two-record output register whose pin side returns `place_taken` a cycle later, returns `cpl_taken` two or more cycles after it takes each done or aborted record, counting the record as taken at the pins a cycle before that pulse, and drives `tick` and `cfg_*` directly.

| run | what it covers | review finding |
|---|---|---|
| `+test=workload +seed=1` | one descriptor per cycle on a single request; prints `descriptor_rate_gps` (0.8) and `max_latency_cycles` (4 inside the slice) | DR11 |
| `+test=random +seed=1` | random allocation and traffic of every kind | |
| `+test=stress +seed=2` | the same with back-pressure on the output register, `cpl_ready` and `range_ready` | DR2 |
| `+test=duplicates +seed=3` | duplicate and out-of-range right behind the completing segment in three orders, row reused at once, delayed segment after reuse | DR1, DR4 |
| `+test=sweep +seed=4` | final segment in each cycle around the sweep's last-expiry visit, a completion while ranges are held with the quarantine timed from `free_valid`, a reused row that expires fresh | DR3, SR3 |
| `+test=expiry +seed=5` | five rows with 64 ranges each held at `range_ready` while one row is streamed back to back, then with back-pressure; then rows 0 to 119 active with `SWEEP_WAIT` 0 and ticks of 2 cycles, and 3,000 descriptors with random segments to rows 100 to 119 in two of every three cycles, each of which must have `place_valid` within 6 cycles of its acceptance, with at most one cycle in 4 in which `in_ready` holds one back; last, one stale descriptor a cycle to rows 60, 61 and 62 in turn at `SWEEP_WAIT` 0 while every other row is aborted, freed and given out again, and in C every cycle in which `in_ready` holds one back must come with a row read | DR2, DR7 |
| `+test=wrap +seed=6` | time base wrap with the longest and shortest timeouts | DR6 |
| `+test=order +seed=7` | done and aborted records wait for `place_taken`; a done row stays out of the free list while `cpl_taken` is held back; completion back-pressure | SR1 |
| `+test=reset +seed=8` | slice reset in mid-traffic; a descriptor waits from the rise and is not taken at the first edge, while the slice's own reset register is still low; an allocation in the first cycle after the reset and its request completed; then every other row at generation 0 must be stale | |
| `+test=rows +seed=9` | every row aborted after one expiry, held out of the free list while `cpl_taken` is held back, and then reused and done after one expiry; each row in turn done, freed and reused with no other row written or freed in between; a row that expired keeps its sweep visit while a stream of duplicates goes to another row, and is aborted during such a stream with `MAX_REISSUE` 0 | |
| `+test=settings +seed=10` | `MAX_REISSUE`, `REARM` and `QUARANTINE` written 24 times on `cfg_*` in random traffic with expiries, reissues, aborts and three watched requests per write, with ticks of 32 cycles; then every row active, a stream alternating between two rows, and `SWEEP_WAIT` written 3, 40, 12, 255, 1 and 2 with every gap between sweep bubbles judged; last, the quarantine step of the top's `reuse` run on `cfg_quarantine`, written 5 to 40 cycles after `cpl_taken`, with ticks of 4 cycles and the row judged by `free_valid` | |
| `+test=ready_latency +seed=13` | `place_ready` held low in a stream: the records in the placement FIFO are the descriptors held then, less those held when `cpl_ready` is low, and must be 4 in A and 3 in B and C; then a DMA side whose ready is its buffer's room two cycles before and whose takes reach `place_taken` a cycle later than the top's output register gives them, in random traffic | |
| `+test=clip +seed=14` | the examples of the B section as in the top's run | |
| `+test=sweep_wait_zero +seed=1` | the stream of the `settings` run with `SWEEP_WAIT` 2 and then 0, every gap judged and the mean against the bound; fails in A and B, see below | |

Every transfer that the AHB-Lite slave sees from the fourth `fab_clk` edge after `fab_rst_n` falls to the second edge after it rises must get a two-cycle ERROR, and the slave must be idle with OKAY at every other edge of that window. Each lane's `descN_ready` must have risen by the ninth `clk` edge after `rst_n` rises.

`checks/xcheck.sh` runs `tb/xcheck_tb.sv` in Icarus with four-state logic and fails if a valid, a ready, `ahb_hreadyout` or `ahb_hresp` of `rre_top` is unknown after reset.

## Where the runs are listed

The bench check takes at most twelve runs of each bench. The slice's first twelve are in `designs/rre_slice.json`. Its `clip` run, and the top's `settings`, `clip` and `ready_latency` runs, are `[[extra_bench]]` entries of `signoff/rre_slice.toml` and `signoff/rre_top.toml`, so sign-off runs them for coverage and mutants, where every run must pass, but not in its bench check. The B and C configurations list the same runs with `+stepping=b` and `+stepping=c`, and the C slice's also runs `sweep_wait_zero`. Neither A's nor B's configurations list `sweep_wait_zero`, since it fails there. The C top's configuration, generated from A's, adds the top's `sweep_wait_zero` to its `[[extra_bench]]` runs.

At a release, sign-off judges mutants by the design's own twelve runs alone and leaves the `[[extra_bench]]` runs out. A check that must catch a mutant there therefore goes into one of the twelve.

## Results

Run bench-5e9844c used the benches of commit 5e9844c, built with Verilator 5.046 with the options of sign-off's bench build (`--timing`, `--x-initial unique`, `--x-assign unique`, the project's SRAM and clock gate models, `-O1`), each run with `+verilator+seed+1` and `+period_ns=1.25` as sign-off adds them. The RTL was A's in `rtl/`, B's (`rtl/` with `eco/range_clip.patch` and `eco/place_ready.patch` applied in `build/rtl_b`) and C's (B's with `eco/sweep_no_wait.patch`, in `build/rtl_c`), made by `make rtl-b rtl-c`. Every listed run, the twelve of each design description and the `[[extra_bench]]` runs, passes on each RTL under its own stepping, and `sweep_wait_zero` fails on A and B and passes on C:

| runs | A RTL, `+stepping=a` | B RTL, `+stepping=b` | C RTL, `+stepping=c` |
|---|---|---|---|
| slice, twelve listed and `clip` | 13 pass | 13 pass | 13 pass |
| slice `sweep_wait_zero` | fail, 5.007 cycles apart | fail, 5.003 | pass, 3.994 |
| top, twelve listed and `settings`, `clip`, `ready_latency` | 15 pass | 15 pass | 15 pass |
| top `sweep_wait_zero` | fail, 5.000 at each slice | fail, 5.000 at each slice | pass, 4.000 at each slice |

The runs under another stepping tell the steppings apart. A RTL under `+stepping=c` fails 11 of the slice's 14 runs and 14 of the top's 16, every one that sees a range past a last segment, a fourth record in the placement FIFO or a 5-cycle row. B RTL under `+stepping=c` fails `sweep_wait_zero` alone at both levels:

| run | A RTL, `+stepping=c` | B RTL, `+stepping=c` | C RTL, `+stepping=a` |
|---|---|---|---|
| slice `clip` | fail: range 10..127 for 0.0.1 runs past its last segment 9 | pass | fail: expiry 1 gave 5..5, the A stepping gives 5..5 10..127 |
| slice `ready_latency` | fail: 4 records, the C stepping keeps 3 | pass | fail: 3 records, the A stepping keeps 4 |
| slice `sweep_wait_zero` | fail: range 4..127 for 0.126.1 runs past its last segment 9 | fail: 5.003 cycles apart, bound 4.063 | fail: ranges 0..2 4..9 of 0.126.1 match no state of its row |
| top `clip` | fail: range 8..127 for 2.0.1 runs past its last segment 9 | pass | fail: expiry 1 gave 5..5, the A stepping gives 5..5 10..127 |
| top `ready_latency` | fail: 6 records, the C stepping keeps 5 | pass | fail: 5 records, the A stepping keeps 6 |
| top `sweep_wait_zero` | fail: 5.000 cycles apart, bound 4.063 | fail: 5.000 cycles apart | pass |

A RTL under `+stepping=b` fails `clip` and `ready_latency` at both levels with the same ranges and counts. C RTL under `+stepping=b` passes all 14 slice runs and all 16 top runs, because C differs from B only in being faster at `SWEEP_WAIT` 0, which the common bound allows. In both `ready_latency` runs the stalled pipeline held the same number of descriptors under completion back-pressure in every stepping (4 at the slice, 8 at the top), so the difference is the placement FIFO alone.

The sweep's row time at `SWEEP_WAIT` 0 is seen in the mean spacing of the bubbles while every row needs a read. The slice figure is the mean of every gap after the write, and the top's is 7,500 cycles over the bubbles of that window:

| `sweep_wait_zero` | A | B | C | bound |
|---|---|---|---|---|
| interface's row time at `SWEEP_WAIT` 0 (cycles) | 5 | 5 | 4 | 4 |
| slice, `SWEEP_WAIT` 0 | 1838 bubbles, 5.007 | 1837, 5.003 | 2451, 3.994 | 4.063 |
| top, `SWEEP_WAIT` 0, slices 0 to 3 | 1500 bubbles each, 5.000 | 1500 each, 5.000 | 1875 each, 4.000 | 4.063 (at least 1843.7 bubbles) |
| slice, `SWEEP_WAIT` 2 | 6.037 | 6.033 | 6.033 | 6.095 |
| top, `SWEEP_WAIT` 2, slices 0 to 3 | 6.000, 6.063, 6.000, 6.000 | the same | the same | 6.095 |

At the top in C every slice gives a bubble every 4 cycles, the two streamed rows included. The slice's gaps in C run from 1 to 7 cycles around that mean, since the pipeline stops for the bubble cycle and the sweep's next row can find its slot at once. A window that starts or ends inside a slice's longer gap can lack a bubble of the bound's share, which is why the top's check allows two.

These C figures are from run bench-65e57a9, the same benches on C's RTL as it now stands, in which the sweep's request at `SWEEP_WAIT` 0 stops the pipeline for the bubble cycle (the interface's C section). Run bench-5e9844c had judged a first C patch that raised the bubble itself a cycle sooner. That patch gave 4.042 at the slice and 4.000 to 4.061 at the top, and was dropped for timing before any layout (runs/c_reach.rst). In bench-65e57a9 every listed run of both benches and both `sweep_wait_zero` runs pass on C's RTL with `+stepping=c`. The runs under another stepping give the results of the table below for the current C as well: under `+stepping=a` C's RTL fails `clip`, `ready_latency` and every run that sees a clipped range, and under `+stepping=b` it passes every run tried (`clip`, `ready_latency`, `sweep_wait_zero`, `settings`, `random` at both levels).

The sweep bubbles of the slice's `settings` run (seed 10) against their bound, with C the same as B at every setting there:

| `SWEEP_WAIT` | A bubbles | A mean spacing (cycles) | B and C bubbles | B and C mean spacing | bound |
|---|---|---|---|---|---|
| 1 | 628 | 5.016 | 596 | 5.013 | 5.079 |
| 2 | 3109 | 6.033 | 3150 | 6.033 | 6.095 |
| 3 | 441 | 7.005 | 437 | 7.005 | 7.111 |
| 12 | 188 | 16.016 | 189 | 16.042 | 16.254 |
| 40 | 72 | 44.056 | 70 | 44.086 | 44.698 |
| 255 | 11 | 259.000 | 11 | 259.273 | 263.111 |

With the first C patch, sign-off's bench, coverage and mutants checks on `signoff/rre_slice_c.toml`, with the C RTL of `build/rtl_c` and the benches of commit 5e9844c, passed (`signoff run signoff/rre_slice_c.toml -j 4 --only lock,design,bench,coverage,mutants`, 335 s on four cores). The bench passed its twelve runs, coverage was 100% of lines and branches, and mutants were 96.7% overall and 95% in control, with the same two survivors as A: a row's reissue count cleared at reset, which allocation clears again, and the completion FIFO's empty entries reset to ones, which a push overwrites before any read. No mutant fell in the sweep's C logic in that draw. The whole sign-off run of C's slice on the current C RTL (signoff-c-65e57a9) gave the same bench, coverage and mutant figures, with the same two survivors.

The same checks on `signoff/rre_top_c.toml` passed too (1,021 s on four cores). The bench passed its twelve runs, coverage was 100% of lines and branches with the allocator's exclusion, and mutants were 93.3% overall (28 of 30) and 100% in control (20 of 20) with the extra runs, and 86.7% and 95% by the twelve alone. One survivor is A's, the register file's handshake armed on a request seen high after a core reset (below). The other reads bit 1 of the reissue merge's round-robin pointer (`last_q`) inverted, which only changes which slice's range enters the staging FIFO next. Every range still enters once. A C slice offers at most one range every three cycles, so its holding register stays empty for two cycles after each write, and the changed order holds no slice's range back by more than a few cycles. The interface orders ranges only within a slice, so no check at the ports can catch it in C. In A, whose slices offer a range every two cycles, the same change can hold one slice off for as long as two others stream ranges. A's draw does not contain it, and no run streams ranges of two slices past a watched request of a third, so the benches would not catch it there.

With `+test=sweep_wait_zero +seed=1 +stepping=c` added to the C top's `[[extra_bench]]` runs in a copy of its configuration outside the repository, coverage and mutants gave the same figures and survivors (1,009 s), so the run also passes in sign-off's own build.

Earlier, in run bench-f7ac29e, sign-off's bench, coverage and mutants checks on the A configurations all passed. The slice's bench passed its twelve runs, coverage was 100% of lines and branches, and mutants 96.7% overall and 95% in control, with the two survivors above, which no test at the ports can catch. The top's bench passed its twelve runs, coverage was 100%, and mutants 96.7% overall and 100% in control with the extra runs (90% and 95% by the twelve alone). Its survivor arms the register file's handshake on a request seen high after a core reset, not low. Since the slave starts no access until it has seen the core out of reset, that only adds a `clk` cycle to the first access after each core reset, within the interface's "about 6 `fab_clk` cycles".

Each check was seen to fail on a bad input, none of which is in the repository. The settings rows come from run bench-f7ac29e and the stepping rows from bench-5e9844c:

| bad input | run | failure |
|---|---|---|
| slice RTL that loads `QUARANTINE` only every 4,096 cycles after its first 20,000 | slice and top `settings` | row freed before its quarantine could end, or still not free after it; issued record reuses a row too early |
| the same for `REARM` | slice and top `settings` | expiry or abort sooner than `REARM` allows |
| the same for `MAX_REISSUE` | slice and top `settings` | aborted record with its count below `MAX_REISSUE`, or expiry with its count at it |
| the same for `SWEEP_WAIT` | slice and top `settings` | bubble closer than `SWEEP_WAIT`, or slice rate outside its bounds |
| a tick divider that cuts its running interval when `TICK_DIV` is lowered | top `settings` | next tick 16 to 80 cycles after the last one, the running interval is 500 |
| scoreboard that takes each value 3,000 cycles before it is written | slice and top `settings` | expiry sooner than `REARM` allows |
| retire stage whose write flag is stuck at 1 | slice `rows` | no abort of an expired row in 2,000 cycles of duplicates to another row |
| A RTL under `+stepping=b` or `+stepping=c` | `clip`, `ready_latency`, and under `c` every run with a range past a last segment | as in the table above |
| A and B RTL under their own stepping, and B RTL under `+stepping=c` | top `sweep_wait_zero` | slice 0 gave 1500 bubbles in 7,500 cycles, 5.000 apart, where the bound asks for 1843.7 |
| C RTL under `+stepping=a` | `clip`, `ready_latency` | as in the table above |
| `+stepping=d` | slice `clip` | BENCH FAIL: unknown stepping d |
| model whose C keeps the 5-cycle row at `SWEEP_WAIT` 0 | `make pytest` | 3 tests fail, the one that tells C from B among them |
| model whose C keeps A's ranges and placement depth | `make pytest` | 10 tests fail |

A slice bench built with `RRE_STEPPING_C` and run without `+stepping` judged C (it printed `stepping C`, and `clip` passed on C RTL and failed on it under `+stepping=a`).

A scoreboard that expects the new value one cycle early (at the edge before the slice registers it, or from the AHB address phase at the top) still passes. The checks bound each decision by the cycles in which it was seen, which lie many cycles after the write, so they cannot tell a setting that takes effect one cycle early or late from a correct one. Likewise the top's `sweep_wait_zero` cannot see a slice that is slower than the bound by less than about two bubbles in 1,846, 0.1%.

### Mutant survivors of the top

The mutants check of release 1.2's run on `signoff/rre_top.toml` (release-4605d34, with `--release`) left four survivors. Survivor 12 is the register file's handshake armed on a request seen high after a core reset, explained above. The other three change what the ports show, but the twelve runs missed survivors 9 and 107 and most of the places that survivor 23 can take. We made each by hand in a copy of the RTL outside the repository, built the top bench as sign-off's bench build does (Verilator 5.046, `--timing`, `--x-initial unique`, `--x-assign unique`, the project's SRAM and clock gate models, `-O1`) and ran every listed run with `+verilator+seed+1 +period_ns=1.25`. Survivors 9 and 107 live in `u_slice1` alone, so the copies change that instance and leave the other three slices as they are.

| survivor | change | seen at the ports |
|---|---|---|
| 9 | `u_slice1.rearm_q[8]` stuck at 1 (`rre_slice.sv:146`) | In slice 1 a `REARM` with bit 8 clear acts as `REARM` + 256, so a request's next expiry or abort comes 256 ticks late. The reset value 1000 has bit 8 set and shows nothing. |
| 23 | in the search for `u_alloc.above_any`, the value carried into `if (at_or_above[...])` stuck at 1 (`rre_alloc.sv:164`) | The loop is unrolled, and the mutant sits at one row r = 16g + b with b from 0 to 14, which the report does not name. A free row r then counts as lying at or after the pointer. When r is free and below the pointer and no free row of its group lies at or after the pointer, the request gets row 16g, taken or not, in place of the first free row after the pointer. |
| 107 | `s5_row == pointer` stuck at 1 in `u_slice1.u_sweep.touched` (`rre_slice_sweep.sv:190`) | Any completion in slice 1 counts as one of the swept row. A request whose ranges are still leaving when another request of its slice completes is then not re-armed, so it expires again on the next pass, long before `REARM` ticks have passed. A completion in the cycles around a read also defers that row's decision by one pass, which the sweep's slack hides. |

On the old benches survivors 9 and 107 failed `settings` alone, which writes `REARM` values with bit 8 clear and bounds watched requests from above. Survivor 23 was tried at each of its 120 places, stopping at the first run that failed: rows 0 to 14 failed `random`, row 126 failed `reuse`, rows 16 to 110 failed only `settings`, and rows 112 to 125 passed every run, since no run freed a row of the top group below the pointer while the search had to wrap. Two steps were added to runs of the twelve. `reuse` now frees every row between row 0 and the pointer at row 126 and expects row 1 after the wrap, and then frees row 0 and expects row 16. `expiry` now completes a request of each slice while another one's ranges leave, with `REARM` 60 and ticks of 64 cycles, and holds the next expiry to `REARM` on both sides.

| copy | runs that fail, before | runs that fail, after | first failure after |
|---|---|---|---|
| survivor 9 | `settings` | `expiry`, `settings` | watched request 1.25.1 neither expired nor aborted by cycle 32912, 7144 cycles after its last range with REARM at most 60 |
| survivor 107 | `settings` | `expiry`, `settings` | expiry 2 of 1.25.1 in cycle 23931, sooner than REARM allows (cycle 27237) |

With the new step, `reuse` alone fails at every one of the 120 places of survivor 23:

| places of survivor 23 | first run that fails, before | `reuse`, after |
|---|---|---|
| rows 16 to 125 (104 places) | `settings` up to row 110, none from row 112 | search past free rows below the pointer: the request got 0.112.3, the search gives row 1 of slice 0 (row 112) |
| row 0 | `random` | search with row 0 free below the pointer: the request got 0.0.5, the search gives row 16 of slice 0 |
| rows 1 to 14 and 126 | `random` (rows 1 to 14), `reuse` (row 126) | issued record 0.0.5 reuses the row of 0.0.4, whose end record was not taken (rows 2 to 14) |

On the unchanged RTL every listed run of the top passes under its own stepping, with A's RTL, B's and C's (made from the patches in `eco/`), 45 runs in all, and `reuse` and `expiry` pass from random and all-ones starts too. The two runs grow as follows, and the twelve still take about 7 s of processor time together:

| run | cycles before | cycles after |
|---|---|---|
| `reuse` | 41,625 | 52,299 |
| `expiry` | 22,694 | 29,996 |

Sign-off's bench, coverage and mutants checks then ran on these benches with a copy of `signoff/rre_top.toml` outside the repository that leaves out its `[[extra_bench]]` runs, under the same name, so that the draw is the same and the twelve runs alone judge it, as at a release (run mut-588f063). The bench passed its twelve runs, coverage was 100%, and mutants 96.7% (29 of 30) and 100% in control (20 of 20); survivors 9, 23 and 107 were caught, and survivor 12 is the only one left. The copies of survivors 9 and 107 were made on A's RTL only, and the slice bench was not changed.

### Quarantine from the take, and latency at `SWEEP_WAIT` 0

Two faults passed every run before these steps. A slice read `QUARANTINE` when its sweep next came to the row after the take, up to a pass later, so a write in between gave a running quarantine a new end, in every stepping and the grade. The scoreboard accepted any value possibly in force between the take and the row's reuse, which is why no run caught it. In C and the grade, at `SWEEP_WAIT` 0, the sweep stopped S3 to S5 for rows that it then skipped, and no run measured latency while a stream ran beside rows that needed reads. We tightened the `QUARANTINE` bounds and added the last steps of the top's `reuse` run, the slice's `settings` run and both `expiry` runs (above).

Run bench-5ea38fd judged the benches as they now stand on the RTL of 5ea38fd, before the repair, and run bench-4835715 on the RTL of 4835715, which writes the quarantine end in the cycle of the take and stops the pipeline at `SWEEP_WAIT` 0 only for a cycle in which the sweep reads. B's and C's RTL came from `make rtl-b rtl-c` on each, and the grade's from its file lists. Run bench-4835715 is sign-off's bench check on each level (`signoff run signoff/LEVEL.toml --only lock,design,bench`), and the `[[extra_bench]]` runs were built the same way. For run bench-5ea38fd the RTL of 5ea38fd was built outside the checkout with the options of sign-off's bench build.

| level | RTL of 5ea38fd, runs that fail | RTL of 4835715 |
|---|---|---|
| `rre_slice` | `settings`: row of 0.84.1 was free again in cycle 8883, before its quarantine could end (cycle 12909, QUARANTINE 150 when its record was taken in cycle 8140) | 12 of 12 |
| `rre_slice_b` | `settings`: row of 0.41.1 still not free in cycle 7622, its record was taken in cycle 3609 with QUARANTINE at most 40 | 12 of 12 |
| `rre_slice_c` | `settings` as B; `expiry`: a descriptor took 8 cycles to its placement record, the slice's share of the bound is 6 | 12 of 12 |
| `rre_slice_1g` | `settings`: row of 0.10.1 was free again in cycle 7912 (cycle 12007, QUARANTINE 150 at the take); `expiry`: 8 cycles | 12 of 12 |
| `rre_top` | `reuse`: issued record 0.57.0 reuses the row of 0.57.7, which can't be free before cycle 57309 (QUARANTINE 200 when its record was taken in cycle 56512) | 12 of 12 |
| `rre_top_b` | `reuse`, the same for 0.102.0 | 12 of 12 |
| `rre_top_c` | `reuse` as B; `expiry`: a descriptor took 15 cycles from desc to place, the bound is 9 | 12 of 12 |
| `rre_top_1g` | `reuse`, the same for 3.4.7; `expiry`: 15 cycles | 12 of 12 |

On the old RTL the slice's `settings` run now fails in its random part, before the quarantine step. Run first, as it was in an earlier form of the run, the step failed in its first round in every stepping (row of 0.127.1 was free again in cycle 1172, before its quarantine could end (cycle 1207, QUARANTINE 200 when its record was taken in cycle 410)), and its three later rounds alone failed as well (row of 0.127.1 still not free in cycle 3023, its record was taken in cycle 410 with QUARANTINE at most 20). At the top, the later rounds alone failed with the row of 0.57.7 not given out again by cycle 59709, its done record taken in cycle 56512 with QUARANTINE 20. The top's `settings` run failed on the old RTL in every stepping too. A and B passed both `expiry` runs there, as they do on the repaired RTL.

The new steps on the RTL of 4835715 (latencies in cycles, with the count of descriptors at the longest):

| step | A | B | C | grade |
|---|---|---|---|---|
| top `expiry`, latency of 12,000 descriptors at `SWEEP_WAIT` 0 | 7 to 8 (3,799) | 7 to 8 (3,799) | 7 to 9 (4,086) | 7 to 9 (4,066) |
| the same on the old RTL | 7 to 8 | 7 to 8 | 7 to 15 (245) | 7 to 15 (235) |
| slice `expiry`, latency of 3,000 descriptors, and cycles with one held at `in_ready` | 4, none | 4, none | 4 to 6 (15), 8 | 4 to 6 (636), 322 |
| top `reuse`, cycles from the take to the row given out, `QUARANTINE` 200 at the take (bound 797 to 3,916) | 896 to 1,132 | 1,118 to 1,132 | 1,118 to 1,132 | 1,128 to 1,165 |
| the same, `QUARANTINE` 20 at the take (bound 77 to 3,196) | 356 | 356 | 356 | 352 to 356 |
| slice `settings`, cycles from the take to `free_valid`, `QUARANTINE` 200 (bound 797 to 3,332) | 849 to 1,147 | 858 to 1,147 | 858 to 1,147 | 865 to 1,147 |
| the same, `QUARANTINE` 20 (bound 77 to 2,612) | 371 | 371 | 371 | 371 |

C and the grade reach the bound of 9 at the top and the slice's 6 exactly. Every lane kept `descN_ready` high throughout the top's step, since the lane and crossbar registers absorb the cycles that the sweep takes, so at the top the slot share is bounded only loosely. Sign-off's coverage check with the `[[extra_bench]]` runs gave 100% of lines and branches on `rre_slice`, `rre_slice_b`, `rre_slice_c`, `rre_slice_1g`, `rre_top` and `rre_top_1g`. Mutants and gate-level runs were not run on these benches.

Outside the bench check, `sweep_wait_zero` fails in A and B, as before (Known miss). The top's `settings` run first failed in B and C with "aborted record for 0.83.4 carries reissue count 1, MAX_REISSUE was at least 3 from cycle 32136", with these benches and with those of 5ea38fd. The slice was right: the run's last write of `MAX_REISSUE` (1) reached the slices while its AHB transfer still waited for its response, and the abort that it allowed was seen at the `cpl` pins before the bench entered the value, which it did only once the transfer had ended. The repair's timing brought that abort into the window. The top bench now enters a written `QUARANTINE`, `REARM`, `MAX_REISSUE` or `SWEEP_WAIT` when the transfer starts, as possibly in force from then, and as surely in force two cycles after it ends, and the run passes in every stepping. With the benches of 5ea38fd the slice's `settings` run also failed on B's and C's repaired RTL (row of 0.46.1 was free again in cycle 5020, before its quarantine could end (cycle 8360)). That one was the bench's too, which dated the take at the `cpl_taken` pulse rather than a cycle before it, as the plan gives the top's timing (Wanaka-RRE plan, Quarantine).

### Stops without a read at `SWEEP_WAIT` 0

Sign-off's mutants check on the grade's slice left survivor 101 in control, `entering_row == pointer` stuck at 0 in `u_sweep.front_next` (`rtl/1g/rre_slice_sweep.sv:179`). The mutant forgets the descriptor that S3 takes next. At `SWEEP_WAIT` 0 the sweep then stops S3 to S5 for a row that enters S3 in that cycle, finds the row in front and leaves it for the next pass, so the stream loses a slot and no row is read. The latency step of the slice's `expiry` run did not see this in the grade, because every descriptor still reached `place_valid` within 6 cycles and the lost slots stayed below one in 4. In C the same change already failed that step (a descriptor took 8 cycles to its placement record).

We added the read step at the end of the slice's `expiry` run (above), which holds every cycle in which `in_ready` holds a descriptor back to a read seen at the ports. The mutant was made by hand in copies of the grade's and C's sweep outside the repository, and the slice bench was built as sign-off builds it (Verilator 5.046, `--timing`, `--x-initial unique`, `--x-assign unique`, the project's SRAM and clock gate models, `-O1`) and run with `+verilator+seed+1`. In C, a copy of the bench whose `expiry` run holds the read step alone shows that the step catches it by itself as well. The runs gave:

| RTL | runs that fail, before | runs that fail, after | read step: cycles held, rows read, cycles |
|---|---|---|---|
| grade | none | none | 3,501, 3,501, 14,172 |
| grade with survivor 101 | none of the 14 | `expiry`: in_ready held a descriptor back in 3557 cycles while the sweep read 3516 rows | 3,557, 3,516, 14,230 |
| C | none | none | 3,501, 3,501, 14,171 |
| C with the same change | `expiry`, latency 8 cycles | `expiry`, latency 8 cycles | alone: 3,553, 3,512, 14,214 |
| A, B | none | none | 2,644, 2,584, 13,243 (share alone) |

In C and the grade every held cycle comes with one read. The share is 0.247 there, against 0.200 in A and B, whose rows take 5 cycles. The 14 runs are the twelve with `clip` and `sweep_wait_zero`. The step adds about 16,000 cycles to the slice's `expiry` run (43,078 cycles in the grade), which still takes 0.2 s.

Sign-off's bench, coverage and mutants checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`, on three cores) then gave the following, before on the benches of the parent commit and after on these. Mutant figures count the `[[extra_bench]]` runs, with the twelve alone in parentheses.

| level | bench | lines, branches | mutants | control | survivors |
|---|---|---|---|---|---|
| `rre_slice_1g`, before | 12 of 12 | 100%, 100% | 96.7%, 29 of 30 (93.3%) | 90%, 18 of 20 (90%) | 14, 101, 105 |
| `rre_slice_1g`, after | 12 of 12 | 100%, 100% | 96.7%, 29 of 30 (93.3%) | 95%, 19 of 20 (95%) | 14, 105 |
| `rre_slice_c`, after | 12 of 12 | 100%, 100% | 96.7%, 29 of 30 (93.3%) | 95%, 19 of 20 (95%) | 14, 108 |

Survivor 101 is caught by `expiry` at both levels, under the same number in C. The survivors left are known ones: 14 leaves a row's reissue count uncleared at reset, which allocation clears again, 105 inverts a bit of the sweep pointer's reset value, as A's 105 and 106, and C's 108 inverts `pending[index] <= '0'` in `u_retire.pending`, as A's 106. The bench check of A's and B's slice (`--only lock,design,bench`, B's RTL from `make rtl-b`) passed its twelve runs in each. C's slice was not run through sign-off on the old benches. The top bench was not changed, and gate-level runs were not run on these benches.

### Slots lost without a read at the top

Sign-off's mutants check on the grade's top (repair-1g-0006176) left survivor 12, `accept` stuck at 0 in `u_slice3.u_ingress.entering_valid` (`rtl/1g/rre_slice_ingress.sv:86`). It is the slice's survivor 101 seen from the ingress side. Slice 3's sweep is not told that a descriptor from `in_data` enters S3 at that edge, so at `SWEEP_WAIT` 0 it stops S3 to S5 for a row that then turns out to be in front, and the stream loses a slot with no read. The top's latency step did not see it, because its lanes idle one cycle in three and their skid and the crossbar's take up the lost slot, so `descN_ready` stayed high.

We added the read step at the end of the top's `expiry` run (above). The mutant was made by hand outside the repository in three renamed copies: the grade's `rre_slice_ingress` with the change, the grade's `rre_slice` instantiating it, and `rre_top` with only `u_slice3` on that slice, so slices 0 to 2 stay as they are. The same copies were made of C's RTL from `make rtl-c`. The top bench was built as sign-off builds it (Verilator 5.046, `--timing`, `--x-initial unique`, `--x-assign unique`, the project's SRAM and clock gate models, `-O1`) and run with `+verilator+seed+1` and the level's `+period_ns`, with the benches of the parent commit (before) and of 2d2db7e (after). The runs are the twelve with `settings`, `clip`, `ready_latency` and `sweep_wait_zero`.

| RTL, stepping | runs that fail, before | runs that fail, after | read step: held cycles, rows read |
|---|---|---|---|
| grade, `c` | none of the twelve | none | 120, 120 |
| grade with survivor 12 in slice 3, `c` | none of the 16 | `expiry`: desc3_ready held a descriptor back in 146 cycles while slice 3 read 120 rows | 146, 120 |
| C, `c` | not run | none | 120, 120 |
| C with the same change in slice 3, `c` | none of the 16 | `expiry`: 147 cycles against 120 rows | 147, 120 |
| B, `b` | not run | `sweep_wait_zero` (Known miss) | 273, 120 (share alone) |
| A, `a` | not run | `sweep_wait_zero` (Known miss) | 273, 120 (share alone) |
| B under `+stepping=c` | not run | `expiry`: 273 cycles against 120 rows | 273, 120 |

Every held cycle comes with one read in C and the grade, and the count is the same from three random starts and from all ones (`+verilator+rand+reset+2` with seeds 2 to 4, and `+verilator+rand+reset+1`) and with `+seed` 1, 2, 3 and 17. With the mutant the excess is 26 to 28 cycles, against the five allowed. The window closes 8,000 cycles after it opens, and the last aborted record of slice 3 comes 1,570 to 1,792 cycles into it. The step adds 10,485 cycles to the grade's `expiry` run (57,764 before, 68,249 after), and sign-off's bench check of the twelve took 34 s both before and after.

Sign-off's bench and mutants checks on the grade's top (`signoff run signoff/rre_top_1g.toml -j 4 --only bench,mutants`, run mut-1g-2d2db7e, 575 s for the mutants on four cores) gave:

| run | bench | mutants | control | survivors |
|---|---|---|---|---|
| repair-1g-0006176 | pass | 90.0%, 27 of 30 | 100% | 6, 12, 13 |
| mut-1g-2d2db7e | pass, 16 of 16 items | 93.3%, 28 of 30 (90.0% by the twelve alone) | 100%, 20 of 20 | 6, 13 |
| repair3-1g-01b4cbd | pass | 93.3%, 28 of 30 | 100% | 6, 13 |
| repair3-b0d3455 (C's top) | pass | 93.3%, 28 of 30 (90.0% by the twelve alone) | 100% | 6, 13 |

Survivor 12 is caught by `test=expiry,seed=5,stepping=c` ("desc3_ready held a descriptor back in 146 cycles while slice 3 read 120 rows, the pipeline held still without a read"). Survivors 6 and 13 are the known ones, the reissue merge's round-robin bit and the register file's handshake (12 at the freeze). Coverage, gate-level runs and the other levels' mutants were not run on this bench, and the slice bench was not changed.

## Known miss

`+test=sweep_wait_zero` fails in A and B at both levels, and this is the erratum of those steppings in the interface's C section. With `SWEEP_WAIT` 0 their sweep asks for its free cycle only after a cycle without a slot, so each row that needs a read takes 5 cycles while a stream leaves it no slot, one more than `SWEEP_WAIT` + 4: the bubbles come 5.007 (A) and 5.003 (B) cycles apart at the slice and 5.000 at the top, against a bound of 4.063. The run stays in as it is, and its failure message names the erratum. At 1 and above a row takes `SWEEP_WAIT` + 4 cycles in every stepping, within the bound. C stops the pipeline for the bubble cycle, so the sweep reads in it, and passes at both levels.

The top's `settings` run fails in B and C on the RTL of 4835715 (above). It stays in as it is until the RTL is mended.

## The 1 GHz grade

The grade adds no run and no plusarg to the benches, and its configurations run the same runs with `+stepping=c` at `+period_ns=1.0` (signoff/rre_slice_1g.toml, signoff/rre_top_1g.toml, designs/rre_*_1g.json). The quarantine and `SWEEP_WAIT` 0 latency and read steps, added after the freeze, run in the grade as in C.

| run | RTL | slice | top |
|---|---|---|---|
| base-1g-a532a5a | C's, as released | 12 of 12, and `clip`, `sweep_wait_zero` | 12 of 12, and `settings`, `clip`, `ready_latency`, `sweep_wait_zero` |
| pass1-1g-4ab3679 | the grade's of 901accb | 12 of 12; coverage 100%; mutants 96.7%, control 95% | 11 of 12: `reset_random` fails on the lookup assertion from a random start; gate-level runs fail on it too; mutants 93.3%, control 100% |
| bench-1g-27b4cfa | the frozen RTL | 12 of 12; coverage 100% of lines and branches; mutants 96.7%, control 90% | 12 of 12; coverage 100%; mutants 93.3%, control 100% |

The first pass's failure was the assertion on the sweep's lookup register, which compared the register with the table. From a random start the two differ until the slice's registered reset has acted, two edges after power-up. The frozen RTL checks next states instead, which agree from any start, and a copy with the completion's forward taken out fails it in 10 of the slice's 12 runs.

Survivors at the freeze (bench-1g-27b4cfa). The benches were locked then, so none got a new test. A mutant whose proof does not finish within sign-off's time counts as a survivor too, so these figures can move between runs of the same files.

| level | survivor | what it changes |
|---|---|---|
| slice | 14 | `reset_n` stuck at 1 in the reset of `u_rows.reissues`, A's known survivor |
| slice | 103 | a bit of the sweep pointer's reset value inverted, as A's 105 and 106 |
| slice | 107 | `pending[index] <= '0` inverted in `u_retire.pending`, the change of A's known survivor 106 under another number; the freeze candidate's draw (af62565) caught it, so whether it survives rests on its proof finishing in time |
| top | 6 | the reissue merge's round-robin bit, C's known survivor: order between slices, which the interface leaves free |
| top | 12 | the register file's handshake after a core reset, A's known survivor |

After the repair, sign-off's draw on the rebuilt levels left these (repair-1g-b565404, repair-1g-0006176). At the slice, 14 and 105 (the sweep pointer's reset bit, 103 above) are left, and 101, the descriptor that S3 takes next left out of the sweep's rule, is caught by the slice's `expiry` run. At the top, 6 and 13 (the register file's handshake, 12 above) are left, and survivor 12 is new: `accept` stuck at 0 in `u_slice3.u_ingress.entering_valid`, the same change as the slice's 101 in one slice. No run at the top's ports caught it then, because the lane and crossbar registers absorbed the cycles that the sweep took, so a held descriptor slot was not seen at `descN_ready`. The read step at the end of the top's `expiry` run now catches it (Slots lost without a read at the top, above, run mut-1g-2d2db7e).

The third pass's runs drew the same survivors. C's slice, built on every layer (repair3-b0d3455), read 96.7% and 100% in control with survivor 14 alone, and the grade's slice (repair3-1g-01b4cbd) 96.7% and 95% in control with survivors 14 and 105.
