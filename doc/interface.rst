Wanaka-RRE interface
====================

Wanaka-RRE takes the read responses of the NIC's RDMA reads, one 64-byte segment per descriptor, and turns each into a placement record that tells the DMA engine where in host memory the segment goes. Requests are issued to it beforehand. Each outstanding request owns one row of a bitmap, and the block reports when every segment of a request has arrived, or which segments to ask for again when the request's deadline passes.

This page gives everything that can be seen at the ports and registers. The plan (Wanaka-RRE plan) gives the inside.

Clocks and conventions
----------------------

Every port except the AHB-Lite slave is synchronous to ``clk`` (1.25 ns). The AHB-Lite slave runs on ``fab_clk`` (2.5 ns), which is asynchronous to ``clk``. Every stream uses valid/ready: a transfer happens on a rising edge of ``clk`` at which valid and ready are both high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall freely. A cycle is one period of ``clk``. Bit 0 is the least significant bit of every field.

Request IDs
-----------

A request ID is 12 bits.

========== ======= =====================================================
field      bits    meaning
========== ======= =====================================================
slice      [11:10] slice that holds the request
row        [9:3]   row in that slice, below ``ROWS`` (128)
generation [2:0]   life of the row, advanced at every allocation
========== ======= =====================================================

The transmit side learns the ID of a new request from its issued record, and stamps it on every descriptor of that request.

Ports
-----

=================== ===== ======= ==========================================
port                dir   width   meaning
=================== ===== ======= ==========================================
``clk``             in    1       core clock
``fab_clk``         in    1       AHB-Lite clock
``rst_n``           in    1       core reset, active low, asynchronous
``fab_rst_n``       in    1       ``fab_clk`` reset, active low, asynchronous
``descN_valid``     in    1       descriptor lane N (N = 0 to 3)
``descN_ready``     out   1
``descN_data``      in    96      descriptor
``placeN_valid``    out   1       placement lane N, from slice N
``placeN_ready``    in    1
``placeN_data``     out   128     placement record
``issue_valid``     in    1       request issue
``issue_ready``     out   1
``issue_data``      in    80      request
``cpl_valid``       out   1       completion records
``cpl_ready``       in    1
``cpl_data``        out   64      completion record
``reissue_valid``   out   1       missing ranges
``reissue_ready``   in    1
``reissue_data``    out   32      range
``ahb_*``           both          AHB-Lite slave on ``fab_clk``
``scan_en``         in    1       scan shift enable, 0 in functional mode
``scan_in``         in    21      scan chain inputs
``scan_out``        out   21      scan chain outputs
=================== ===== ======= ==========================================

Descriptor (``descN_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ======== ====================================
field                        bits     use
============================ ======== ====================================
request ID                   [11:0]   selects slice, row and generation
segment                      [18:12]  0 to 127
path                         [24:19]  ignored
receive buffer address       [88:25]  copied to the placement record
reserved                     [95:89]  ignored
============================ ======== ====================================

A descriptor may enter on any lane. Its ID selects the slice that handles it, and its placement leaves on the placement lane of that slice.

Placement record (``placeN_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ======== ====================================
field                        bits     value
============================ ======== ====================================
host address bits 47 to 6    [41:0]   request base plus segment, modulo 2^42; 0 for a stale descriptor
request ID                   [53:42]  from the descriptor
segment                      [60:54]  from the descriptor
duplicate                    [61]     the segment had already arrived
stale                        [62]     the request is not outstanding
out of range                 [63]     the segment lies beyond the last segment
receive buffer address       [127:64] from the descriptor
============================ ======== ====================================

At most one flag is set. Stale is judged first, then out of range, then duplicate. A record with no flag set is the first arrival of that segment, and the DMA engine writes it to host memory. A flagged record must be dropped by the DMA engine and its receive buffer freed.

Request issue (``issue_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ======== ====================================
field                        bits     use
============================ ======== ====================================
base address bits 47 to 6    [41:0]   host address of segment 0
last segment                 [48:42]  segments 0 to last make up the request
timeout                      [62:49]  ticks until the first expiry
reserved                     [63]     ignored
requester tag                [79:64]  echoed in the issued record
============================ ======== ====================================

Completion record (``cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ======== ====================================
field                        bits     value
============================ ======== ====================================
kind                         [1:0]    0 issued, 1 done, 2 aborted
request ID                   [13:2]
requester tag                [29:14]  issued records only, else 0
reissue count                [31:30]  expiries that produced ranges; 0 in an issued record
reserved                     [63:32]  0
============================ ======== ====================================

Reissue range (``reissue_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ======== ====================================
field                        bits     value
============================ ======== ====================================
request ID                   [11:0]
first segment                [18:12]  first missing segment of the range
last segment                 [25:19]  last missing segment of the range
reserved                     [31:26]  0
============================ ======== ====================================

Normal operation
----------------

Issue
~~~~~

A request on ``issue`` is given a free row. The slice is chosen round robin among the slices that have a free row, starting after the slice chosen last. Within the slice the row is the first free one at or after the row after the one given out last in that slice, wrapping at ``ROWS``. The row's generation advances by one (modulo 8), and the request's deadline is set to the time base plus its timeout. Its issued record (kind 0) then goes out on ``cpl`` with the new ID and the requester tag. Issued records leave in issue order, and each leaves only after the row is ready for its descriptors, so a descriptor sent after the issued record is seen is never stale.

The issue port holds one request while it is allocated, which takes about six cycles, so ``issue_ready`` is low for part of that time. The allocation also waits while a descriptor to the chosen row, which can only be a late one, is in S3 to S5 of its slice, so ``placeN_ready`` held low can hold the allocation, its issued record and ``issue_ready`` for as long as it stays low. It also stays low while no slice has a free row, while the completion path is full, and during the hold after a core reset (Resets).

Descriptors and placements
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted descriptor makes exactly one placement record, on the placement lane of its slice. For a descriptor with ID (slice, row, generation) and segment s, where the row holds request R:

* stale if the row is not active, or its generation differs from the ID's. Nothing else happens.
* out of range if s is greater than R's last segment. Nothing else happens.
* duplicate if segment s of R has already arrived. Nothing else happens.
* otherwise segment s is recorded as arrived, and the record carries host address base + s. If every segment from 0 to last has now arrived, R is done: its row leaves the active state and a done record (kind 1) is queued.

A slice handles its descriptors one at a time in the order that its crossbar arbiter passes them on, and its placement records leave in that order. Descriptors from one lane to one slice keep their order. Descriptors from different lanes that compete for one slice are taken round robin, and their order is free. So when two copies of one segment arrive on two lanes, either one may be the unflagged record.

With no contention and every ready high, a descriptor accepted in cycle 0 has ``placeN_valid`` high in cycle 7. The bound is 9 cycles. A slice takes one descriptor per cycle back to back, also on a single request, so the four slices together take 3.2 G descriptors/s.

Completion order
~~~~~~~~~~~~~~~~

A done or aborted record of a request leaves on ``cpl`` only after every placement record that its slice produced before the request ended has been accepted on ``placeN``. The DMA engine can therefore release a request's buffer as soon as it sees the done record. The order between a request's records on ``cpl``, the issued record included, and its ranges on ``reissue`` is free. With ``cpl_ready`` low a request can expire while its issued record waits, and its ranges then leave for an ID that the transmit side has not yet learned. The transmit side drops a range of an ID that it does not hold, and loses nothing by it, since it has sent no read for that request yet. Records of different slices leave in a free order.

Deadlines, expiry and reissue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Time is counted in ticks of ``TICK_DIV`` + 1 cycles. The time base is 15 bits, and a deadline is the time base plus a 14-bit interval, modulo 2^15. A request has expired when the 15-bit difference between the time base and its deadline is not negative. A sweep visits every row of each slice once per pass. It starts a pass at the first tick after the previous pass ended, so passes run back to back while one pass takes longer than a tick.

When the sweep finds an active request expired:

* if its reissue count has reached ``MAX_REISSUE``, it is aborted: its row leaves the active state and an aborted record (kind 2) is queued, with the reissue count.
* otherwise its reissue count rises by one, its missing segments go out on ``reissue`` as ranges, lowest first, each a run of consecutive missing segments, and once the last range has gone and no descriptor to the row is in S3 to S5, its deadline becomes the time base plus ``REARM``, both as they stand in the cycle of that write. In the A stepping the last range runs to segment 127 whatever the request's last segment, and the transmit side drops what lies beyond the last segment. For example, a request with last segment 9 that lacks only segment 5 gives the ranges 5 to 5 and 10 to 127. The B stepping clips the ranges at the last segment (B stepping).

A request whose row sees a descriptor in the slice pipeline when the sweep reaches it is left for the next pass. A row that has one there at every visit is left each time, so its expiry waits for as long as that goes on. The descriptor that holds up a re-arm can itself be held in S3 to S5 by a stall (``placeN_ready`` or ``cpl_ready`` held low, see Back-pressure). A row that needs a read takes the sweep at most ``SWEEP_WAIT`` + 4 cycles (5 cycles at ``SWEEP_WAIT`` 0 in A and B, see C stepping), so a pass takes at most ``ROWS`` x (``SWEEP_WAIT`` + 4) cycles plus the time its ranges take to leave, the time that ``reissue`` is held back and the time that a re-arm waits. While the sweep extracts ranges or waits to re-arm, it visits no other row. For the expiry test to stay correct, a pass, together with the passes for which a row is left, must stay below 2^14 ticks less the longest timeout or ``REARM``. So ``reissue_ready`` must not be held low for more than about 2^13 ticks, and neither must ``placeN_ready`` or ``cpl_ready`` while the stall holds a descriptor to a row that waits to re-arm.

A request that completes while its ranges are still going out keeps its done record, and the rest of that expiry's ranges still leave. Its deadline is not re-armed, so its quarantine is never cut short. A request is never both done and aborted, and never done twice. A request's issued record always leaves before its done or aborted record. Within one slice, done and aborted records keep the order in which the slice made them on ``cpl``, and ranges keep theirs on ``reissue``, while the order between the two ports is free.

Quarantine and row reuse
~~~~~~~~~~~~~~~~~~~~~~~~

A done or aborted request's row is not given out again until ``QUARANTINE`` ticks have passed after its done or aborted record was accepted on ``cpl``. Until then descriptors to it are stale, as are descriptors to a free row. The quarantine counts from the record's acceptance, not from the request's end inside the block, because the transmit side may send reads for the request until it sees that record.

The transmit side must send no read for a request after it has seen the request's done or aborted record, and must drop any range of such a request that still arrives. With that, a late segment of an earlier life can match a row only if it outlives eight quarantines, since the generation has 8 values. The network's longest segment lifetime, counted from the sending of the read, must therefore be at most 8 x (``QUARANTINE`` - 1) ticks. One tick is lost because the quarantine starts between two ticks. The reset value (128 ticks of 1 us) covers a lifetime of 1 ms.

Where requests meet
-------------------

=============================================== ==========================================================
case                                            outcome
=============================================== ==========================================================
two descriptors to one segment, back to back    the first is unflagged, the second a duplicate
the same, on two lanes in one cycle             one is unflagged, the other a duplicate; which one is free
a duplicate right behind the completing segment a duplicate, or stale if it is merged after the row has left the active state; it completes nothing
a descriptor after its request completed        stale
a descriptor after its request was aborted      stale
a segment and the sweep's expiry of its request the segment is placed unflagged if it is merged before the sweep's decision, and the expiry is then dropped; after the decision it counts for the request, or is stale if the request was aborted
final segment and the sweep on the last expiry  either done or aborted, never both; the segment's record is unflagged if done, stale if aborted
an old segment after its row was reused         stale, since the generation differs
an old segment after eight reuses               placed for the new request; prevented by ``QUARANTINE``
an issue while no slice has a free row          waits at ``issue_ready``
many rows expiring while ``reissue`` is held    every range is kept; the sweep waits, descriptors are not stalled
an AHB write while the core reset pulses        ERROR if the core was in reset when the access needed it; otherwise done once
=============================================== ==========================================================

Back-pressure
-------------

``placeN_ready`` low holds slice N's pipeline once its 4-entry placement FIFO and the 2-entry output register fill, and then its descriptors back up through the crossbar to every lane that feeds it, and it can hold an issue given to slice N (Issue). ``cpl_ready`` low fills the 64-entry completion staging FIFO, then each slice's completion FIFO, and then stalls every slice and ``issue``. ``reissue_ready`` low fills the 256-entry reissue staging FIFO and then holds the sweeps; descriptors keep flowing. When ``reissue_ready`` rises after a long hold, the FIFO sends two ranges every three cycles (two, then a gap) for as long as the slices refill it with a range every cycle, and one range a cycle once they fall behind. No record is ever lost or repeated.

Registers
---------

The registers sit on ``clk`` behind the AHB-Lite slave. Accesses are single 32-bit words, and ``ahb_haddr[1:0]`` must be 0. Every register resets with the core reset.

======= ============== ====== ============ =====================================================
address name           access reset        bits
======= ============== ====== ============ =====================================================
0x000   ID             RO     0x5252_0001  block identity
0x004   STATUS         RO     see text     [0] issue hold active, [30:16] time base
0x008   TICK_DIV       RW     799          [15:0] cycles per tick, less one
0x00C   QUARANTINE     RW     128          [13:0] ticks
0x010   REARM          RW     1000         [13:0] ticks added to the time base at each re-arm
0x014   MAX_REISSUE    RW     3            [1:0] expiries with ranges before abort
0x018   SWEEP_WAIT     RW     16           [7:0] cycles the sweep waits for a free read slot
0x020   ISSUED         RC     0            issued records
0x024   DESCRIPTORS    RC     0            accepted descriptors
0x028   DUPLICATES     RC     0            duplicate records
0x02C   STALE          RC     0            stale records
0x030   OUT_OF_RANGE   RC     0            out-of-range records
0x034   DONE           RC     0            done records
0x038   ABORTED        RC     0            aborted records
0x03C   EXPIRIES       RC     0            expiries that produced ranges
0x040   RANGES         RC     0            ranges extracted
======= ============== ====== ============ =====================================================

A written ``QUARANTINE``, ``REARM``, ``MAX_REISSUE`` or ``SWEEP_WAIT`` reaches the slices one ``clk`` cycle after the register takes it, since each slice registers the settings where they enter. A sweep decision, a re-arm or the start of a quarantine in that cycle still uses the old value. The value is read when it is used: a quarantine already running keeps the end it was given, a deadline keeps the value it was re-armed with, and a row's next expiry compares its count with the ``MAX_REISSUE`` in force at that visit. The issue hold after a core reset reads ``QUARANTINE`` at the top, without that cycle.

Unlisted bits read 0 and ignore writes. RC counters are 32 bits, wrap, count events of all four slices, and clear on any write to them, whatever its data. A read leaves them unchanged. A write to a read-only register and any access to an unmapped word completes with OKAY and has no effect, and reads give 0. A change of ``TICK_DIV`` takes effect at the next tick, and the interval already running keeps its length. Reads that end with ERROR, and accesses while the AHB-Lite slave is in reset, return 0. Rows are numbered from 0, and after a core reset every generation is 0, so the first life of a row has generation 1, and the first request goes to slice 0, row 0. A counter increment and a clearing write in the same cycle leave the counter at 0.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave decodes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. A transfer whose ``ahb_hsize`` is not 2 (word) or whose ``ahb_haddr[1:0]`` is not 0 gets an ERROR. Every other transfer needs the core: the slave inserts wait states while it passes the access to ``clk`` and back, which takes about 6 ``fab_clk`` cycles, and completes with OKAY. The slave sees the core reset through a two-stage copy, so it lags the core by two to three ``fab_clk`` cycles. If the core is in reset when an access starts, the slave waits up to four more ``fab_clk`` cycles for it to leave reset and then ends the transfer with ERROR, so an access whose address phase is at the first ``fab_clk`` edge after ``rst_n`` rises is still served. If the core reset comes while an access waits for its acknowledge, the transfer ends with ERROR, and a write may or may not have taken effect before the reset, which clears it anyway. ERROR is the usual two-cycle response. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a burst is handled as its single beats.

Resets
------

Each reset is asynchronous at its pin, synchronised in its own domain and used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Its effect therefore starts two to three cycles of its clock after the pin falls and ends two to three cycles after it rises.

=============== ================================================================= =====================
reset           what it clears                                                    minimum low time
=============== ================================================================= =====================
``rst_n``       all core logic and registers, every row (all become free), every  16 cycles of ``clk``
                FIFO, counter and the time base
``fab_rst_n``   the AHB-Lite slave and its side of the handshake                  8 cycles of ``fab_clk``
=============== ================================================================= =====================

The minimum lengths cover the two-stage synchroniser in the reset's own domain, the two further register stages that carry the core reset to the slices, and the two-stage copy of each reset into the other domain, which must see the reset for at least one edge. Both resets may be asserted in any order and overlap in any way.

While the core is in reset, and until the slices are out of reset, ``descN_ready``, ``issue_ready`` and ``placeN_valid``, ``cpl_valid`` and ``reissue_valid`` are low, so no port accepts or offers a transfer. Records and descriptors inside the block are lost, and requests outstanding before the reset are forgotten. After the reset ``descN_ready`` rises within 8 cycles.

``issue_ready`` stays low after a core reset until 8 x ``QUARANTINE`` ticks have been counted since the reset ended (STATUS[0] shows the hold), which covers the longest segment lifetime allowed above. The count is not limited to the 15-bit time base, and once the hold has ended it does not come back until the next core reset. Row generations restart at reset, so a late segment of a request issued before the reset could otherwise match a new request with the same ID. The hold uses the live ``QUARANTINE`` and ``TICK_DIV`` registers, so software that knows no old segment is in flight can shorten it by writing them first.

While only ``fab_clk`` is in reset, the core keeps running. The AHB-Lite slave leaves reset two to three ``fab_clk`` cycles after ``fab_rst_n`` rises. Until then it drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while idle, and answers any transfer whose address phase it sees with ERROR, so no transfer is taken while it is in reset. An access that was waiting for the core when the fabric reset came is abandoned, and a write that the core had not yet taken is dropped. The core takes a new access only after it has seen the request line low since its own reset ended, and the slave starts one only while the acknowledge is low and the core is out of reset, so an access is never done twice or answered with another's data.

Scan
----

In scan shift (``scan_en`` high, ``clk`` and ``fab_clk`` at 10 ns) the flops form 21 chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 lie in the slices, four each (chain 4s to 4s+3 in slice s). Chains 16 to 19 are the top's ``clk`` chains and chain 20 its ``fab_clk`` chain. The chains invert, since the scan flop has only an inverted output. In functional mode ``scan_en`` must be 0 and ``scan_out`` is not defined.

In shift the tester reaches the scan ports through the NIC's pads and test wiring, which can take most of a shift cycle. Each scan port therefore gives the outside 4 ns of the 10 ns cycle: ``scan_en`` and ``scan_in`` may change up to 4 ns after the rising edge of ``clk`` (``scan_in[20]`` of ``fab_clk``), and ``scan_out`` is valid from 4 ns before the next one. The block then has 6 ns to bring a change of ``scan_en`` to every scan flop and clock gate, and 6 ns each for the first and the last stage of each chain. In functional mode every scan port has 625 ps each way.

B stepping
----------

The B stepping is a metal-only respin of the slice and changes two things that can be seen at the ports: the reissue ranges and the depth of placement back-pressure. Everything else on this page holds for both steppings, and so do the port widths, the record formats and the registers.

Reissue ranges
~~~~~~~~~~~~~~

In B every range is clipped at the request's last segment L. The ranges of an expiry are the runs of consecutive missing segments among segments 0 to L, lowest first, so no range starts or ends beyond L. A run that continues past L ends at L, and the segments beyond L, which never arrive because their descriptors are out of range, give no range of their own. A request whose last segment is 127 gets exactly the ranges of the A stepping.

A row that misses nothing at or below L gives no range. An active request always misses a segment there, since it would otherwise be done, so every expiry of B still sends at least one range. The reissue count, ``EXPIRIES``, the re-arm once the last range has gone and the order rules are as in A. ``RANGES`` counts the ranges that leave, so it counts one range fewer than in A for each expiry in which segment L has arrived and L is below 127, because A's last range then starts beyond L.

Each slice puts out at most one range every three cycles in B, against two in A, because the range extractor spends a third cycle on every range to make the clip from its registers. The time that an expiry's ranges take to leave (Deadlines, expiry and reissue) therefore grows by up to half.

================ =========================== ========================= =====================
last segment     missing at the expiry       A stepping                B stepping
================ =========================== ========================= =====================
9                5                           5 to 5, 10 to 127         5 to 5
9                2, 3 and 7                  2 to 3, 7 to 7, 10 to 127 2 to 3, 7 to 7
9                8 and 9                     8 to 127                  8 to 9
40               all (nothing has arrived)   0 to 127                  0 to 40
127              3 and 100 to 127            3 to 3, 100 to 127        3 to 3, 100 to 127
127              all                         0 to 127                  0 to 127
0                0 (nothing has arrived)     0 to 127                  0 to 0
================ =========================== ========================= =====================

A request whose last segment is 0 has one segment. It can only expire with segment 0 missing, because that segment completes it, so in B its one range is 0 to 0 at every expiry until it completes or is aborted.

Placement back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

The ``placeN`` handshake is unchanged: a record moves on an edge at which ``placeN_valid`` and ``placeN_ready`` are both high, in the slice's placement order. What changes is how far records back up inside the slice. The slice stops its pipeline one cycle after its 4-entry placement FIFO holds at least 2 records (3 in A), because the DMA engine's B stepping adds a cycle of ready latency. One more record can land in that cycle, so in B the FIFO holds at most 3 records and one entry is always free.

================================================ =========== ===========
while ``placeN_ready`` is held low               A stepping  B stepping
================================================ =========== ===========
records in the slice's placement FIFO, at most   4           3
records waiting for lane N, at most              6           5
FIFO level at which the pipeline resumes         2 or less   1 or less
================================================ =========== ===========

The records waiting for lane N are those in the FIFO and the two in the top's output register. So when ``placeN_ready`` falls during a stream to slice N, the slice's pipeline stops one record earlier in B, and its descriptors back up to ``descN_ready`` one record earlier. No record is lost or repeated in either stepping. With ``placeN_ready`` high, or low for too short a time to fill the top's output register, nothing changes: the rate is 3.2 G descriptors/s and the latency 7 cycles, as in A.

C stepping
----------

The C stepping changes one thing against B: the sweep's row time at ``SWEEP_WAIT`` 0. Everything in B, the clipped ranges and the shallower placement back-pressure included, holds in C, and so does the rest of this page.

The sweep waits ``SWEEP_WAIT`` cycles for a free read slot on a row that needs a read, and then makes S3 leave the next cycle free. In A and B the request for that free cycle always goes out after at least one cycle without a slot, so ``SWEEP_WAIT`` 0 acts as 1 and such a row takes 5 cycles while descriptors stream, one more than the ``SWEEP_WAIT`` + 4 that this page gives. This is an erratum of A and B, and software that needs the shorter pass there must allow for 5 cycles a row. In C, when ``SWEEP_WAIT`` is 0, the slice's pipeline (S3 to S5) also holds still in the cycle of that request, as it does under placement back-pressure, so the sweep reads in that cycle and the row takes 4 cycles. The sweep asks for that cycle only when it will read the row in it, that is when neither the descriptor in S3 nor the one that S3 takes next is to the row, and a row that a descriptor in S3 or S4 holds is left for the next pass at once, without waiting for a slot. The request reads the row's state as it stands in the request cycle. When S5 completes that same row in that cycle, the row is ended in the next cycle and the sweep passes it without a read, but S3 to S5 still hold still for that one cycle. At 1 and above nothing changes.

================================================ =========== =========== ===========
row that needs a read, while descriptors stream  A stepping  B stepping  C stepping
================================================ =========== =========== ===========
``SWEEP_WAIT`` 0                                 5 cycles    5 cycles    4 cycles
``SWEEP_WAIT`` W, 1 or more                      W + 4       W + 4       W + 4
================================================ =========== =========== ===========

A sweep's free cycle costs the stream one descriptor slot, so at ``SWEEP_WAIT`` 0 a slice whose every row needs a read gives the sweep one slot in 4 cycles in C, against one in 5 in A and B. The records in S4 and S5 wait that cycle too, so in C a descriptor inside the slice can take one cycle longer for each cycle that the sweep takes while it passes. Placement order, flags and counters are as in B.

Speed grade at 1 GHz
--------------------

The 1 GHz grade is the C stepping implemented again for ``clk`` at 1.0 ns. ``fab_clk`` stays at 2.5 ns, asynchronous to ``clk``, and scan shift stays at 10 ns on both clocks. The ports, record formats, registers and reset values are C's, and so is every figure that this page gives in cycles. A descriptor accepted in cycle 0 still has ``placeN_valid`` high in cycle 7 (bound 9), placement ready still drops at two of four FIFO entries, a sweep row still takes ``SWEEP_WAIT`` + 4 cycles, and the order rules are unchanged. One descriptor per cycle per slice now gives 4.0 G descriptors/s.

Everything counted in ``clk`` cycles is 20% shorter in time. That includes the tick, because ``TICK_DIV`` still resets to 799, and so every interval counted in ticks: the timeout of each request, ``REARM``, the quarantine and the issue hold after a core reset. Written to 999, ``TICK_DIV`` gives ticks of 1 us, and every interval in ticks is then as long as in C.

=========================================== ====================== =========== =========== ====================
figure                                      count                  C, 1.25 ns  grade       grade, ``TICK_DIV``
                                                                               (reset      = 999
                                                                               values)
=========================================== ====================== =========== =========== ====================
tick                                        ``TICK_DIV`` + 1       1.0 us      0.8 us      1.0 us
                                            cycles
lifetime covered by ``QUARANTINE`` 128      8 x (128 - 1) =        1.016 ms    0.813 ms    1.016 ms
                                            1,016 ticks
issue hold after a core reset               8 x 128 = 1,024 ticks  1.024 ms    0.819 ms    1.024 ms
re-arm interval, ``REARM`` 1000             1,000 ticks            1.0 ms      0.8 ms      1.0 ms
=========================================== ====================== =========== =========== ====================

So at reset values the quarantine covers a lifetime of about 0.8 ms, not 1 ms. A network whose segments can live 1 ms needs ``TICK_DIV`` = 999, or a larger ``QUARANTINE`` (158 at 0.8 us ticks).

The minimum reset lengths count synchroniser stages in both clocks, so they are counted again with a ``fab_clk`` cycle of 2.5 ``clk`` cycles rather than 2. A reset is long enough when its pin is still low at the edge at which the last register that it must reach acts on it. For ``rst_n`` that is the AHB-Lite slave, which thereby sees the core in reset while it still is, and for ``fab_rst_n`` it is the core side of the handshake. A synchroniser takes up to one cycle of its clock for the phase of its input and one more to its output, and the logic behind it acts at the next edge. Each count is rounded up to the next whole cycle of the reset's own clock above it, which leaves room for the sampling windows.

=============== =============================================== ================= ================= ====================
reset           count                                           C, 1.25 ns        grade, 1.0 ns     minimum in the grade
=============== =============================================== ================= ================= ====================
``rst_n``       2 ``clk`` cycles to the core's synchroniser     2 + 3 x 2 = 8,    2 + 3 x 2.5 =     16 cycles of ``clk``,
                output, then 2 ``fab_clk`` cycles to the        so 9 cycles       9.5, so 10        16 ns
                slave's copy and 1 ``fab_clk`` edge at which    (11.25 ns)        cycles (10 ns)
                the slave acts on it
``fab_rst_n``   2 ``fab_clk`` cycles to the slave's             2 + 3 x 0.5 =     2 + 3 x 0.4 =     8 cycles of
                synchroniser output, then 2 ``clk`` cycles to   3.5, so 4 cycles  3.2, so 4 cycles  ``fab_clk``, 20 ns
                the core's copy and 1 ``clk`` edge at which the (10 ns)           (10 ns)
                core acts on it
=============== =============================================== ================= ================= ====================

The slices act on ``rst_n`` 5 ``clk`` cycles after the pin falls at the latest (2 to the synchroniser output, the top's and the slice's register, and the edge at which the slice's logic acts), which the first row covers. The grade keeps C's minimum lengths. The 16 cycles of ``rst_n`` are 16 ns at 1.0 ns, against 20 ns in C, and still cover the 10 cycles counted, while the 8 cycles of ``fab_rst_n`` stay 20 ns.
