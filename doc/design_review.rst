##########################
Sanukite-CIU Design Review
##########################

The plan was reviewed before design work by working concrete cases through
it: ordinary operation (O), limits, errors and mode changes (L), and budgets
(B). Five further cases (C) follow them. Each case is listed below with its
severity, its fix or the reason for none, the test or run that covers it,
and the status from what has run.

Bench runs are named by their plusargs (+test=NAME, random with +seed=1 and
+seed=2). All sixteen pass on the frozen RTL (commit 3c0c685) in the sign-off
bench check of both levels. make model runs the Murphi models messages, pipeline and
pipeline_4slot, and passes. The placed slice and the placed top are the
placement runs at TENANTS 48, and the floorplan check is
flow/scripts/check_floorplan.tcl on the placed slice. Clock trees and
global and detailed routes of both levels have run
(runs/index.rst), and the slice has run through the whole sign-off
(run S23); flat timing has not.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - A waiting head followed by five more beats to its slice took 13 cycles
       to its first chunk, and 64 beats about 71, because each bank write
       blocked the grant before it.
     - serious
     - One-beat write buffer in ciu_cbuf. A read wins its bank while the
       buffer is empty. Selecting slices by tag[2:0] would not help, and
       completion credits would stall all eight slices.
     - +test=bursts (head followed by 5 and by 63 beats), +test=workload
       (latency_cycles)
     - passes, latency 9
   * - O2
     - Two issues to an empty stream in consecutive cycles. The egress read
       the first slot's link entry before the second was linked into it, and
       the stream deadlocked.
     - serious
     - The head's next slot is held in flops and loaded by the link pipeline
       when it links behind the head.
     - make model (pipeline, pipeline_4slot), +test=ordering
     - passes
   * - O3
     - An issue during the last chunk of a stream's only slot. Issue and
       egress both read and wrote the stream-table row without a write mask,
       so the new tail was lost.
     - serious
     - Only the link pipeline uses the stream table. Emptiness comes from
       head_valid. The tables are single-port macros, so no two-port table.
     - make model (pipeline), +test=ordering (link at the grant of the last
       chunk)
     - passes
   * - O4
     - A lone stream of one-chunk slots was granted again before its head
       advanced, so a chunk went out twice and its tag was released twice.
     - serious
     - Chunk index, head advance and the ready update are made inside the
       one-cycle grant loop.
     - +test=ordering (one-chunk slots back to back), +test=random
     - passes
   * - O5
     - The deficit reload took a cycle without a grant, so a lone tenant of
       weight w received w/(w+1) of the egress.
     - serious
     - The reload is made in the grant cycle, and only in one.
     - +test=fairness (lone tenant at weight 1)
     - passes
   * - L1
     - A ring access raised during a core reset got no acknowledge, stalled
       the ring and was then carried out on the cleared registers.
     - serious
     - A core-ready level into each ring node, and an error answer while it
       is low.
     - +test=core_reset (accesses during the reset and in the first cycle
       after it)
     - passes
   * - L2
     - Every egr_ready held low under load, then released. Decrements took
       every stream-table cycle, and four tags per cycle met a merge of two
       lanes.
     - serious
     - Releases never touch the stream table, and a slot's last chunk needs a
       release credit.
     - +test=backpressure
     - passes
   * - L3
     - After a core reset the stream table still held the old tail, so the
       first issue to that tenant linked behind a stale slot.
     - serious
     - Emptiness comes from head_valid, which the reset clears, so a stale
       tail is never read.
     - +test=core_reset (busy streams take new slots), four-state simulation
     - bench passes, four-state simulation not yet run
   * - L4
     - A weight of 0, or a weight never written, could hold a tenant's tags
       forever.
     - minor
     - The field holds weight minus one and resets to 3.
     - +test=registers (field 0 with the stream ready), +test=fairness
     - passes
   * - L5
     - A registered iss_ready lowered below two credits let a ninth record
       into an 8-entry FIFO.
     - minor
     - iss_ready is loaded from the credit counts' next values, with two
       credits kept back.
     - +test=bursts (records into one slice every cycle, FIFO held by refill
       reads)
     - passes
   * - L6
     - A ring flit offered during a ring reset was lost without the sender
       knowing.
     - minor
     - ring_in_ready and ring_out_valid are 0 during a ring reset.
     - +test=ring_reset (a reset at each of 48 ring cycles of an access to
       slice 7)
     - passes
   * - B1
     - Same case as O1.
     - serious
     - As O1.
     - As O1.
     - passes
   * - B2
     - Four stream-table accesses per slot capped a slice at half rate for
       alternating tenants and one-chunk slots.
     - serious
     - One read and one write per slot, one write when forwarded.
     - +test=workload (iss_accept_pct), +test=bursts (alternating tenants)
     - passes, 100%
   * - B3
     - The clock path to slice 7's egress registers was estimated at 540 ps
       against 405 ps. Reduced, since budgets count from the mean clock
       arrival and only skew remains.
     - serious, reduced
     - The core_clk tree balances slice clock pins against the top's
       registers within 5% of the period.
     - skew and insertion script, flat timing across both levels; the top's
       tree stage reports the offsets (runs/top_route.rst, T5)
     - after the tree on estimated wires (T7) core_clk 58.4 ps against 58.8
       and ring_clk 222.5 ps against 250; routed with the kit's extraction
       (T10) fails: core_clk 195.6 ps, ring_clk 413.3 ps; flat timing and
       the skew script not yet run
   * - B4
     - A mirrored pair of banks put 534 pins into one channel too narrow for
       tracks, taps or hold buffers.
     - minor
     - Each pair faces a 20 um channel, and the pairs stand back to back.
     - floorplan check (channels, taps), global route of the placed slice
       with zero overflow
     - check passes; the global routes (S15, S21, S22, S23) show no
       overflow at the bank channels; S23's detailed route leaves 442
       violations, most at the north-west corner of the first bank's pin
       edge, which sign-off's routing, drc and lvs checks fail
   * - B5
     - The scan swap took a 140 um outline from 52.7% to 55.1%.
     - minor
     - The outline is derived from the scan netlist with a hold-buffer
       allowance.
     - floorplan check (starting utilization)
     - passes, 53.0%
   * - B6
     - Slice ring pins on the west edge could not be reached, and top ports
       had no buffer beside their pins.
     - minor
     - Ring pins on the slice's north edge, and a port-buffer strip along the
       west and south edges.
     - floorplan check (pin sides), placed top, top routing
     - check passes; the top's detailed route (T10) leaves 216 violations,
       all at the inner corner of the L, none at the ports or slice pins
   * - C1
     - A stream advances to its last slot, whose link entry still holds a
       next slot from the slot's earlier use.
     - serious
     - A link_valid flag per slot, cleared at FIFO entry and set by the link
       write.
     - make model (pipeline, fault stale_link), +test=ordering (stale link
       entry), +test=random
     - passes
   * - C2
     - After a core reset a tag is issued again while its old completion is
       on its way, and the old beat is sent as the new record's data.
     - serious
     - A beat for a slot that is not issued is dropped, and the requester
       reuses such a tag only once its old completion has returned.
     - make model (messages, pipeline, fault reuse_while_beat_in_flight),
       +test=core_reset (late beats, and old beats taken in the cycle of
       their tags' new records or one cycle before), +test=errors
     - passes
   * - C3
     - Beats to one slice in every cycle keep the write buffer full, so a
       waiting head misses the 12-cycle bound.
     - serious
     - A bypass register for the first chunk of a waiting head, granted
       while the buffer is full.
     - +test=bursts (head among back-to-back beats), +test=ordering (the
       same case in every slice after every stream has used the bypass
       register)
     - passes
   * - C4
     - A short core reset during a ring access clears the acknowledge before
       the ring side sees it, and the ring hangs.
     - serious
     - core_ready stays 0 until the core side has seen the request low, and
       the node answers with an error while it reads 0.
     - +test=core_reset (3-cycle resets at ten points of an access)
     - passes, with a residual weakness
   * - C5
     - Registered egress outputs with a registered ready learn of a transfer
       a cycle late and send one chunk per two cycles.
     - serious
     - egr_ready and ring_out_ready load their output registers directly.
     - +test=backpressure (toggling and held ready), +test=workload, placed
       slice
     - bench passes, egr_chunk_pct 100

Three cases need a note.

B3 was met after the top's tree on estimated wires (T7) and is missed on
the routed top (T10): the long wires to the slices are faster than the
estimate. Flat timing and the skew script wait for the top's sign-off
outputs. B4's channels routed clean in the first pass (S15 to S17); on the
frozen RTL the slice's detailed route stops with violations at the first
bank's north-west corner (runs/slice_route.rst).

C4 leaves a residual weakness. No reset is too short to leave the handshake
idle, but the error answer is not exact. If a core reset shorter than about
three ring cycles ends just as a node raises its request, the access can be
carried out after the reset on reset values and still be answered with
error = 1. A request raised before the reset is never carried out and its
fields stay stable, so software treats an error answer as an access that may
or may not have been performed and retries it. Holding core_ready low for
about 16 core cycles after a reset would remove the case and is not taken.

C5 is met by the bench's checks, which see one chunk per cycle with a
backlog. The workload's drain first measured 93.44% of the egress rate,
because slices ran out of release credits when their streams reached their
last chunks together. Eight release credits per slice, in place of four,
took it to 100%.
