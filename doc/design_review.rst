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
     - passes, latency 10 on the staged RTL (bench run under Stage register
       per slice)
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
       free entry of its slice's release queue.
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
     - fails, 55.7%: the netlist with the release queue in the outline held
       for the die-area goal (listed in signoff/pending)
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
     - bench passes, egr_chunk_pct 100 (worst slice, full tenancy)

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
backlog. The workload's drain, with all eight slices draining held 64-byte
slots of every tenant, measures 100% in every slice (+test=workload, seeds
1 to 4). With 64-byte slots at any weights at most 72 tags of a slice
wait for the two release lanes, which the top's 8-entry FIFO and the
slice's 66-entry release queue hold.

=========================
Stage register per slice
=========================

This review covers the per-slice stage change of the plan, commit 693a579,
which adds g_stage[k] in ciu_top on the completion and issue paths into each
slice. It read that commit, the Specification with the change (sections 1
to 7), Sanukite-CIU Ports and Registers, the Integration Notes (sections 3
to 7 and 10), the protocol models and their notes, rtl/top and the slice's
input side (ciu_slice, ciu_issue_queue), the slice budget file, the
testbench's test list, and the flat timing record (runs/flat_timing.rst)
with the whole check-budgets report of that run, whose first 40 lines are
kept in runs/flat. The cases below are faults found by working cases
through the change, each with its severity, fix, cover and status.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - The trunk-to-stage path of slice 7. The Specification, section 6,
       allows 70 ps clock to output, 273 ps of wire and 55 ps of buffers
       for the 700 um and leaves about 740 ps. The same wire was measured at 1,203 ps outside u_slice7 against the
       458 ps estimated (check-budgets on S23 and T10). With the top's
       registers clocked 66 ps after slice 7's at SS, about 1,137 ps of it
       runs from the trunk register to slice 7's pins, so a stage register
       beside those pins misses setup by about 25 ps once its setup time
       and the 35 ps uncertainty are added.
     - serious
     - None yet. The long wire must be buffered again (its last repeater
       drives a 494 ps slew), or the trunk split further, and section 6
       derived from the measured wire.
     - no test yet; flat timing (check-flat) and the top's own setup on a
       top placed and routed with the stage, at SS, trunk to g_stage[7]
     - open
   * - P2
     - Nothing places g_stage[k] beside slice k. The stage sits on a
       path between the trunk and one slice's pins, where total wire length
       is the same at any point along it, so the placer can leave slice 7's
       stage near the elbow and the 700 um wire then ends at the slice pins
       as before.
     - serious
     - None yet. The top's placement needs a region or a fixed position for
       each g_stage[k] within 150 um of its slice's inbound pins.
     - no test yet; an item of the floorplan check that measures each stage
       flop's distance to its slice's pins, shown to fail on a top placed
       without the regions
     - open
   * - P3
     - rel_credit and core_rst still run 700 um from the spine, on the
       458 ps estimate. In the same check-budgets run they miss input setup
       at u_slice7 by 212.4 ps (rel_credit) and 114.6 ps (core_rst), and
       core_rst also at u_slice3 (53.3 ps) and u_slice6 (38.1 ps). The
       outbound pulses at u_slice7 miss too (rel_valid 256.9 ps, cpl_drop
       220.1, iss_credit 193.9, iss_drop 122.2, rel_slot 49.9). The change
       leaves all of them.
     - serious
     - core_rst: each slice now takes its reset from a stage register of
       its own (g_stage[k].reset_stage in ciu_top), which the placement
       script puts beside the slice's pins with the beat stage; sign-off of
       run T15 read -279.8 ps at SS from the synchronizer at the elbow to
       slice 7's core_rst. Every slice reset edge of Ports and Registers,
       section 7, moves by one, the top's logic that takes slice pulses
       stays in reset two cycles longer than the top (to R+3), and the
       ready ports rise one cycle later. rel_credit, iss_credit and the
       outbound pulses are unchanged: a register there lengthens a credit
       loop (see P4).
     - +test=core_reset and the whole bench on the changed top; the
       four-state reset simulation (make check-xprop); check-budgets in all
       eight contexts not yet run on it
     - core_rst changed, not yet measured at sign-off; credits and
       outbound pulses open
   * - P4
     - The issue credit loop is one cycle longer. A credit taken at edge 2
       now returns to its count seven cycles later (FIFO entry at edge 6,
       pop in the next cycle, iss_credit registered in the slice and again
       in the top), and iss_ready follows the counts two edges late. A run
       of records for one tenant of one slice, which the slice links at one
       per cycle, then passes eight records and loses two cycles, 80%,
       against every cycle before the change. The count comes from a short
       cycle model of ciu_iss_ingress outside the repository, not from a
       bench run. Section 3.5 still holds, because it promises one record
       per cycle only while no slice receives more than half of them.
     - minor
     - None needed for the specification's figures. Sections 3.2 and 3.5
       are to state the loop length and the 80% rate of such a run.
     - no test yet; +test=bursts needs a run of one tenant into one slice
       that measures the acceptance rate (+test=bursts measures only
       alternating tenants, at least 45%)
     - open
   * - P5
     - Hold on the short stage-to-slice paths. The budget file gives every
       slice input a minimum outside delay of 0 from the slice's mean clock,
       and the levels may differ by 59 ps, while a stage 150 um away
       delivers little more than its clock to output. The short trunk to
       u_slice4 already misses input hold at FF on 91 cpl_data ports, by up
       to 14.9 ps (check-budgets). All eight slices now have such a short
       path, on 544 inputs each.
     - minor
     - None yet. The top is to add hold buffers between each stage and its
       slice, and section 6 is to give the top's hold side of group 1.
     - no test yet; check-budgets (input hold, func FF) and check-flat hold
       on a top with the stage
     - open
   * - P6
     - The top's 8,842 core_clk scan flops on its seven core_clk chains
       make 1,264 flops a chain against the slices' 639, so one scan load of
       the unit takes about 1,264 shift cycles (12.6 us at 100 MHz) in place
       of the 642 of the stitched T10 chains.
     - minor
     - None yet. The 104 scan ports are fixed by the port specification.
       More top chains need more scan ports, and a stage per pair of slices
       would halve the added flops, which section 3.1 rejects for timing.
     - no test yet; the scan shift simulation of the stitched top with the
       stage (make check-scan-top)
     - open
   * - P7
     - The measured figures of the change name no run. The README's latency
       row and the table of section 3.5 cite the top's sign-off bench check
       on the staged RTL, which no record in runs/ holds.
     - minor
     - The figures hold on the staged RTL in this review's bench run (see
       below). That run, or a later one, is to be recorded in runs/ and
       named by the README and section 3.5.
     - +test=workload (latency_cycles, cpl_accept_pct, iss_accept_pct,
       egr_chunk_pct)
     - figures confirmed, record open
   * - P8
     - Documents still describe the pipeline before the change, among them
       the slice's cpl_valid as the trunk's one-hot valid, the reissue race
       at edges 4 and 5 with a requester rule stricter than Ports and
       Registers, rule 3, a latency of 9 cycles, 642-flop chains, a budget
       file whose inbound ports are launched by the trunk registers, and
       the cell arithmetic of sections 1 and 1.1.
     - minor
     - The documents are to be brought in line with the staged RTL.
     - document review
     - open

The cases below were worked through the change and found no fault.

* A record and a beat of one slot. Both paths gained one edge, so the beat
  meets the drop check at edge 5 and the record sets the issued flag at
  edge 6, as at edges 4 and 5 before. A beat in the cycle after its record
  is accepted, and a beat with or before its record is dropped.
* The reissue race after a core reset, and tag reuse after a release. The
  issue path stays one edge longer than the completion path with no stall
  in either, which is what the protocol models assume, so make model was
  not run again. +test=core_reset (reissue pairs with a lead of 0 and 1
  cycle) covers the race.
* A core reset with a beat or record in a stage register. The stage's valid
  bits clear from edge F+2 with core_rst. A beat held in the stage at F+1
  enters the slice's input register at F+2 and is cleared by the slice's
  reset at F+3, so nothing accepted by edge F+1 survives, and nothing
  reaches a slice after edge R+2. Credit counts are refilled by the same
  reset. A ring reset does not reach the stage, which is on core_clk only.
* Credits. A record in a trunk or stage register holds its credit, so the
  issue FIFO cannot overflow, and iss_ready still keeps two credits back
  on every slice.
* Counters. Beats and records are counted at decode, as before. Each
  counter keeps its own counting point, so the rule of Ports and Registers,
  section 8.1, holds.
* Clock gates. Each stage gate is enabled by its own slice's trunk valid
  and opened by scan_en, so seven of the eight stage registers hold in a
  cycle with one beat, and every gated clock runs in shift.
* Latency. The bound of 12 cycles is met at 10 by the pipeline count of
  section 3.1, and the bench measures 10 in every slice, also for a head
  followed by 5 and by 63 beats and for a head among back-to-back beats.

The static IR drop of the top (T10: 3.88% against 1%) is not worsened by a
case shown here, but the stage adds 4,352 flops and one more 521-bit load
per beat to the top's logic power, and the drop has not been run with it.

The review ran the top's sign-off checks lock, design and bench once on
the staged RTL (commit c6cc7c2, which holds 693a579). All 16 bench runs
pass, with the figures below, and the verdict is SIGNOFF PARTIAL because
the other checks were left out.

::

    PASS  bench        16 of 16 items passed, 312 s
    figures: bench_cycles=7981 bench_cpl_accept_pct=100 bench_iss_accept_pct=100 bench_egr_chunk_pct=100 bench_latency_cycles=10

+test=bursts took 160 records on 313 offered cycles for alternating tenants
in one slice. No flow stage, flat timing, scan simulation or protocol model
was run for this review, so P1 to P6 rest on the T10 and S23 figures and on
the RTL as read.

=======================
Release queue per slice
=======================

This review covers the release queue of commit 525787f, which adds
ciu_release_queue to every slice and makes the grant loop's release count
count that queue's entries instead of the top FIFO's credits. It read the
statement of work, the Specification and Sanukite-CIU Ports and Registers
with the change, the commit, rtl/slice and rtl/top's release merge, the
testbench's drain, and the slice records S28 to S34 (runs/slice_route.rst)
with S34's sign-off reports. It synthesized the slice before and after the
change with the flow's script, timed both netlists without placement at SS,
timed S34's routed netlist again on its sign-off parasitics, and ran the
top bench, changed where the table says so, and a harness of its own built
on the release queue, the merge and the reset synchronizer. The cases below
are the faults found, each with its severity, fix, cover and status.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Q1
     - The slice with the 96-entry queue (43,815 cells, 13,252.2 um2 with
       its SRAMs and the hold-buffer allowance of section 5.1) starts at
       55.68% in the held outline of 155.196 x 155.520 um, whose core is
       23,801.7 um2. At 53% its die would be 25,350.7 um2, above the die-area
       goal of 24,200 um2. The netlist before the queue starts at 53.00% in
       that outline, 31.5 um2 below the largest total that the goal allows,
       so any queue that meets the drain goal misses one of the two.
     - serious
     - The queue is cut to 66 entries (Q2), which left S35's netlist
       (43,541 cells) at 55.2%. The queue then keeps its backlog in rows
       64 to 79 of the stream table, which no tenant uses, four slots to a
       row, with only a head and a tail row of four slots in flops: 96
       flops in place of 562 (section 3.3 of the Specification). Synthesis
       also drops assertions before it optimizes; kept to its end, they
       left the same netlist 73.2 um2 larger. S36's netlist (40,009 cells,
       5,920.6 um2 of standard cells) starts at 53.2% in the held outline.
     - check-floorplan-starting-utilization (55.2% on S35's netlist, 53.2%
       on S36's); the invariant bench drives the queue with its table rows
       and fails on two broken copies of it (tests/invariants)
     - closed in the RTL; layout S36
   * - Q2
     - 96 entries, one per stream, is not the release backlog. A stream of
       64-byte slots ends at most one slot in every four of its grants, so
       a slice grants at most n/4 + 72 last chunks in n cycles while the
       two lanes take n/4 of its tags, and at most 72 tags wait. On the
       drain goal's traffic the queue peaked at 65 entries. Run with the
       release count started lower, 64 entries gave 99.50% in the worst
       slice, 48 gave 93.55% and 32 gave 88.26%.
     - serious
     - RELEASE_QUEUE = 3 STREAMS / 4 - RELEASE_CREDITS + 2, 66 entries at
       48 tenants (commit 5304f84). The release bound falls to 310 cycles.
     - +test=workload (seeds 1 to 4: 100% in every slice, releases at most
       286 cycles after the last chunk)
     - closed in the RTL; layout S35
   * - Q3
     - The workload's drain held 90 slots of random tenants and streams per
       slice, about 58 of its 96 streams, and the queue peaked at 28 to 30
       entries. A 32-entry queue read 100% on it and 88.26% on the goal's
       traffic, so the bench could not see a queue cut below about 60.
     - serious
     - The drain holds 250 slots per slice, slot n for tenant n % 48 in
       stream (n / 48) % 2, so that every stream drains (commit 5304f84).
     - +test=workload, which fails at 93.55% in the worst slice (seed 1)
       with RELEASE_QUEUE set to 48 and passes at 100% with 66
     - closed
   * - Q4
     - The Specification's size figures predate the queue. Section 1.1 gives
       about 40,000 cells per slice and 343,000 for the unit, and counts 768
       flops for the queue where it adds 805 (802 in the queue, 3 in the
       release count). Section 5.1's derivation (39,137 cells) does not give
       the held outline, which the netlist of the RTL before the queue
       gives exactly (5,865.2 um2 of cells and 5,746 hold buffers).
     - minor
     - Section 1.1 gives S35's netlist, and section 5.1 derives the held
       outline from the netlist before the queue and gives S35's
       starting utilization
     - none (document)
     - closed
   * - Q5
     - Ports and Registers, section 8.1, built the bound of 430 cycles from
       103 earlier tags at four cycles each, the queue's two edges and one
       credit return, which add up to 416 to 418. The worst case is 413
       cycles (1 + 4 x 103): a grant one cycle after its slice's credit
       comes back, with 95 tags under the release count and 8 in the top's
       FIFO, and the slice served once in every four cycles. The harness
       and +test=backpressure both reached 413 and never more.
     - minor
     - The section derives the bound, 1 + 4 x 73 = 293 cycles with 66
       entries, and states 310
     - every bench run checks 310 cycles from the last chunk to its tag
     - closed
   * - Q6
     - The comments on RELEASE_QUEUE called 96 the most slots whose last
       chunks the deficit round-robin can grant in one round. One-chunk
       slots at the reset weight end 144 in a round.
     - minor
     - The comments give the backlog of 64-byte slots (commits 1adc85c and
       5304f84)
     - none (comment)
     - closed
   * - Q7
     - The S33 record set S28's -24.0 ps at global route beside S33's
       -56.4 ps as if both were the grant loop. S33's figure is the
       clock-gating check of u_cbuf.u_bypass_gate from beat_slot[5]. The
       grant loop read -25.4 ps there.
     - minor
     - A grant-loop row in the S33 table and in the README's setup row
     - none (record)
     - closed

Timing. The change adds no logic level and no load to the grant loop's
worst paths. The release count grows from 4 to 7 bits (37 to 79 cells), and
its zero test and the release_ok term keep their structure and fan-out. The
netlists timed without placement at SS agree within 12 ps on the
grant-loop endpoints, a spread that ABC's remapping gives untouched logic,
apart from about 14 ps on the count's own input. Of S34's 103 failing
endpoints after its ECO, 77 start at u_cbuf's buffer_valid copies and 23 at
beat_slot, and none at the release term. Before the ECO the slice with the
change read -73.0 ps against S30's -85.9 ps. Of the 17.2 ps between S31
(-44.0 ps) and S34 (-61.2 ps), 8.6 ps lie between S33 and S34, two ECOs of
the same route. The rest could not be split between placement at 55.7%
and ABC's remapping, because S31's database is not kept. Synthesis merges
the queue's entry_freed into the rel_valid port register, which drives the
flat worst path of T24g into slice 7; flat timing with the queue has not
run.

Bound and reset. At 96 entries the harness, with all eight slices
saturated, released 9,704 tags at exactly 413 cycles and none later, and 3.6
million tags at bursty grant rates. With every queue and FIFO full and a
credit in flight, a core reset holds the merge from edge F+2 and the slices
from F+4 to R+3, and holds the merge's credit register and the slices'
credit input at 0. After it the release count, the queue's credits and the
top's FIFO agree in every cycle, no tag is released twice, and no queue
overflows: 16 seeds of 200,000 cycles with 6,306 resets in the harness, and
five runs of the top bench with resets of 4 and 7 cycles at offsets 0, 1,
2, 3 and 101 cycles into full queues. Tags held when the reset starts are
never released, as section 7.1 of Ports and Registers states. These runs
used the review's own monitor and test, which are not in the repository. A
proof, core and ring resets together, and a four-state run of the queue,
whose entries and output slot have no reset, were not run.
