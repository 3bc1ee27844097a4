# Sanukite-CIU

Sanukite-CIU is the read-completion reorder and fairness unit of a SmartNIC,
in ASAP7 at 850 MHz. The DMA read requester tags each read with one of 2,048
slots and announces it with a 32-bit issue record. Completions return out of
order as 64-byte beats. The unit stores each beat in its slot, links the slots
of each stream in issue order, and sends every stream in that order as 16-byte
chunks to its slice's consumer, shared between tenants by deficit weighted
round robin. It is one top level (ciu_top) and eight instances of one hardened
slice partition (ciu_slice, u_slice0 to u_slice7), each with 256 slots, 48
tenants of two streams and six SRAMs, placed in an L-shaped outline around the
transaction layer's notch.

![Routed top of run T28 (the 66-entry queue's top with S35's final slice, before any ECO; 1 router violation; its tree stage moved 314 registers across clock gates, see Status), M3 to M7 from its GDS: slices 0 to 3 along the south edge, 4 to 7 up the west edge, the trunks on M6 and M7](runs/ciu_top_route.png)

![Routed slice S37 (make signoff's slice, after its ECO and metal repair), M3 to M5 from its GDS](runs/ciu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review cases and their tests in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL was frozen at commit 3c0c685, the RTL on which the second pass of
both levels ran. A later RTL change needs a reason from a report, a review
case or a failing test, named in its commit message. Nine changes have been
made since, each for a report, a review case or a failing test:

| Commit | Change | Reason |
|---|---|---|
| 36a71b7 | the slice's weight table loads its read data and error only on the synchronized request | S23's sign-off crossings check (reg_error loaded ring_clk fields every cycle) |
| 693a579 | a stage register per slice on the top's completion and issue paths (latency 9 to 10 cycles) | flat timing of S23 and T10: -380.5 ps into slice 7's completion inputs (runs/flat_timing.rst) |
| 9dfd51d | the slice's egress credit gates the grant after the tenant search instead of every tenant's eligibility ahead of it; function unchanged | S24's sign-off slack report: -90.2 ps at SS from u_dwrr.egress_credits to refill_request_slot, 245 ps of it in the credit term's buffer chain across the slice |
| 367fd91 | the slice's bypass entry holds its stream as one line per stream, on the ungated clock; function unchanged | S25's sign-off slack report (routed, before the ECO): -97.6 ps at SS from the bypass stream register through its decode and the tenant search |
| 8415e47 | the slice's release-credit test is a register (release_nonzero, equal to release_credits != 0 in every cycle), and each SRAM bank takes its write data through a copy of buffer_valid of its own (kept apart in synthesis); function unchanged | S25's sign-off slack report after its ECO: -53.5 ps at SS, 148 of 206 failing endpoints from u_dwrr.release_credits through its compare and the tenant search, and -44.6 ps from u_cbuf.buffer_valid through its 512-bit select tree to bank 2 |
| de39fe9 | each slice takes core_rst from a stage register of its own beside it in the top; slice reset edges and the ready ports move by one edge, and core_rst_n must stay low for four core_clk edges | T15's sign-off: -279.8 ps at SS from the reset synchronizer at the elbow to slice 7's core_rst (review case P3) |
| 525787f | each slice queues its released slots, in grant order, in a release queue of one entry per stream (96), which sends them to the top's merge as its FIFO has room; the grant loop's release count counts queue entries; the top is unchanged | the bench's drain at full tenancy (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights): 75.2 to 78.4% in the worst slice against the goal of 95%, with eight release credits per slice |
| 5304f84 | the release queue holds 66 entries (3 STREAMS / 4 - RELEASE_CREDITS + 2), the most tags of 64-byte slots that wait for the release lanes at any weights less the top's FIFO, in place of one per stream; release bound 310 cycles; the bench's drain holds 250 slots per slice over every stream | review cases Q2 and Q3 of the release queue: 96 entries against a backlog of at most 72 tags (64 entries read 99.50% on the drain goal's traffic), with the slice 2.7 points over its 53% starting utilization; the bench's drain of 90 random slots read 100% with a 32-entry queue |
| 65ef1ef | the release queue keeps its backlog in rows 64 to 79 of the stream table, four slots a row, with a head and a tail row of four slots in flops (96 flops in place of 562); its row accesses have the stream table's port for a cycle, in which the link pipeline waits; the slice's assertions check from the module's first reset | the floorplan check on S35's netlist: starting utilization 55.2% against 52.5 to 53.5% in the held outline (review case Q1); the top's gatesim on T28: every run from a random start stopped at 1 ns on ciu_dwrr's assertion before slice 6's first reset |

The second and the seventh changed the plan after its review, so each had
a review of its own (doc/design_review.rst, sections Stage register per
slice and Release queue per slice); the eighth and the ninth mend three
of the cases that the second of these found. Two
more were taken back. Commit 354d6da (the slice's granted fields selected
per search) read 73.7 ps worse at global route (run S29) and was taken back
in commit 1e08036. Commits 5a65f4d to 9f873d8 (the granted fields
selected in the cycle after the grant from per-tenant offer registers,
then late selects for the grant and reload) read -45.9, -44.6 and
-37.5 ps at global route (runs S32b to S32d, against -24.0 ps for S28's
RTL) and were taken back in commit b022578.

## Targets and results

The design is **not signed off**. The figures below come from the sign-off
command unless a row says otherwise, and name their run; the run table is
[runs/index.rst](runs/index.rst), and each run's record is named there.
This README's figures are of commit 65ef1ef's RTL, whose release queue
keeps its backlog in the stream table's spare rows, unless a row names
commit 5304f84's (the queue in flops, whose slice was S35 and top T28).
S36 is the slice of commit 65ef1ef with its flow, and S37 the same
slice laid out again by make signoff (commit 39cc565's flow, from an
empty build). The top's synthesized
netlist is the same file under both RTLs, so T29 (T28's placement with
the mended tree stage of commit 32741ba, on S35's views) is a top of this
RTL too; T30, the top on S36's views, has been placed and taken through
its tree stage, and T31 is make signoff's top on S37's views (commit
eeb1a8b's flow).

The seventeenth pass moved the release queue into the stream table,
laid out S36 and routed T29:

- The release queue keeps 96 flops in place of 562. S36's netlist starts
  at 53.2% in the held outline (S35: 55.2%), and check-floorplan and
  check-utilization pass; the drain reads 100% in every slice. S36 was
  routed (1 router violation), judged on its routed parasitics (setup
  -69.2 ps, hold -41.8 ps at FF), repaired by the ECO (769 hold buffers)
  and judged again: setup -83.0 ps at SS on 415 endpoints, hold -1.9 ps at
  FF on 3 scan-input endpoints, 7 to 20 slew pins on one scan-enable
  branch, one clock pin at 69.1 ps at TT and one M4 spacing at bank 0's
  west edge, each in signoff/pending (runs/slice_route.rst, section S36).
  S36's whole sign-off with --record ends **SIGNOFF OPEN with 24 checks
  passed**, on those items alone; lvs, drc, equiv, rtl, gatesim (24 runs),
  bench, coverage, mutants, power (46.3 mW) and ir pass
  (runs/ciu_slice_signoff_s36.txt).
- T29's detailed route ended at 3 M3 shorts to the supply straps
  (14,481 s). On its routed database equiv, rtl and gatesim pass every
  item (all 24 gatesim runs; runs/ciu_top_signoff_t29_logic.txt): the
  mended tree stage gives a top that implements its RTL, and the rtl
  check's unmatched release merge of T28 came from the clock fault. The
  slice's assertions now check from their module's first reset (commit
  65ef1ef), which T28's gatesim had tripped before any slice reset.
- T29 cannot take S36: the slice's pins are placed by each slice run, and
  762 of S36's 806 signal pins lie elsewhere than S35's, on which T29 was
  built (make check-pins on S36's and T29's final databases). The top is
  therefore laid out again on S36's views (T30).

The eighteenth pass mended make signoff, which had stopped in the top's
second ECO pass, and ran it from an empty build:

- The ECO's hold step now buffers an output port at its port buffer's
  input; it had stopped on the first output port below its margin. The
  routing stages on a routed database now run again where the router
  stops on a pin without an access point (DRT-1231), which stopped S37's
  metal repair once.
- S37 (make signoff's slice): detailed route with no violation, routed
  sign-off setup -73.5 ps at SS and hold -40.3 ps at FF, ECO with 783
  hold buffers, 2 router violations at bank 0's west edge, cleared by the
  metal repair (0 left). Its whole sign-off with --record ends
  **SIGNOFF FAIL with 25 checks passed** (runs/ciu_slice_signoff_s37.txt): setup
  -73.2 ps at SS on 305 endpoints, hold met at every corner, 25, 24 and 27
  scan-enable slew pins at SS, TT and FF, one clock pin at 72.3 ps at TT,
  routing, drc and lvs clean. Its one failing item beyond those is the
  pending row of S36's hold miss, under which nothing fails any more; the
  row has since been removed (signoff/pending now describes S37).
- T31 (make signoff's top, on S37's views written from its sign-off
  parasitics): setup -211.9 ps at placement, -43.4 ps after the tree's
  repair, -75.7 ps at global route (the eight egr_ready input ports into
  their slices), hold -6.8 ps at SS and -2.7 ps at FF, no overflow;
  detailed route with 2 violations (one M2 spacing at the notch's west
  edge, reported twice); routed sign-off before any ECO: setup -101.1 ps
  at SS on 11 endpoints (egr_ready ports), hold -71.7 ps at FF on 1,208,
  one clock pin at 60.53 ps at TT, one port register 82.2 ps off the
  mean at FF (runs/ciu_top_signoff_t31_routed.txt; runs/top_route.rst,
  section T31: the top of make signoff).

The drain at full tenancy reads 100% in every slice (the bench's workload
run, seeds 1 to 4, and S35's sign-off bench).

The previous RTL's best figures are in the run records: S31 (the slice's
whole sign-off run, SIGNOFF OPEN on setup -44.0 ps alone) and T24g (the top
after two ECO passes: setup -6.2 ps, hold -13.5 ps at FF, the clocks check
passing, 28 slew pins, 9 routing violations, 2 shorts, drc passing). Those
layouts are not of this RTL, and T24g was built with the late sink step
that moved registers across clock gates. Figures before sign-off rest on estimated or
the kit's extracted parasitics and on typical-only SRAM views derated by
10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion beats accepted | at least 98% | 100% | slice sign-off bench on commit 65ef1ef's RTL (signoff run --only bench); S35 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench on commit 65ef1ef's RTL; S35 |
| Egress chunks per slice cycle in the drain (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights; worst slice, first chunk to last) | at least 95% | 100% in every slice (250 slots per slice over all 96 streams); releases at most 286 cycles after their last chunk in the drain and 290 with every queue held full | slice sign-off bench on commit 65ef1ef's RTL (+test=workload, +test=backpressure) |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench on commit 65ef1ef's RTL |
| Line and branch coverage, slice | 90% each | passes (lines 99.2%, branches 98.8% by the design's own bench) | slice sign-off, S36 |
| Mutants caught, slice | 85% of 30, 70% of 20 | bars met (100%, 95%), one survivor (weight-table read enable, shown by a Yosys proof to change no answer that the ring node loads) | slice sign-off, S36; runs/mutants.rst |
| Mutants caught, top | 85% of 30, 70% of 20 | bars met, the three survivors listed in runs/mutants.rst (slice 3's ring_out_valid hold term, the ready tracker's tail check, slice 4's ring node send) | top sign-off, T28; runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | top sign-off, T28 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 40,009 synthesized (104 flops of them the release queue and its count); S35: 43,541 with the queue in flops | synthesis of S36 (commit 65ef1ef) |
| Slice outline | die area at most 24,200 um2 | 24,136 um2 (held at S31's) | slice sign-off, S36 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | S37: -35.8 ps at global route, -73.5 ps at sign-off routed on 493 endpoints, **-73.2 ps at its whole sign-off** after the ECO, on 305 endpoints (grant_valid to refill_request). S36: -13.7 ps at placement, -83.0 ps at its whole sign-off; S31 before the release queue -44.0 ps | runs/ciu_slice_signoff_s37.txt; runs/top_route.rst; runs/slice_route.rst |
| Slice hold | met | S37: met at every corner after the ECO (-40.3 ps at FF before it); S36: -1.9 ps at FF on 3 scan-input endpoints | runs/ciu_slice_signoff_s37.txt |
| Slice clock slew at TT | at most 60 ps | **S37: 72.3 ps on 1 pin** (beat_slot[7]; S36: the same pin at 69.1 ps) | runs/ciu_slice_signoff_s37.txt |
| Slice routing, DRC, LVS | clean | S37: routing, drc and lvs pass (the ECO's 2 violations at bank 0's west edge cleared by the metal repair); S36: 1 M4 spacing there | runs/ciu_slice_signoff_s37.txt |
| Slice slew and capacitance | Liberty's and the SDC's limits | **S37: 25, 24 and 27 pins over 0.32 ns** at SS, TT and FF, scan enable pins (up to 0.358 ns, stream_length[140]); no capacitance pin; S36: 7, 12 and 20 | runs/ciu_slice_signoff_s37.txt |
| Slice power | - | 46.4 mW (S36: 46.3 mW) | slice sign-off, S37 |
| Top setup, SS | as the slice | T31 (S37's views) after the first ECO pass **-1,269.5 ps** at sign-off on 52 endpoints (g_stage[7].beat_data[3] to u_slice7/cpl_data[3], not traced; runs/ciu_top_signoff_t31_eco.txt); T31 at global route -75.7 ps, routed before any ECO **-101.1 ps** at sign-off on 11 endpoints (egr_ready[5] into u_slice5); T30 (S36's views) at placement -157.8 ps (T28's placement: -234.8 ps); T28 routed, before any ECO: **-117.1 ps** at sign-off on 54 endpoints (u_counters' chunk_event[1] to its counts); T29 at global route -78.1 ps (link_data[308] into u_counters' holding register); on the previous RTL, T24g after two ECO passes read -6.2 ps | runs/ciu_top_signoff_t28.txt; runs/top_route.rst |
| Top hold | met | T31 after the first ECO pass: **-18.9 ps at SS, -9.3 ps at TT, -30.5 ps at FF** (175 endpoints) at sign-off; T31 routed before any ECO: **-33.5 ps at SS, -49.9 ps at TT, -71.7 ps at FF** (1,208 endpoints) at sign-off; T28 routed, before any ECO: **-52.3 ps at SS, -72.9 ps at TT, -93.2 ps at FF** (1,044 endpoints); T29 at global route -4.7 ps at SS, -14.9 ps at FF; T24g: -13.5 ps at FF after two ECO passes | runs/ciu_top_signoff_t28.txt |
| Top clock slew at TT | at most 60 ps | T31 routed: **60.53 ps on 1 pin** (link_data[307]); T28: passes (the clocks check's slew items) | runs/ciu_top_signoff_t28.txt |
| Slice clock pins against top registers | within 5% of the period | T31 routed: passes at sign-off; at global route core_clk within -24.8 to +6.0 ps at SS and +6.7 to +48.4 ps at FF; T28: passes at sign-off; T29 at global route: core_clk within +3.3 to +45.4 ps at FF (limit 58.8) | runs/ciu_top_signoff_t28.txt; runs/top_route.rst |
| Top port registers against their mean | within 58.8 ps | T31 routed: **fails** on 1 of 585, u_counters.chunk_event[0] 73.8 ps at TT and 82.2 ps at FF; T28: **fails**, 24 to 26 of 585 core_clk port registers over, up to 66.2 ps at SS, 74.0 ps at TT and 78.5 ps at FF (rel_tag[8]), before the ECO's clock step | runs/ciu_top_signoff_t28.txt |
| Top routing, DRC, LVS | clean | T31 routed: 2 router violations (one M2 spacing at the notch's west edge, reported twice), drc and lvs not run; T28: 1 router violation (M2 spacing at the notch's west edge, left by every route since T20), drc passes, lvs finds no short | runs/ciu_top_signoff_t28.txt |
| Top slew and capacitance | Liberty's and the SDC's limits | T28 before any ECO: **828 slew pins at SS** (clone32664/A, 1.40 ns), 349 at TT, 343 at FF; 2 capacitance pins (input port buffers input684 and input693) | runs/ciu_top_signoff_t28.txt |
| Four-state outputs after reset | none unknown | 10 of 10 known at the slice, 9 of 9 at the top, after the shortest resets (four core_clk edges, three ring_clk edges) | make check-xprop, de39fe9 |
| Slice starting utilization | 53% (the floorplan check accepts 52.5 to 53.5%) | 53.2% in the held outline (5,920.6 um2 of cells, 421.3 um2 of hold allowance, 6,330.2 um2 of SRAMs); S35: 55.2% with the queue in flops | floorplan report of S36 (make slice-floorplan, commit 65ef1ef) |
| SLVT share of cells | at most 32% | slice 15.8%, top 3.8%, unit 14.5% (S35 and T28: 13.8, 3.9 and 12.8%) | make check-slvt on S36's and T29's final databases |
| Plain channels between slices | at most 12 um | 11.988 um in the row, 10.800 um in the column, spine 28.080 um, no cell in a channel | make check-utilization on S36's and T29's final databases |
| Port edges | as the floorplan (specification, 5.3 and 5.5) | every slice and top group on its edge, the slice's inbound pins from x 51.957 um; **fails** on the abstract: 762 of S36's 806 signal pins lie elsewhere than in S35's abstract, on which T29 was built (S35 with T28 passed); its row in signoff/pending | make check-pins on S36's and T29's final databases |
| Setup and hold, flat, both modes | met | not run on this RTL's layout (T28 carries the clock fault; a session on it was stopped after 45 minutes). T27 routed before any ECO with S34 (the previous RTL): func SS setup -63.4 ps on 832 endpoints, none across a slice boundary below -2.8 ps, hold -127.7 ps at SS and -110.1 ps at FF, 1,053 budget faults, registers across each slice spread by 189.6 to 232.0 ps at SS | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S36 sign-off); top: T28's run stopped, since the workload fails on its final netlist (the clock fault); T20 passed (0.92% VDD, 0.64% VSS) | runs/ciu_top_signoff_t28.txt; runs/top_grid.rst |

## Status

Closed:
- RTL of both levels at full size, with all 48 SRAMs behind wrappers, clock
  gates with test enable, scan ports and synchronous resets, and the nine
  changes after the freeze listed above, the last three of them the
  slice's release queue, its depth of 66 entries, and its backlog in the
  stream table's spare rows, with which the drain at full tenancy over
  every stream reads 100% in every slice.
- The release queue's own review (doc/design_review.rst, section Release
  queue per slice): all seven cases are mended, the slice's area (Q1) by
  commit 65ef1ef.
- The self-checking testbench (16 runs on both levels), whose every run
  checks each slice's release order and a release bound of 310 cycles, and
  whose backpressure run holds every slice's release queue full, with line and
  branch coverage and mutant checks in CI (make ci); the weight table's
  every answer class on every slice, and an assertion that scan stays off
  in func. The slice's two duplicated registers assert that they equal what
  they stand for, under random inputs and in every bench run, and the
  release queue with its table rows keeps order under random traffic
  (make check-invariants, with its fault test of four broken copies). The
  slice's assertions check from their module's first reset.
- Murphi models of the tag protocol and the slice pipeline (make model),
  the Python reference model and its tests.
- Scan chains stitched by location on both levels, with a shift simulation
  of every chain (make check-scan-slice, check-scan-top; the slice's passes
  on S35's routed database before its ECO, 12 chains of 7,799 flops, and
  the top's on T28's placed database with it, 104 chains of 71,331 flops)
  and a four-state
  reset simulation (make check-xprop). CI checks the slice's chains as the
  flow stitches them (count, clock, ports and lengths).
- The spine of check-utilization, held to the specification's 28.08 um
  (passes on T28's final database).
- The slice's starting utilization: the release queue keeps its backlog in
  the stream table's spare rows (commit 65ef1ef), and S36's netlist starts
  at 53.2% in the held outline (S35: 55.2%), with the drain at 100% in
  every slice (review case Q1).
- Port edges within each level: chunk 0's completion data pins start at
  the north edge's first third (commit 7a95602), and check-pins passes on
  S35's and T28's final databases; on S36's, every slice group is on its
  edge (the top's fault is in Open).
- SLVT share on the final databases of S36 and T29: slice 15.8%, top 3.8%,
  unit 14.5% (make check-slvt, limit 32%).
- The top's clock fault: the tree stage moved registers across clock gates
  (every top from T22 to T28); it now keeps each clock pin below its own
  clock root and fails if any moves (commit 32741ba). T29's routed
  database passes equiv, rtl and gatesim (all 24 runs), so the top
  implements its RTL, and the release merge's unmatched registers in
  T28's rtl check were the same fault.
- The top's crossings: the scan inputs, which the func SDC leaves without
  a setup check, are listed as static in func; signoff run --only
  crossings on T28 then passes (8 of 8 items, the static entry noted as
  taken on its reason).
- The slice's crossings: the weight table's read registers load on the
  synchronized request (crossings check passes, S24).
- The slice's routing: with the SRAMs clocked ahead of the registers the
  hold buffers beside the banks fell from 5,775 to 3,481 and S28's
  detailed route ended at 1 violation (S26: 229); S28's LVS passes.
- The top's long leg in the RTL and placement: a stage register per slice,
  placed beside its slice, and each slice's reset from a stage register of
  its own (review case P3; no reset path fails at T20's global route).
- The top's inner corner at global route: with the 28.08 um spine T20
  routes globally with no overflow; with the rows cut at the foot of the
  elbow, T27's detailed route leaves no violation there.
- The top's stream turn mutant survivor: caught by the stream_turns run.
- make views and make plan-tables; the integration notes and the
  collision table of the port specification.
- The ECO's hold step at output ports: an output port takes its buffers at
  the input of its port buffer, so that it keeps its driver
  (flow/scripts/eco_hold.tcl). CI runs the step on four output ports of the
  globally placed slice, and a fault case that looks each endpoint's pin up
  by name, as the step did before, must fail there (make ci, step
  eco_hold).
- The routing stages on a routed database (the ECO passes and the metal
  repairs of both levels) run again where the router stops on a pin
  without an access point (DRT-1231), with that pin's net routed again
  too (metal repair) or its cell padded (ECO), up to three times
  (flow/scripts/access_retry.sh; make ci, step access_retry, on stand-in
  stages).

Open (each with its figure in signoff/pending):
- make signoff has not yet run to its end on this RTL. From a clean
  checkout of commit 4b3fa26 it stopped in the top's second ECO pass
  (6_5_eco2), whose hold step found no pin for an output port below its
  margin (STA-2200). That step now handles output ports, and the routing
  stages run again where the router stops on a pin without an access
  point (both in Closed, above), but no top has yet been through the
  second ECO pass with them. The run of make signoff from an empty build
  on commits 2265e8a and 39cc565 (runs/top_route.rst, section make
  signoff on the mended hold step) took the slice (S37) through its whole
  sign-off, and its top (T31, section T31: the top of make signoff)
  was routed (2 violations) and judged on its routed parasitics. The
  first ECO pass then ran (about 4 h 55 min, 12 router violations left)
  and was judged on its parasitics: setup -1,269.5 ps at SS, hold
  -30.5 ps at FF (runs/ciu_top_signoff_t31_eco.txt). The second ECO pass
  had started, had been through one DRT-1231 retry and was still routing
  when the session ended; the metal repair, the top's whole sign-off
  and the own checks have not run. Until a run ends, the top's rows of runs/signoff.csv are those of T28's whole
  sign-off with --record (commit 5304f84's RTL, with the clock fault),
  which make signoff does not reproduce; the slice's rows are S37's.
- The slice's whole sign-off of S37 with --record ends SIGNOFF FAIL with
  25 checks passed (runs/ciu_slice_signoff_s37.txt); the items below are
  its open ones, and its FAIL comes from S36's hold row alone, since
  removed.
- Slice setup: S37 reads -73.2 ps at SS on 305 endpoints (grant_valid to
  refill_request), -73.5 ps before its ECO, which reached 0.0 ps on its
  own estimate and lost it in its route; S36 -83.0 ps, S31 before the
  release queue -44.0 ps. The misses run through the grant loop's shared
  eligibility terms, the tenant search and the 96-way field select, about
  1.2 ns of logic and wire at SS. Four RTL changes moved the path's start,
  not its length, a fifth (S29) made it longer, an ECO margin (S30) made
  it worse, and a sixth (S32, taken back) read -37.5 ps at best at global
  route.
- Slice slew: S37 has 25, 24 and 27 pins over 0.32 ns at SS, TT and FF,
  all scan enable pins (up to 0.358 ns); S36 had 7, 12 and 20 on one
  scan-enable branch, S35 none; not traced.
- Slice clock slew at TT: S37 has one pin over 60 ps, beat_slot[7] at
  72.3 ps (S36: the same pin at 69.1 ps), which the ECO left on its tree
  buffer 51.4 um away since every nearer net cost setup; not traced.
- Slice routing: every ECO route since S35 has left its last violations
  at bank 0's west edge on M4 (S37's: 2), which the metal repair clears
  or moves (S37: 0 left); a routing keep-out along that edge has not been
  tried.
- The slice's starting utilization has 0.26 points left below 53.5%, and
  synthesis moves it by more than that on changes that leave the function
  alone: four equal RTL texts of commit 65ef1ef's queue gave 53.24 to
  53.55% (runs/slice_route.rst, section S36). Any later RTL change needs
  its floorplan report read again.
- The slice's pins are placed anew by each slice run: 762 of S36's 806
  signal pins lie elsewhere than S35's, so a top built on one slice run's
  abstract does not fit the next (check-pins fails on T29 with S36; its
  row in signoff/pending). A pin plan held from run to run has not been
  made. T31 is built on S37's own views, so make check-pins at the end of
  make signoff compares the pair of one run.
- Top of this RTL: T31, make signoff's top on S37's views written from
  S37's sign-off parasitics, routed with one M2 spacing at the notch's west edge (reported twice)
  and judged on its routed parasitics (setup -101.1 ps at SS, hold
  -71.7 ps at FF), then through the first ECO pass (setup -1,269.5 ps at
  SS on 52 endpoints into u_slice7's cpl_data pins, not traced; hold
  -30.5 ps at FF); its second ECO pass did not finish and its whole
  sign-off has not run. T30 (S36's views on the kit's extraction) was
  placed and taken through its tree stage only. T29 (on S35's views)
  routed to 3 M3 shorts to the supply straps and had no ECO or whole
  sign-off; T28's sign-off (the clock fault) is the last whole top run:
  SIGNOFF FAIL with 17 checks passed, setup -117.1 ps at SS, hold
  -93.2 ps at FF, 828 slew pins at SS, port skew up to 78.5 ps at FF
  (runs/ciu_top_signoff_t28.txt). The top's pending rows of slack and
  clocks describe T31 routed; the others still describe T28. The ECO
  passes of T24 took 2 to 3 hours each.
- Flat timing, budgets and skew: not run on this RTL's layout. A check-flat
  session on T28 was stopped after 45 minutes, since T28 carries the clock
  fault. On T27 (the previous RTL) routed before any ECO, with S34, all
  three failed: setup -63.4 ps at SS on 832 endpoints inside the levels,
  hold -127.7 ps at SS and -110.1 ps at FF, 1,053 budget faults, and
  registers across each slice spread by 189.6 to 232.0 ps at SS against
  58.8 (runs/flat_timing.rst).
- Mutant survivors: the weight table's read enable (a Yosys proof shows
  that it changes no answer that the ring node loads, which the sign-off
  check does not read), the ready tracker's tail-state check (argued
  equivalent and checked in the pipeline model, not proved on the RTL),
  and two ring hold terms at the top that no port can show
  (runs/mutants.rst). On the current bench the top's mutant check passes
  its bars with those three survivors.
- The known weakness of a very short core reset during a ring access
  (doc/design_review.rst, case C4), and the requester rule for a tag
  reissued in the cycle of its old completion.

## Using the repository

Tools: the installed sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in
$FLOW_HOME, and Debian's rumur for the Murphi models.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the slice's register invariants, the
sign-off design, bench, coverage and mutant
checks of both levels, the slice through global placement with the flow's
checks and the floorplan check, the scan check on chains that the flow's
stitch script makes on the globally placed slice (count, clock, ports and
lengths of every chain), the early sign-off of both levels, and the tests
that show the flow's checks fail on bad inputs. It ends with a line
`N passed, N failed`.

Other targets:

| Command | Result |
|---|---|
| make slice | slice through placement, report, floorplan and scan checks |
| make slice-abstract | the slice's LEF and one Liberty per corner, timed on a sign-off run's parasitics where SLICE_ABSTRACT_SPEF_DIR names them (make signoff does) |
| make top-place | top through placement with the slice's abstract |
| make slice-cts slice-grt slice-route slice-eco slice-fix slice-final slice-gds | slice clock trees, routing, ECO, a metal repair that routes again the nets around the router's last violations (SLICE_FINAL_SOURCE=6_5_fix takes it), fill and GDS |
| make top-cts top-grt top-route top-eco top-eco2 top-fix top-final top-gds | the same stages of the top, with its two ECO passes (each on the parasitics of a sign-off run named by TOP_ECO_SPEF_DIR and TOP_ECO2_SPEF_DIR) and its metal repair (TOP_FINAL_SOURCE=6_6_fix) |
| make check-scan-slice check-scan-top check-xprop | scan shift through every chain, four-state reset |
| make check-invariants check-invariants-fault | the slice's duplicated registers under random inputs (tests/invariants), and the same bench failing on RTL with each copy broken; both run in make ci |
| make check-own | the project's own timing and floorplan checks on the sign-off outputs |
| make signoff | both levels from a clean checkout to GDS with their ECOs, the sign-off command on each and the project's own checks (hours, outside CI; flow/signoff.sh); it prints every verdict and exits non-zero unless both whole runs end SIGNOFF PASS and the own checks pass |
| make views | the hand-off views of both levels in build/views (doc/integration.rst, section 1.1) |
| make plan-tables | the floorplan and pin tables of the specification from both final databases |
| make model | both Murphi models, outside CI (about 5 minutes) |

Build results go to build/, which make rebuilds stage by stage from the
committed files. Each stage is redone only when the content of its sources
changes.
