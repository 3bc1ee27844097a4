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

![Routed slice S35 (the 66-entry release queue, after its ECO and metal repair), M3 to M5 from its GDS](runs/ciu_slice_route.png)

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
Commit 65ef1ef keeps the release queue's backlog in the stream table. Its
slice, S36, is being laid out: its netlist (40,009 cells, 5,920.6 um2 of
standard cells) starts at 53.2% in the held outline, within 52.5 to 53.5%,
and the slice bench, coverage and mutant checks pass on its RTL. Its top
will be laid out on S36's views. Until their rows below are replaced, the
figures below are of commit 5304f84's RTL, whose release queue kept 66
entries in flops. S35 is its slice, with the flow of commit 7a95602, its
ECO padding of commit e6b0286 and the metal repair of commit 3ad0f9b. T28
is its top on S35's routed views; T29 is T28's placement with the tree
stage of commit 32741ba. The previous RTL's builds (S34, T27) are in the
run records.

The sixteenth pass finished S35 and routed and signed off T28:

- S35's ECO had left 3 router violations at bank 0's west edge. A scripted
  metal repair (make slice-fix, slice-fix2) routes again the nets around
  the markers; each of its two passes cleared what it was given and left
  one M4 spacing a few um further up the same edge. S35's whole sign-off
  with --record ends **SIGNOFF OPEN with 25 checks passed**: setup
  -61.5 ps at SS on 180 endpoints, hold -6.4, -5.1 and -8.3 ps at SS, TT
  and FF on completion data inputs, that one router violation, and one
  clock pin at 70.0 ps of slew at TT (buffer_data[457]), each listed in
  signoff/pending; lvs, drc, electrical, ir, power, bench, coverage,
  mutants, gatesim, equiv and rtl pass (runs/slice_route.rst, section
  S35's whole sign-off; runs/ciu_slice_signoff_s35.txt). The top's views
  were written from its parasitics, one corner a session.
- T28's detailed route ended at 2 markers, one M2 spacing at the notch's
  west edge that every route since T20 has left. Its whole sign-off, the
  first equiv, rtl and gatesim check on a top since T10, ends **SIGNOFF
  FAIL**: equiv finds 314 registers whose next state differs from the
  synthesized netlist. The tree stage's late sink step (since commit
  b9b3d92, so on every top from T22 on) moved registers to leaf buffers
  of other clock gates: g_stage[1].reset_stage hung on slice 1's gated
  beat clock. T28 therefore does not implement its RTL. Commit 32741ba
  keeps each register below its own clock root and fails the tree stage,
  the sink balance and the ECO's clock step if any clock pin changes root
  (on T28's tree database the check fails on the same 314 pins).
  T28's sign-off ends **SIGNOFF FAIL with 17 checks passed**, drc among
  them; setup -117.1 ps at SS, hold -93.2 ps at FF on 1,044 endpoints and
  828 slew pins at SS, before any ECO (runs/top_route.rst, section T28's
  sign-off; runs/ciu_top_signoff_t28.txt).
- T29, T28's placement with the mended tree stage on S35's final views,
  routed globally with no overflow: no clock pin changed root, setup
  -78.1 ps at SS, hold -4.7 ps at SS and -14.9 ps at FF, every slice clock
  pin within 45.4 ps of the top's registers at FF. Its detailed route,
  ECO and sign-off have not run (runs/top_route.rst, section T29).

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
| Completion beats accepted | at least 98% | 100% | slice sign-off bench, S35 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench, S35 |
| Egress chunks per slice cycle in the drain (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights; worst slice, first chunk to last) | at least 95% | 100% in every slice (250 slots per slice over all 96 streams; a 48-entry queue reads 93.55%) | +test=workload seeds 1 to 4 on commit 5304f84; S35's sign-off bench 100% |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench, S35 |
| Line and branch coverage, slice | 90% each | passes (lines 100.0%, branches 99.3% by the design's own bench) | slice sign-off, S35 |
| Mutants caught, slice | 85% of 30, 70% of 20 | bars met (100%, 90%), one survivor (weight-table read enable, shown by a Yosys proof to change no answer that the ring node loads) | slice sign-off, S35; runs/mutants.rst |
| Mutants caught, top | 85% of 30, 70% of 20 | bars met, the three survivors listed in runs/mutants.rst (slice 3's ring_out_valid hold term, the ready tracker's tail check, slice 4's ring node send) | top sign-off, T28; runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | top sign-off, T28 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 40,009 synthesized (104 flops of them the release queue and its count); S35: 43,541 with the queue in flops | synthesis of S36 (commit 65ef1ef) |
| Slice outline | die area at most 24,200 um2 | 24,136 um2 (held at S31's) | slice sign-off, S35 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | S35: -2.4 ps at placement, -29.4 ps at global route, -96.4 ps at sign-off routed on 457 endpoints, **-61.5 ps at its whole sign-off** after the ECO and metal repair, on 180 endpoints (beat_slot[2] to bypass_line[80]). Previous RTL: S34 -61.2 ps on 103 endpoints, S33 -52.6 ps; S31 before the release queue -44.0 ps | runs/ciu_slice_signoff_s35.txt; runs/slice_route.rst |
| Slice hold | met | **S35: -6.4 ps at SS, -5.1 ps at TT, -8.3 ps at FF** (30 endpoints), all completion data inputs into beat_data, after the ECO (whose estimate read +10.0 ps before its route) and the metal repair; S34 met at every corner | runs/ciu_slice_signoff_s35.txt |
| Slice clock slew at TT | at most 60 ps | **S35: 70.0 ps on 1 pin** (u_cbuf.buffer_data[457]); the tree stage left at most 35.2 ps, and the ECO's own report reads 81.2 ps after its route; S34: beat_slot[5] at 79.2 ps | runs/ciu_slice_signoff_s35.txt |
| Slice routing, DRC, LVS | clean | S35: **1 router violation** (an M4 spacing between a wire and bank 0's west edge, left by the metal repair; the ECO left 3 there), drc and lvs pass; S34: all pass | runs/ciu_slice_signoff_s35.txt |
| Slice power | - | 47.1 mW (S35 sign-off) | runs/ciu_slice_signoff_s35.txt |
| Top setup, SS | as the slice | T28 routed, before any ECO: **-117.1 ps** at sign-off on 54 endpoints (u_counters' chunk_event[1] to its counts); T29 at global route -78.1 ps (link_data[308] into u_counters' holding register); on the previous RTL, T24g after two ECO passes read -6.2 ps | runs/ciu_top_signoff_t28.txt; runs/top_route.rst |
| Top hold | met | T28 routed, before any ECO: **-52.3 ps at SS, -72.9 ps at TT, -93.2 ps at FF** (1,044 endpoints); T29 at global route -4.7 ps at SS, -14.9 ps at FF; T24g: -13.5 ps at FF after two ECO passes | runs/ciu_top_signoff_t28.txt |
| Top clock slew at TT | at most 60 ps | T28: passes (the clocks check's slew items) | runs/ciu_top_signoff_t28.txt |
| Slice clock pins against top registers | within 5% of the period | T28: passes at sign-off; T29 at global route: core_clk within +3.3 to +45.4 ps at FF (limit 58.8) | runs/ciu_top_signoff_t28.txt; runs/top_route.rst |
| Top port registers against their mean | within 58.8 ps | T28: **fails**, 24 to 26 of 585 core_clk port registers over, up to 66.2 ps at SS, 74.0 ps at TT and 78.5 ps at FF (rel_tag[8]), before the ECO's clock step | runs/ciu_top_signoff_t28.txt |
| Top routing, DRC, LVS | clean | T28: 1 router violation (M2 spacing at the notch's west edge, left by every route since T20), drc passes, lvs finds no short | runs/ciu_top_signoff_t28.txt |
| Top slew and capacitance | Liberty's and the SDC's limits | T28 before any ECO: **828 slew pins at SS** (clone32664/A, 1.40 ns), 349 at TT, 343 at FF; 2 capacitance pins (input port buffers input684 and input693) | runs/ciu_top_signoff_t28.txt |
| Four-state outputs after reset | none unknown | 10 of 10 known at the slice, 9 of 9 at the top, after the shortest resets (four core_clk edges, three ring_clk edges) | make check-xprop, de39fe9 |
| Slice starting utilization | 53% (the floorplan check accepts 52.5 to 53.5%) | 53.2% in the held outline (5,920.6 um2 of cells, 421.3 um2 of hold allowance, 6,330.2 um2 of SRAMs); S35: 55.2% with the queue in flops | floorplan report of S36 (make slice-floorplan, commit 65ef1ef) |
| SLVT share of cells | at most 32% | slice 13.8%, top 3.9%, unit 12.8% | make check-slvt on S35's and T28's final databases |
| Plain channels between slices | at most 12 um | 11.988 um in the row, 10.800 um in the column, spine 28.080 um, no cell in a channel | make check-utilization on T28's final database |
| Port edges | as the floorplan (specification, 5.3 and 5.5) | passes: every slice and top group on its edge, the slice's inbound pins from x 51.957 um, and T28's abstract equal to the slice's 806 signal pins | make check-pins on S35's and T28's final databases |
| Setup and hold, flat, both modes | met | not run on this RTL's layout (T28 carries the clock fault; a session on it was stopped after 45 minutes). T27 routed before any ECO with S34 (the previous RTL): func SS setup -63.4 ps on 832 endpoints, none across a slice boundary below -2.8 ps, hold -127.7 ps at SS and -110.1 ps at FF, 1,053 budget faults, registers across each slice spread by 189.6 to 232.0 ps at SS | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S35 sign-off); top: T28's run stopped, since the workload fails on its final netlist (the clock fault); T20 passed (0.92% VDD, 0.64% VSS) | runs/ciu_top_signoff_t28.txt; runs/top_grid.rst |

## Status

Closed:
- RTL of both levels at full size, with all 48 SRAMs behind wrappers, clock
  gates with test enable, scan ports and synchronous resets, and the eight
  changes after the freeze listed above, the last two of them the slice's
  release queue and its depth of 66 entries, with which the drain at full
  tenancy over every stream reads 100% in every slice.
- The release queue's own review (doc/design_review.rst, section Release
  queue per slice): of its seven cases, the depth (Q2), the bench's drain
  (Q3) and five document and record cases are mended; the slice's area
  (Q1) stays open below.
- The self-checking testbench (16 runs on both levels), whose every run
  checks each slice's release order and a release bound of 310 cycles, and
  whose backpressure run holds every slice's release queue full, with line and
  branch coverage and mutant checks in CI (make ci); the weight table's
  every answer class on every slice, and an assertion that scan stays off
  in func. The slice's two duplicated registers assert that they equal what
  they stand for, under random inputs and in every bench run
  (make check-invariants, with its fault test).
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
- Port edges: chunk 0's completion data pins start at the north edge's
  first third (commit 7a95602), and check-pins passes on S35's and T28's
  final databases.
- The slice's whole sign-off on this RTL: S35 ends SIGNOFF OPEN with 25
  checks passed, every failing item listed in signoff/pending.
- The top's clock fault: the tree stage moved registers across clock gates
  (every top from T22 to T28); it now keeps each clock pin below its own
  clock root and fails if any moves (commit 32741ba; T29's tree stage
  passes the check, T28's database fails it on the 314 registers that
  equiv named).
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
- make signoff, make views and make plan-tables; the integration notes and
  the collision table of the port specification.

Open (each with its figure in signoff/pending):
- Slice setup: S35's whole sign-off reads -61.5 ps at SS on 180 endpoints
  (beat_slot[2] to bypass_line[80]); S34 on the previous RTL -61.2 ps, S31
  before the release queue -44.0 ps. The misses run through the grant
  loop's shared eligibility terms, the tenant search and the 96-way field
  select, about 1.2 ns of logic and wire at SS. Four RTL changes moved the
  path's start, not its length, a fifth (S29) made it longer, an ECO
  margin (S30) made it worse, and a sixth (S32, taken back) read -37.5 ps
  at best at global route.
- Slice hold: S35 misses by 5 to 8 ps at every corner on completion data
  inputs into beat_data (30 endpoints at FF), where the ECO's estimate
  before its route read +10.0 ps; no second ECO pass has run.
- Slice clock slew at TT: S35 has one pin over 60 ps, buffer_data[457] at
  70.0 ps; its tree left 35.2 ps at most, so the ECO's route or buffers
  raised it; not traced further.
- Slice routing: S35 has 1 router violation, an M4 spacing between a wire
  and bank 0's west edge, where every route of S35 left its last ones; a
  routing keep-out along that edge has not been tried.
- The slice's starting utilization has 0.26 points left below 53.5%, and
  synthesis moves it by more than that on changes that leave the function
  alone: four equal RTL texts of commit 65ef1ef's queue gave 53.24 to
  53.55% (runs/slice_route.rst, section S36). Any later RTL change needs
  its floorplan report read again.
- Top of this RTL: T28 does not implement its RTL (the clock fault above),
  so its sign-off stands only for its physical and timing figures:
  SIGNOFF FAIL with 17 checks passed (drc, bench, coverage and mutants
  among them); setup -117.1 ps at SS, hold -93.2 ps at FF on 1,044
  endpoints, 828 slew pins at SS, port skew up to 78.5 ps at FF, 1 M2
  spacing at the notch, and power and ir stopped because the workload
  fails on the final netlist (runs/ciu_top_signoff_t28.txt).
  T29, with the mended tree stage, has reached global route (setup
  -78.1 ps at SS, no overflow); its detailed route, ECO passes and
  sign-off have not run. The ECO passes of T24 took 2 to 3 hours each.
- The top's gatesim on a routed top of this RTL: on T28 every run from a
  random start stopped at 1 ns on slice 6's invariant assertion, which
  checked a random state before the slice's first reset. The slice's
  assertions now check from their module's first reset (commit 65ef1ef),
  and gatesim on T28's synthesized netlist passes all 12 runs; on T28's
  final netlist all 12 fail, from every start, on the clock fault. No top
  without the fault has been through gatesim yet.
- The top's rtl check on T28: besides the clock fault's registers, the
  release merge's write pointers have no partner in the netlist, so
  rel_valid[0], rel_valid[1] and the slices' rel_credit inputs are
  unmatched and 136 merge entries undecided; not traced further.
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
| make signoff | both levels from a clean checkout to GDS with their ECOs, the sign-off command on each and the project's own checks (hours, outside CI; flow/signoff.sh) |
| make views | the hand-off views of both levels in build/views (doc/integration.rst, section 1.1) |
| make plan-tables | the floorplan and pin tables of the specification from both final databases |
| make model | both Murphi models, outside CI (about 5 minutes) |

Build results go to build/, which make rebuilds stage by stage from the
committed files. Each stage is redone only when the content of its sources
changes.
