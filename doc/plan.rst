Wanaka-RRE plan
===============

Wanaka-RRE is the read-response reorder engine of a 1.6 Tb/s NIC. It sits between the receive pipeline, which delivers RDMA read responses as 64-byte segments sprayed over up to 64 paths, and the DMA engine, which writes them to host memory. Every outstanding request owns a 128-bit row of a bitmap in one of four slices. A segment sets its bit and leaves as a placement record with its host address. A request completes when the first missing segment lies beyond its last one, and a deadline sweep turns expired rows into ranges to reissue. The block is built in ASAP7 at 800 MHz as one slice master hardened and placed four times, under a top level that holds the crossbar, the allocator, the completion and reissue merges and the registers.

What is seen at the ports and registers is in the Wanaka-RRE interface. This page covers how it is built.

Levels and clocks
-----------------

=========== ============== =========================================================================
level       module         contents
=========== ============== =========================================================================
slice       ``rre_slice``  hardened partition, ``ROWS`` requests (128), three 128x64 SRAMs
top         ``rre_top``    four slices, crossbar, allocation, completion and reissue merge, registers, three 64x64 SRAMs
=========== ============== =========================================================================

=========== ========= ========= ===================================================
clock       func      shift     drives
=========== ========= ========= ===================================================
``clk``     1.25 ns   10 ns     slices, crossbar, allocation, merges, register file
``fab_clk`` 2.5 ns    10 ns     AHB-Lite slave
=========== ========= ========= ===================================================

The two clocks are asynchronous. The only paths between them are the AHB request and acknowledge handshake and the reset copies, all through two-flop synchronisers (``rre_sync``).

``ROWS`` lives in ``rre_pkg`` so that the top and the slice agree on it without a parameter override. The SRAMs stay 128 words deep at any setting between 64 and 128.

Reset pipeline
--------------

``rst_n`` passes ``rre_reset_sync`` (two flops) on ``clk``, then one register in the top and one in each slice before it is used. The extra stages let the reset cross the die as an ordinary timed path. A second copy of the top's core reset, delayed by three cycles, gates ``descN_ready`` and ``issue_ready``, so a port never accepts a transfer while a slice behind it is still in reset. ``fab_rst_n`` passes its own ``rre_reset_sync`` on ``fab_clk``. Each synchronised reset is also passed through a ``rre_sync`` into the other domain.

Slice pipeline
--------------

A descriptor takes seven cycles from the pin to ``placeN_valid``. Cycle 0 is the cycle in which ``descN_valid`` and ``descN_ready`` are both high, and each row's work is loaded into a register at the end of its cycle.

===== ====================== =============================================================================
cycle stage                  work
===== ====================== =============================================================================
0     top lane register      capture, slice select from ID [11:10]
1     top crossbar           round robin per slice over the four lanes, crossbar output register
2     wire to the slice      slice ingress register (skid)
3     S3 ingress             same-row compare with the descriptor in S4, segment one-hot, read-port arbitration, SRAM read addresses
4     S4 merge               read data, bypass or hold registers, fresh flag, stale, out-of-range and duplicate flags, merged row, bitmap write, bypass register
5     S5 retire and FIFO     host address add, placement record into the 4-entry FIFO, completion test of the merged row, row state update
6     slice output           FIFO head on the slice's placement port, top output register
7     top pin                ``placeN_valid`` high
===== ====================== =============================================================================

The latency is 7 of the 9 cycles allowed. The host address add was moved from cycle 4 to cycle 5, where only the FIFO write follows it, so the cycle-4 path from the SRAMs ends at the merged row and the bitmap write.

Bitmap and bypass
~~~~~~~~~~~~~~~~~

A row is split over ``u_bitmap_lo`` (segments 0 to 63) and ``u_bitmap_hi`` (64 to 127). Both halves and ``u_context`` are read together at the end of S3 and written together at the end of S4, so a read in S3 sees every write of a descriptor that left S4 at least one cycle earlier. The only descriptor whose write it can miss is the one in S4 at the same time, and S3 compares the rows. On a match it reads nothing, and S4 takes the row and the context word from the bypass register, which holds the row as written by the previous descriptor (or as read, with the fresh flag applied, when that one wrote nothing) and its context word. The context word is bypassed too, because the free read slot may have been given to the sweep for another row.

Every write is a full-row write of both halves. Allocation never writes the bitmap: it sets the row's fresh flag, S4 then reads the row as zeros, and the first descriptor that writes clears the old request's bits with its full-row write and clears the flag.

Stall
~~~~~

The slice stalls S3, S4 and S5 together from a registered flag, set when the placement FIFO held at least 3 records in the previous cycle or the completion FIFO held at least 3. Because the flag is registered, one more record can land after the count reaches the threshold, so the 4-entry FIFOs never overflow. A stalled S4 copies its read data into hold registers in its first cycle, so a read slot given to the sweep during the stall never changes what it works on. A stalled S3 repeats its read in the cycle in which the stall ends. Each descriptor writes the bitmap once, as it leaves S4.

Row state
~~~~~~~~~

``rre_slice_rows`` keeps, for every row, its state, generation, fresh flag and 2-bit reissue count in flops. The states are free, active, ended (the done or aborted record has not yet been accepted on ``cpl``) and quarantined. The state and generation are checked in S4 for the stale flag, and again when any change takes effect:

* S5 completes a request only for a descriptor that set a new bit, and only while the row is active with the descriptor's generation. The row becomes ended in that cycle.
* The sweep's abort and expiry take effect only while the row is still active with the generation that the sweep read, and only while no descriptor to that row is in S3, S4 or S5. Otherwise the sweep leaves the row for the next pass. The re-arm write waits while a descriptor to the row is in S3 to S5, so that it never meets a read of the same word, and it is dropped if the row has left the active state or changed generation by then.
* Allocation of a row waits while any descriptor to that row is in S3, S4 or S5, so no old read or bypass of the row survives it.

These rules make completion, abort and re-arm of one request mutually exclusive, and the murphi pipeline model checks that.

Context write port
~~~~~~~~~~~~~~~~~~

``u_context`` has one write port. The quarantine write goes first, allocation second and the sweep's re-arm third. An allocation or re-arm that loses simply waits a cycle.

Quarantine
~~~~~~~~~~

The top sends ``cpl_taken`` with the row for each done or aborted record accepted at the ``cpl`` pins, one cycle after the take. In that cycle the slice writes the row's quarantine end with a masked write of bits [63:49], and the row moves from ended to quarantined. The end is the time base plus ``QUARANTINE`` of the cycle of the take, which the sweep keeps in a register for this, so a later write of ``QUARANTINE`` leaves a running quarantine alone. A quarantined row past its end becomes free at the sweep's next visit. So the quarantine always counts from the moment the transmit side could have seen the record. This was found by the message model, where a done record held back by ``cpl_ready`` let the row's eight lives pass within one segment lifetime.

Completion and its order
~~~~~~~~~~~~~~~~~~~~~~~~

Done and aborted records go into a 4-entry completion FIFO in the slice. Each entry carries the number of placement records that were pushed before it and have not yet been accepted at the ``placeN`` pins. The top returns a ``place_taken`` pulse for each accepted record, every entry's count falls by one on it, and the head leaves only at zero. So a done record never passes the request's last placement.

Sweep and ranges
~~~~~~~~~~~~~~~~

``rre_slice_sweep`` keeps the 15-bit time base and walks a row pointer over the rows, one pass per tick. Free and ended rows are passed in one cycle. An active or quarantined row needs a read slot: any cycle in which S3 has no descriptor, has one to the same row as S4, or is stalled. After ``SWEEP_WAIT`` cycles without a slot, S3 takes no new descriptor for one cycle. The sweep skips a row that is in S3 or S4 when it would read it and comes back on the next pass.

The read gives the row (fresh flag applied) and its context word, which the sweep keeps in a register beside the range extractor. In the next cycle it decides:

* quarantined and past its quarantine end: the row becomes free and is reported to the allocator.
* active and expired with a reissue count at or above ``MAX_REISSUE``: abort, if the completion FIFO has room and S5 holds no writing descriptor. The row becomes ended.
* active and expired otherwise: the reissue count rises, and ``rre_slice_range`` extracts the missing ranges from the kept row, two cycles a range (find the next missing segment, then the end of its run). The ranges leave under valid/ready. When the last one has gone, the sweep writes the kept context word back with the deadline set to the time base plus ``REARM``.

While the extractor holds a row, the sweep reads no other. In the A stepping the last range runs to segment 127. The kept context word holds the last segment beside the extractor, so the B stepping can clip the ranges with spare gates alone.

Slice ports
-----------

The slice talks to the top only through registered, cycle-exact interfaces. All are on ``clk``.

=================== ===== ======= =====================================================================================
port                dir   width   use
=================== ===== ======= =====================================================================================
``rst_n``           in    1       synchronous core reset from the top, registered again in the slice
``in_*``            in    83      descriptor from the crossbar, {receive buffer [63:0], segment [6:0], ID [11:0]}, valid/ready
``place_*``         out   128     placement record, valid/ready, the FIFO head
``place_taken``     in    1       pulse for each of this slice's records accepted at the ``placeN`` pins
``alloc_valid``     in    1       one-cycle allocation request with ``alloc_row``, ``alloc_base``, ``alloc_last``, ``alloc_timeout``
``alloc_ack``       out   1       one-cycle pulse with ``alloc_gen``, once the row is active and its context written
``free_valid``      out   1       one-cycle pulse with ``free_row``, a row that left quarantine
``cpl_taken``       in    1       one-cycle pulse with ``cpl_taken_row``, a done or aborted record of that row accepted at the ``cpl`` pins
``cpl_*``           out   13      {reissue count [1:0], aborted, ID [9:0]}, valid/ready
``range_*``         out   24      {last [6:0], first [6:0], ID [9:0]}, valid/ready
``tick``            in    1       one-cycle pulse per tick
``cfg_*``           in    38      ``QUARANTINE``, ``REARM``, ``MAX_REISSUE``, ``SWEEP_WAIT`` from the register file
``events``          out   8       one-cycle pulses: descriptor, duplicate, stale, out of range, done, aborted, expiry, range
``scan_*``          both  9       ``scan_en``, four chains in and out
=================== ===== ======= =====================================================================================

The slice does not know its own number, so it sends only ID [9:0] in completion and range records and the top adds bits [11:10]. The top sends at most one allocation to a slice until its acknowledge. At reset every row is free and the top's free vectors hold ``ROWS`` ones, and afterwards the free reports keep them equal to the rows that are free and not yet handed out. ``place_taken`` comes from the top's output register, so it may lag the pin by a cycle. A count of at most seven outstanding records fits, since the slice FIFO holds four and the top's output register two.

Top units
---------

============================= =======================================================================================
unit                          job
============================= =======================================================================================
``rre_xbar``                  four lane skid registers, a round-robin arbiter and 4:1 mux per slice, four output skid registers
``rre_alloc``                 issue skid, a free vector of ``ROWS`` bits per slice fed by the slices' free reports, slice and row choice, allocation request and acknowledge, issued record
``rre_cpl_merge``             the issued record first, then round robin over the four slices' completion records, into the 64-entry staging FIFO (``u_cpl_stage``)
``rre_reissue_merge``         round robin over the four slices' ranges into the 256-entry staging FIFO, two ranges a word in ``u_reissue_stage0`` and ``u_reissue_stage1``
``rre_ahb``                   AHB-Lite slave on ``fab_clk``, holding registers, fabric side of the handshake
``rre_regs``                  core side of the handshake, registers, tick divider, time base, issue hold, event counters
============================= =======================================================================================

The allocator handles one request at a time. It chooses the slice and row, sends a one-cycle allocation request, and waits for the slice's acknowledge, which carries the new generation once the context word is written and the row is active. Only then does the issued record enter the completion merge, so every descriptor sent after it finds the row ready.

The AHB handshake
~~~~~~~~~~~~~~~~~

The fabric side captures the address phase and the write data into holding registers, which are not reset, and raises ``req``. The core side sees ``req`` through ``rre_sync``, makes the access, holds read data in its own holding register and raises ``ack``. The fabric side sees ``ack``, answers the transfer and drops ``req``, and the core then drops ``ack``. The core takes a request only after it has seen ``req`` low since its own reset ended, and the fabric side starts one only while ``ack`` is low and the core is out of reset, as seen through the reset copy. Address and data are stable whenever the other side samples them, so they cross without synchronisers.

Sizes
-----

The sizes follow from the first synthesis and placement (run ci-b6484e0 for the slice, pd-6df7c9f and pd-40f35b6 for the top).

The slice synthesizes to 17,845 cells at ``ROWS`` = 128, of which 2,898 are flops. That is 19% below the 22,000 cells of the first estimate, at the top of the accepted range of ``ROWS``, so the slice keeps 128 rows and its size is taken as it is. Placed with its taps and 2% of spares, its cells cover 2,482 um2, and with the three macros (842.7 um2) a core of 92.8 by 69.7 um gives 52.0%. The core's height is three quarters of its width, so that two rows of two slices and the strip make a 3:2 die, and a 2.16 um margin all round gives a slice of 97.1 by 74.0 um.

The top's own logic synthesizes to 19,914 cells, 4,082 of them flops, 42% above the estimate of 14,000. Most of the excess is the flop banks that the plan asks for (lane and crossbar skid registers, four free vectors of 128 bits and the counters), each flop with an inverter, since the scan flop has only an inverted output. The strip is 35.5 um wide. Two slices and a 12 um channel give 206 um across and 160 um up, so with the strip and the margins the die is 245.6 by 163.6 um, 3:2 within 0.1%. The 1,094 west-edge pins sit on every third M4 track (0.144 um), which takes 157.5 um of the 159.3 um core edge.

Each slice port has a 300 ps budget at the slice boundary. The top register behind it gives about 50 ps of clock-to-output, and up to 130 um of wire to a far slice, repeated on M6, about 80 to 150 ps, so 300 ps leaves margin for the repeaters' placement. Flat timing across the levels checks the real figure.

Floorplan
---------

The die is a 3:2 rectangle of 256.6 by 170.9 um (43,857 um2, within the goal of 44,000). The top's own logic lies in a 46 um strip along the west edge, next to the 1,094 signal pins that it serves, in pin order: placement output registers in the south, lane registers and crossbar in the middle, and the allocator, the merges, the three top SRAMs, the AHB slave and the registers in the north. The four slices lie east of it in two rows of two, 12 um apart: slice 0 south-near, slice 1 south-far, slice 2 north-near and slice 3 north-far, so slice order follows the placement lanes from the south. The north row is mirrored about the x axis.

The slice was sized for 52% utilization from its synthesized area at RTL freeze, and its core is held at that 92.826 by 69.660 um since. The settings registers added after the freeze take it to 52.2%. In each slice ``u_bitmap_lo`` is mirrored so that its pins face those of ``u_bitmap_hi`` across the merge, bypass and retire logic, and ``u_context`` faces the address adder and the sweep. The three SRAMs stand in one row along the south edge, so that the north half is free for wires across the slice. With ``u_context`` on the north edge, every wire across had to pass between its corner and the top of ``u_bitmap_lo``, where the router left all its markers, and global routing with 0.3 of each layer held back overflowed in 879 places there against none with the row (runs/route_first.rst). The slice's signal pins lie on its west edge on M4. At both levels every data input gets a buffer beside its pin at placement, so that no port meets logic directly.

The first strip was 34 um wide, with the SRAM column taking 8.4 um of it and its halos north of y = 65 um. The top's cells stood at 69% of the strip's free area on average, but at 90 to 100% in the 20 um beside the pins, and the router left 1,641 markers at x 3 to 15 um, y 89 to 127 um, where the descriptor lanes enter the crossbar (run signoff-09ed742). The band's routing budget, per micron of edge, shows that tracks were not what ran out:

===== =========== ========== ============= ============== ============
layer direction   pitch (um) tracks per um straps, per um pins, per um
===== =========== ========== ============= ============== ============
M2    east-west   0.036      25.9          3.7 (rails)    none
M4    east-west   0.048      20.8          none           6.9
M6    east-west   0.064      15.6          4.4            none
M3    north-south 0.036      27.8          none           none
M5    north-south 0.048      20.8          3.0            none
M7    north-south 0.064      15.6          7.4            none
===== =========== ========== ============= ============== ============

The 392 descriptor pins need 7 east-west tracks per micron of edge, and the three east-west layers leave 47 after pins and straps (M2 has seven tracks in each 0.27 um row). What the band lacked was room for the pins' vias and the cells' own pin access, since the lane registers and the crossbar's first stage were packed against the pins. The strip is therefore as wide as the goal allows at 3:2, 46 um, and the top is placed routability-driven at a target density of 0.65, so its cells come to 47% of the free area on average and 60 to 65% in the band (run pd-cd2a309).

Clocking
~~~~~~~~

``clk`` enters the north edge above the channel between the slice columns and runs down it to the middle channel, where it splits into an H whose four ends are the slice clock pins, at the middle of each slice's edge that faces the middle channel. A separate branch from the same root feeds the strip. Delay stages ahead of the H, added one at a time once the strip's tree is built, bring the slices' flops to the mean arrival of the strip's flops at SS within half a stage, counting the slice's own mean arrival from its clock pin (186 ps at SS, from its view). With the first tree the strip's flops ran 100 to 150 ps behind the slices', which cost every path from the strip into a slice that much setup and took the flat run's hold at the top's input ports to -46 ps. Each SRAM's clock pins hang on a buffer of their own beside the SRAM, driven from the net above the nearest leaf, since on the leaf itself they took it to 85 ps of slew at TT. The tree builder leaves each leaf buffer at a branch point of its own tree, which for the few clusters of flops in the middle channel lay up to 48 um from their sinks, and one such leaf reached 74 ps of slew. Every leaf buffer of the top that stands more than 4 um from the middle of its sinks is therefore moved there before legalization. ``fab_clk`` enters at the north-west corner beside the AHB slave.

Power
~~~~~

The slice uses M1 to M5 with supply pins on M5. The top uses M1 to M7, with M6 and M7 straps over the whole die joined to the slices' M5 pins, and supply pins on M7. The static IR limit of 3% of 0.63 V per rail, at 2.5 mW per SRAM, is split as 1.0% in the slice and 2.0% at the top. Sign-off adds the 2.5 mW to the SRAM model's own power, which its Liberty gives as 1.345 pJ on each edge of ``rclk`` and ``wclk``, about 4.3 mW at 800 MHz. With its data pins, each SRAM is therefore analysed at about 6.9 mW, so the specification's 2.5 mW is met with margin. The kit's SRAM model is typical-only, so every power and IR figure that rests on it is an estimate.

The top's supply comes from bumps about 50 um apart on each rail, and each bump's 16 um pad lands on every M7 strap of its rail below it. M6 and M7 run over the whole die, slices included, so that a slice draws on its neighbours' bumps as well as its own. M6 straps are 0.288 um wide every 2.7 um, M7 straps 0.544 um wide every 2.7 um, and M5 straps in the strip and channels every 2.7 um. The M5 straps stop at the slices, whose own M5 straps stand 2.5 um off the top's: drawn across a slice, the top's straps touched its M5 signal wires, which gave 77 M5 markers and a short between the rails in run signoff-13e4e5b. The first M7 straps were 1.088 um wide every 5.4 um, which broke the deck's maximum width of 0.64 um (M7.W.2), so they were halved and doubled in number for the same copper. The bumps stand in four rows of five on each rail. Along a row the two rails alternate 25 um apart, and the next row swaps them, so that each rail's bumps form a staggered lattice with neighbours about 50 um apart. One column stands over the strip's SRAMs, and the rows run through the middles of the two slice rows, of the channel between them and just under the north edge. With three aligned rows the north SRAM's current crossed 23 um of M6 from the nearest VDD bump and read 2.58% of drop (run signoff-13e4e5b). Sign-off feeds each slice's current into the middle of each of its M5 supply pins, so the rows through the slices' middles sit where its model draws most. At the metal's sheet resistance (0.38 and 0.40 ohm a square on M6 and M7), the first grid, whose straps over each slice stopped at its edge, read 11% of drop in sign-off. runs/ir_top.rst records how the grid was sized. The slices' and SRAMs' own grids only join the core straps above their supply pins. Their halo is half the rows' own, because a wider one cut the vias of the rails at the rows' edge, and a row of the middle channel then hung on its M1 rail alone.

Slice views at the top
~~~~~~~~~~~~~~~~~~~~~~

The top is built as far as detailed routing on views of the slice written after its clock tree, with parasitics estimated from placement, so that it need not wait for the slice's routing. From its ECO stage on it is timed against views of the routed and extracted slice, and repaired and rerouted where they differ. Each Liberty view is written in a session with one corner loaded, from an SDC without the outside driver, which write_timing_model would count into every arc. write_timing_model keeps only the latest path from the clock to each output, so each view also gets an early copy whose clock arcs sit at each output's earliest arrival in the slice, and the top's flow times hold with it. Sign-off times the top against the views alone, so hold out of the slices is judged by the flat timing across both levels. The views carry no OCV and assume a sharp edge at their inputs, so the top's flow keeps 40 ps of setup margin and holds every net to 150 ps of slew.

The slice's LEF covers M1 to M4 over the whole outline, less a window of 0.08 um round each pin, so it depends on the outline and pins alone: the early and final LEFs are equal, and the ECO stage stops if they are not. M5 stays open in the LEF, because pdngen joins no strap to a pin on a layer that the LEF obstructs anywhere. The top lays the M5 cover itself, as routing blockages ahead of its grid, less the same windows round the slice's M5 pins, so that its own M5 straps stop at each slice as well. The router takes a cover as wide metal, which asks 0.072 um of space on M4 and M5, hence 0.08 um; on M4 the windows of neighbouring pins merge into a strip 0.176 um deep along the west edge, where M4 runs only east to west, into the pins. The top's wires so cross the slices on M6 and M7 only, and meet a slice only at its pins.

Test structures
---------------

Scan flops are SDFHx1 to SDFHx4, swapped in by an odb script because scan_replace fails on ASAP7, and stitched after placement. Each slice has four chains, and the top has four ``clk`` chains and one ``fab_clk`` chain. No chain crosses a clock domain or a level, and none ends on a synchroniser's first stage. A chain's first and last flops are port registers, so at the top each chain is turned to end on its flop nearest its ``scan_out`` pin. Stitched by location alone, chain 19 ended on a spare flop 100 um away in the north channel, whose clock came 75 ps after the port registers' mean.

Spare cells are 2% of each level's cell area (NAND2, NOR2, INV, AOI22, OAI22, XNOR2 and scan flops), placed after global placement in clusters on a grid of at most 12 um over the bitmap, range and FIFO-control logic, so that every type lies within 15 um of any point there. A cluster holds one x1 RVT cell of each type and a tie cell, 1.094 um2 in all. The grid sets the number of clusters, and where 2% of the cell area needs more, the extra clusters go to the centres of the grid squares with the most logic, since a square's centre is its farthest point from the grid. A cluster whose grid point falls on a macro moves to the nearest free spot. In the slice the covered logic is ``u_merge``, ``u_retire``, ``u_range`` and the FIFO control of ``u_place`` (its index, level, pending and stall registers and the entry clock gates). At the top it is the placement output registers and ``u_cpl_merge`` and ``u_reissue_merge``. Buffers that placement repair adds later on long nets are not counted as covered logic, because an ECO never patches them.

======= ============== =========== =============== ======================
level   grid pitch     clusters    share of area   worst distance (type)
======= ============== =========== =============== ======================
slice   11.7 x 10.6 um 46          2.03%           11.6 um (NAND2)
top     11.0 x 11.4 um 56          2.03%           11.2 um (INV)
======= ============== =========== =============== ======================

The spare gates are dont_touch with tied inputs. The spare flops sit on ``clk`` with D tied low and SE on ``scan_en``, and the stitcher puts them on the chains. They can't be dont_touch, because OpenDB refuses the scan connection to such an instance, so the ECO of a later stepping must find them by their ``spare_`` names.

B stepping
----------

B clips each missing range at the request's last segment in ``rre_slice_range``, taking the last segment from the sweep's kept context word, and lowers the placement FIFO's stall threshold from three records to two in ``rre_slice_place``, because the DMA engine's B adds a cycle of ready latency. Both are RTL patches in eco/ and a metal-only ECO on the routed A slice.

C stepping
----------

C changes one thing against B: the sweep's row time at ``SWEEP_WAIT`` 0. In A and B the sweep asks S3 for a free cycle only after at least one cycle without a read slot, so at 0 a row that needs a read takes 5 cycles, not the ``SWEEP_WAIT`` + 4 of the interface. In C the sweep's request at ``SWEEP_WAIT`` 0 also enters the next state of the placement stall register, so S3 to S5 hold still for that cycle and the sweep reads in it. A row then takes 4 cycles at 0, and nothing changes at 1 and above. The clipped ranges and the stall at two placement records are B's. The change is a patch in eco/ on B's RTL. Its logic needs more NAND2 and NOR2 gates than B's slice has free spares, so C's slice is built on every layer from the patched RTL, with A's floorplan, pins and outline. Its LEF is A's, and C's top is A's top with four C slices in it.

Speed grade at 1 GHz
--------------------

The 1 GHz grade is C's function built again on every layer for ``clk`` at 1.0 ns, so the four slices take 4.0 G descriptors/s. ``fab_clk`` stays at 2.5 ns and scan shift at 10 ns. The ports, pin order, registers, reset values and every cycle count that the interface gives are C's (Wanaka-RRE interface, Speed grade at 1 GHz). The levels are ``rre_slice_1g`` and ``rre_top_1g``, built by ``make GRADE=1g`` into build/1g and signed off by signoff/rre_slice_1g.toml and signoff/rre_top_1g.toml. The modules keep their names.

The grade's RTL is its own files. rtl/1g holds a copy of each module that differs from A's, with C's changes written in, and the grade's file list takes those in place of A's of the same name. A, B and C keep their RTL, patches and scripts and still build byte for byte as released, which a parameter in the shared files would not allow, and a diff of rtl/1g/X.sv against rtl/X.sv shows the grade's whole change to a unit. A patch series on a copy would hide the grade's RTL in build/. The constraints are in constraints/1g and the settings that differ in flow/settings/grade_1g.mk.

Starting point
~~~~~~~~~~~~~~

C's RTL as released passes every run of the testbench at ``+period_ns=1.0`` with ``+stepping=c``, the reset runs included. Synthesized at 1.0 ns and placed with scan flops, clock gates, OCV and uncertainty, the slice reads -3.5 ps at SS (7 endpoints, 13 ps in all) and the top -31 ps, so repair at placement alone nearly closes both levels with ideal clocks (runs/grade_baseline.rst). At 800 MHz the slice's worst routed path ran from the sweep's pointer through the row table's 128-way lookup to the sweep's decision, about 1,160 ps from clock to D, against about 945 ps available now.

Pipeline
~~~~~~~~

The grade keeps the slice pipeline of seven cycles (Slice pipeline, above) with three changes in the slice and one at the top, none of which moves a cycle count at the ports.

* The sweep reads the state of its row from a register in ``rre_slice_rows``. The register holds the three state bits alone, and the generation, fresh flag and reissue count are still read from the table at the pointer, as in C, since they go only into registers. Every cycle the register is loaded with the table's state of the row that the pointer holds next (the same row, or the next one when the sweep moves on), with every update that lands at the end of that cycle applied exactly as the row's own flops take it: allocation, completion in S5, the sweep's abort, free and expiry updates, the record taken at the ``cpl`` pins and the sweep's quarantine write. So the register always equals the table at the pointer, the sweep decides as in C, and a row still takes ``SWEEP_WAIT`` + 4 cycles. The pointer only ever steps to the next row, and to row 0 after the last one, where the sweep waits for a tick. A tick during a pass is not acted on, so these two rows are the only ones the register can need. The 128-way lookup now starts and ends at registers, and the select between the two rows is the last gate before the register. An assertion (``sweep_lookup_current``) checks the equality in every testbench run, and the grade's pipeline model checks it in every state (Wanaka-RRE protocol models).
* ``tick`` and ``cpl_taken`` with ``cpl_taken_row`` are registered where they enter the slice, and the placement FIFO's head is held in an output register, so these three port groups run from a register to a register at both levels (Port budgets, below). The tick register delays the slice's time base by one cycle, which moves no figure that the interface gives, since every interval is counted in ticks. (What a tick is worth in time is another matter: at the reset value of ``TICK_DIV`` it is 0.8 us at 1.0 ns, and the interface's section on the grade gives what that does to the quarantine.) The taken register brings the quarantine write one cycle later, so the grade's sweep keeps the end of the cycle of the take for two cycles. Neither register is reset, because the top holds both inputs low in reset and sends its first tick ``TICK_DIV`` + 1 cycles after it, and no record is taken before one has been issued. The head register is loaded with the entry that will be at the FIFO's head in the next cycle, or with the record that S5 writes there, so ``place_data`` is the same in every cycle and the latency stays 7.
* At the top, the completion and reissue merges form their output queue's next state both with and without a pop, and the port's ready only picks between the two. The ready arrives 625 ps into the 1.0 ns cycle, and in the first full pass ``reissue_ready`` through the queue's shift and fill logic missed by 41.7 ps (runs/grade_first_pass.rst).

RTL freeze
~~~~~~~~~~

The grade's RTL is frozen at commit 27b4cfa, after its first full pass at both levels. At the freeze the slice synthesizes to 19,469 cells and the top's own logic to 20,102. The slice's core is 96.120 by 72.090 um and its die 100.440 by 76.410 um, and the top's die is 263.196 by 175.230 um, 3:2 within 0.1%. Placed at 1.0 ns with ideal clocks, the slice reads -6 ps and the top -1 ps at SS, within 1% of the period (run trial-1g-f5933d3).

The closure changed nothing in the RTL after the freeze: every miss of the routed levels was mended in the flow (runs/grade_closure.rst). Each change before the freeze and what it gained, at SS:

================================== ============================ ============================== ==================================
change                             before                       after                          runs
================================== ============================ ============================== ==================================
sweep lookup registered            C's RTL placed at -3.5 ps;   placed at -3.3 ps, the new     base-1g-a532a5a, pass1-1g-4ab3679
                                   at 800 MHz the routed        register's input the worst;
                                   slice's worst path           no lookup path among the
                                                                routed slice's 79 misses
``tick``, ``cpl_taken`` and the    flat timing -5.0 ps into     slice placed at -6 ps, no      pass1-1g-4ab3679, trial-1g-af62565
placement head registered          the slices (taken row)       port path among the misses
merges' queues ahead of the ready  top -41.7 ps signed off      top placed at -1 ps, the       pass1-1g-4ab3679, trial-1g-af62565,
                                   (``reissue_ready``), -1.9    ready paths above +0.3 ps      trial-1g-f5933d3
                                   ps placed (``cpl_ready``)
================================== ============================ ============================== ==================================

Timing budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

A path between two flops at SS has 1,000 ps less 35 ps of setup uncertainty, less the capturing flop's setup (about 30 ps) and the clock skew, with every cell and wire 5% slower than its Liberty figure (10% for the SRAMs, which have a typical view only). That is about 930 ps against the 1,180 ps of 800 MHz, 20% less for every path.

The SRAM read to bitmap write runs from the bitmap SRAM's read data (240 ps, 264 ps with its derate) through the merge and the new-bit test to the write enable of the other half, whose setup is 50 ps. That leaves the merge about 620 ps. The grade's first placement gives 805 ps from the clock to the write enable against 915 ps required (+110 ps, ideal clocks). These SRAM figures are estimates, because the SRAMs have a typical view only and are taken 10% slower at SS. The path still holds if the SRAM's read and setup at SS are up to 1.38 times its typical figures. The merge bypass loop, from the bypass register through the merge back into it, is +151 ps at the same placement (``u_merge/bypass_segment`` to ``u_merge/bypass_wrote``). Both stay one cycle. In the first full pass the routed slice, taken without any repair after routing, missed by 71.2 ps on this path from the hold registers' select (``u_merge/hold_valid``), 30 ps of it the SRAMs' clock arriving ahead of the flops', and one round of swaps to SLVT on it gave +4.3 ps (runs/grade_first_pass.rst). The closure mended it in the flow with no change to the RTL. The 30 ps came from the hold registers' own tree, which ran late behind its gate, and with that tree built again the signed-off slice meets every path (Clock tree, below).

Port budgets
~~~~~~~~~~~~

A slice port path runs from a register at one level to a register at the other, and the slice's constraints give the top's part of it as an input or output delay from the mean clock arrival at the slice's registers. At 800 MHz every port carried 300 ps. For the grade each port group's top part was measured on release 1.2's routed top, for its worst slice instance, which is always a far one (runs/grade_budgets.rst). The routes from the strip to the far slices are 154 to 265 um, and buffered wire costs about 1.25 ps per um at SS, 190 to 330 ps. With the top register's clock-to-output, any logic at the top and the launch clock's arrival against the slice's mean, the top's part comes to 300 to 690 ps. Each group's budget is the measured top part plus 50 ps, rounded up to 25 ps, and the slice keeps the rest of 965 ps. The measured top part holds the late derate of the launching clock. The 50 ps covers the early derate of the slice's own tree on the capturing side (about 20 ps at its 400 ps of insertion at SS), the balance left between the strip's and the slices' trees, and changes of the top's placement. Flat timing across the levels checks the sum. The three groups that are registered at the slice's edge keep 290 ps in the slice for the register's clock-to-output and its wire to the pin, and the top gets the rest.

=================================== ========== =========== ==========================================
ports                               top (ps)   slice (ps)  note
=================================== ========== =========== ==========================================
``in_valid``, ``in_data``           425        540
``in_ready``                        525        440
``place_ready``, ``place_taken``    400        565
``place_valid``, ``place_data``     675        290         head register in the slice
``alloc_valid``                     450        515
``alloc_row``, ``alloc_base``,      625        340
``alloc_last``, ``alloc_timeout``
``alloc_ack``, ``alloc_gen``        625        340
``free_valid``, ``free_row``        650        315
``cpl_valid``, ``cpl_data``         400        565
``cpl_ready``                       425        540
``cpl_taken``, ``cpl_taken_row``    675        290         input register in the slice
``range_valid``, ``range_data``     450        515
``range_ready``                     350        615
``tick``                            675        290         input register in the slice
``cfg_*``                           725        240
``events``                          550        415
``rst_n``                           425        540
``scan_in[0]`` to ``scan_in[3]``    725 to 800 165 to 240  functional mode; 4,500 in shift
``scan_out[0]`` to ``scan_out[3]``  775 to 825 140 to 190  functional mode; 4,500 in shift
=================================== ========== =========== ==========================================

The scan pins kept A's 300 ps until the grade's flat timing read -14.1 ps from ``scan_in[7]`` into the head of a far slice's chain (flat-1g-d2bb6b1). In functional mode the top gives its own scan ports half a cycle outside (500 ps), and the chain's route across the top comes on top of that. Each chain's pins therefore carry the 500 ps and that chain's route to its far slice as measured on close-1g-d2bb6b1's top (162 to 233 ps in, 222 to 261 ps out), rounded up to 25 ps with 50 ps in hand. ``scan_en`` is held low in functional mode and keeps 300 ps. The same route makes the scan inputs arrive at least 40 ps after the clock in both modes, so their least input delay is 40 ps where every other input's is 0. With 0 the slice padded the path from each scan pin to its chain head with hold buffers, and flat timing then missed setup into the far slice's chain head by 1.3 ps (flat-1g-886f861).

The top's own port budgets are the specification's figures (500, 560 and 625 ps, AHB-Lite 1,100 ps), counted from the mean clock arrival at the top's port registers as at 800 MHz, so the clock's insertion delay does not count against them. At 1.0 ns a completion output keeps 340 ps for its register's clock-to-output and the wire to the pin.

Three groups did not fit a cycle as built at 800 MHz: ``place_data`` (494 ps at the top and 642 ps in the slice, through the FIFO's read mux), ``cpl_taken_row`` (474 and 597, into the row state) and ``tick`` (382 and 729, into the time base). Each would need a quarter of its slice side cut, so each is registered at the slice's edge as above, and the top already drives the inputs from registers and takes ``place_data`` into its output register.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to LVT first, so flops and clock buffers are LVT, and logic comes from LVT and RVT. Repair may use SLVT on the paths that need it, and the share of SLVT cells must stay at most 35% of each level's cells. The first placement of the grade's slice has 6.1% and the baseline top 2.6%.

Floorplan
~~~~~~~~~

The slice's core is set from the grade's synthesis at 52%, with the 2% of spares counted as cells. The frozen RTL synthesizes to 2,660.4 um2 of cells counted as scan flops, with 53.2 um2 of spares, 842.7 um2 of macros and 47 um2 of taps, which gives a core of 96.120 by 72.090 um (1,780 sites by 267 rows) and with the 2.16 um margin a slice of 100.44 by 76.41 um, 3.4% wider and taller than A's. (The first pass used the core of the first synthesis without spares, 93.474 by 70.200 um.) The macros, pins, grid and spares follow the slice's scripts above unchanged. The top is built from that slice as A's is: two rows of two slices 12 um apart, the 46 um strip on the west edge with every wide port in the frozen order, AHB-Lite, clocks, reset and scan on the north edge, and the die a 3:2 rectangle, about 263 by 176 um from the frozen slice. A's goal of 44,000 um2 for the die is in A's limits, and the grade's limits set none. Spares are fresh, 2% of each level's cell area, on the same grid rule.

Clock tree
~~~~~~~~~~

The slice's tree is built as A's, with one change for its gated nets. The tree builder clusters sinks only on nets of more than 200, and the slice's six gated nets have 128 to 192, so their registers hung on H-tree leaves that fell on the SRAMs and were moved tens of microns from their sinks. The grade's clock tree script builds each gated net again: the sinks are halved along the longer side until a cluster holds at most 16 within 24 um with its centre off the macros, a buffer stands at each cluster's centre, the leaves are grouped by 6 within 30 um under a branch buffer, and a root buffer beside the gate drives the branches. A free register farther than 12 um from its leaf moves to a nearer one, because the builder's 40 um clusters took no account of the macros.

The SRAMs' clock pins hang on a buffer of their own, fed from the net above the nearest leaf of the free tree, as in A. The SRAM's view has no internal insertion delay, so its clock arrives one buffer after the leaves' input, about 15 ps after the free registers' mean at SS. The write side uses that skew, and the read side pays it: on the routed slice the bitmap write enables have +64 ps and the slowest read (the context SRAM into the placement stage) +15 ps. A later SRAM clock would take the read's margin.

Signed off, the grade's slice has 249 ps of insertion delay at SS and 69 ps of skew, against A's 246 and 72 ps, and 32.4 ps of clock slew at TT (run close2-1g-5191a71).

The top's tree balances the slices against the strip as A's does, on estimated wires at its clock tree stage. Routed and extracted, that left the slices' registers 10 to 21 ps ahead of the top's own, and since the slices hold three quarters of the die's registers, the die's mean clock arrival, from which the ports count when the die is timed flat, came about 10 ps ahead of the top's. The top's ECO therefore balances again on extracted parasitics, by taking the buffers that clock the slices alone one Vt slower while that brings the slices nearer the top's mean. In close3-1g-58b1018 three buffers went to RVT, and the slices ended 4 to 5 ps after the top's registers at SS and 4 to 10 ps ahead at FF. The top's insertion delay is 431 ps at SS with 109 ps of skew.

Power
~~~~~

The IR split stays 1.0% in the slice and 2.0% at the top, with 3.125 mW (2.5 mW at 800 MHz scaled to 1 GHz) added to each SRAM's own 5.4 mW at 1 GHz, which with its data pins gives about 8.6 mW, and the logic's power at 1 GHz. As in A, the drops below rest on the typical-only SRAM model and are estimates. At 800 MHz the top read 1.86%, which scales toward 2.3%, so the top's grid needs more capacity than A's. The first pass kept A's grid and bumps to measure the drop at the grade's power: 2.18% on VDD at slice 0 and 2.12% on VSS at the reissue SRAM, with the slice at 0.62% (runs/grade_first_pass.rst). To come under 2.0% the grid's resistance must fall by about a tenth. The M7 straps are already at the deck's widest, so the closure puts the M6 and M7 straps every 2.16 um in place of 2.7 um, a quarter more copper. The straps then take 9.2 of M7's 15.6 tracks per um, and by the review's count about 750 M6 tracks stay over each near slice for the 420 wires that cross it. The closure's global route checks that. On the first pass's top with the new straps, our own drop analysis, scaled against sign-off's first-pass figures, gave 1.79% on each rail, a global route had no overflow, and 701 M6 tracks stayed free over a near slice, of which the router used up to 216 (runs/grade_closure.rst).
