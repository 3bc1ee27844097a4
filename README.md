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
case or a failing test, named in its commit message. Eight changes have been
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

The second and the seventh changed the plan after its review, so each had
a review of its own (doc/design_review.rst, sections Stage register per
slice and Release queue per slice); the eighth mends two of the cases that
the second of these found. Two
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
This README's figures are of commit 5304f84's RTL, whose release queue
holds 66 entries. S35 is its slice, with the flow of commit 7a95602, its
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
  T28's other figures: setup -117.1 ps at SS, hold -93.2 ps at FF on
  1,044 endpoints, 828 slew pins at SS (runs/top_route.rst, section
  T28's sign-off; runs/ciu_top_signoff_t28.txt).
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
| Completion beats accepted | at least 98% | 100% | slice sign-off bench, S34 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench, S34 |
| Egress chunks per slice cycle in the drain (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights; worst slice, first chunk to last) | at least 95% | 100% in every slice (250 slots per slice over all 96 streams; a 48-entry queue reads 93.55%) | +test=workload seeds 1 to 4 on commit 5304f84; S34's sign-off bench (90 random slots per slice) 100% |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench, S34 |
| Line and branch coverage, slice | 90% each | passes (lines 100.0%, branches 99.3% by the design's own bench) | slice sign-off, S34 |
| Mutants caught, slice | 85% of 30, 70% of 20 | bars met (100%, 90%), one survivor (weight-table read enable, shown by a Yosys proof to change no answer that the ring node loads) | slice sign-off, S34; runs/mutants.rst |
| Mutants caught, top | 85% of 30, 70% of 20 | bars met, the three survivors listed in runs/mutants.rst (slice 3's ring_out_valid hold term, the ready tracker's tail check, slice 4's ring node send) | CI on a clean clone of 060af23; runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | CI on a clean clone of 060af23 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 43,541 synthesized (565 flops of them the release queue and its count) | synthesis of S35 |
| Slice outline | die area at most 24,200 um2 | 24,136 um2 (held at S31's) | slice sign-off, S34 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | S35: -2.4 ps at placement, -29.4 ps at global route, -96.4 ps at sign-off routed on 457 endpoints, **-61.5 ps after the ECO** on 180 endpoints (beat_slot[2] to bypass_line[80]), not a whole sign-off. Previous RTL, S34: -1.0 ps at placement, -56.4 ps at global route (a clock-gating check from beat_slot[5]; the grant loop -25.4 ps), -73.0 ps at sign-off routed; **-61.2 ps after the ECO** on 103 endpoints (S34; S33, the same route with the previous ECO: -52.6 ps); S31 on the previous RTL: -44.0 ps | runs/slice_route.rst |
| Slice hold | met | met at every corner after the ECO (S34 whole sign-off, +4.9 ps; -44.0 ps at FF before it) | runs/ciu_slice_signoff_s34.txt |
| Slice clock slew at TT | at most 60 ps | **79.2 ps on 1 pin** (S34: beat_slot[5], 57.9 um from its buffer); the ECO moved the other far pin, bypass_data[101] (86.8 ps on S33), to a leaf 4.3 um away, and kept beat_slot[5], whose every nearer net costs its -68.8 ps path 24 to 47 ps of setup | runs/ciu_slice_signoff_s34.txt |
| Slice routing, DRC, LVS | clean | all pass after the ECO (S34 whole sign-off, 0 router violations) | runs/ciu_slice_signoff_s34.txt |
| Slice power | - | 47.9 mW (S34 sign-off) | runs/ciu_slice_signoff_s34.txt |
| Top setup, SS | as the slice | T28 at global route: -62.7 ps (egr_ready[7] into u_slice7). Previous RTL, T27 routed, before any ECO: **-75.8 ps** at sign-off on 15 endpoints (egr_ready[0] into slice 0), -50.5 ps at global route; on the previous RTL, T24g after two ECO passes read -6.2 ps at sign-off | runs/top_route.rst |
| Top hold | met | T28 at global route: -6.3 ps at SS, -3.1 ps at FF. Previous RTL, T27 routed, before any ECO: **-58.7 ps at SS, -71.4 ps at TT, -92.9 ps at FF** (1,271 endpoints) at sign-off, output hold -10.3 ps at FF; T24g: met at SS and TT, -13.5 ps at FF on 3 endpoints | runs/top_route.rst |
| Top clock slew at TT | at most 60 ps | T28 not routed; T27 not signed off (its routed database on the kit's extraction: register clock slew at most 24.4 ps); T24g: 42.8 ps, passes | runs/top_route.rst |
| Slice clock pins against top registers | within 5% of the period | T28 at global route: core_clk within -18.3 to +19.3 ps at SS and +0.7 to +40.8 ps at FF (limit 58.8); T27: up to +61.1 ps at FF | runs/top_route.rst |
| Top port registers against their mean | within 58.8 ps | T27 not signed off; T24g: passes, 39.9 ps at SS, 24.4 ps at TT, 29.2 ps at FF | runs/top_route.rst |
| Top routing, DRC, LVS | clean | T27's detailed route: 1 violation (M3 spacing above slice 0), none at the elbow, before any ECO; not signed off (T26's stopped at 76, all at the completion trunk's turn beside slice 0); T24g: routing 9 violations and lvs 2 shorts there and at the notch, drc passing | runs/top_route.rst |
| Top slew and capacitance | Liberty's and the SDC's limits | T27 not signed off; T24g: 28 slew pins at SS (worst 389 ps), 1 at TT, none at FF, no capacitance pin | runs/top_route.rst |
| Four-state outputs after reset | none unknown | 10 of 10 known at the slice, 9 of 9 at the top, after the shortest resets (four core_clk edges, three ring_clk edges) | make check-xprop, de39fe9 |
| Slice starting utilization | 53% | **55.2%** in the outline held for the die-area goal (listed in signoff/pending; S34: 55.7%) | make check-utilization on S35's routed slice |
| SLVT share of cells | at most 32% | slice 13.4%, top 4.6%, unit 12.7% | make check-slvt on S35's routed slice and T28's placed database (S34's final slice and T27: 13.9, 4.6 and 13.1%) |
| Plain channels between slices | at most 12 um | 11.988 um in the row, 10.800 um in the column, spine 28.080 um, no cell in a channel | make check-utilization on T28's placed database |
| Port edges | as the floorplan (specification, 5.3 and 5.5) | passes: every slice and top group on its edge, the slice's inbound pins from x 51.957 um, and T28's abstract equal to the slice's pins | make check-pins on S35's routed slice and T28's placed database (S34: 52 of chunk 0's pins west of the east two thirds) |
| Setup and hold, flat, both modes | met | not run on this RTL; T27 routed before any ECO with S34 (the previous RTL): func SS setup -63.4 ps on 832 endpoints, none across a slice boundary below -2.8 ps, hold -127.7 ps at SS and -110.1 ps at FF, 1,053 budget faults, registers across each slice spread by 189.6 to 232.0 ps at SS | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S34 sign-off); top not run on T26 or T27; T20 passed (0.92% VDD, 0.64% VSS, sign-off ir check alone, with S31's slice GDS) | runs/top_grid.rst |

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
  (passes on T28's placed database).
- Port edges: chunk 0's completion data pins start at the north edge's
  first third (commit 7a95602), and check-pins passes on S35's routed
  slice with T28's placed top.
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
- Slice setup: S34's whole sign-off read -61.2 ps at SS on 103 endpoints
  (S33, the same route with the previous ECO, -52.6 ps; S31 before the
  release queue: -44.0 ps), through the grant loop's shared eligibility
  terms, the tenant search and the 96-way field select, about 1.2 ns of logic and wire
  at SS. Four RTL changes moved the path's start, not its length, a fifth
  (S29) made it longer, an ECO margin (S30) made it worse, and a sixth
  (S32, taken back) read -37.5 ps at best at global route. What is left
  lies in the eligibility and credit terms ahead of the search.
- Slice clock slew at TT: S34's whole sign-off had one pin over 60 ps,
  beat_slot[5] at 79.2 ps, which the tree stage hung 57.9 um from its buffer on the gated
  beat clock, one level above the leaves. The ECO's far clock pin step moved
  the other such pin (bypass_data[101], 86.8 ps on S33) and keeps this one,
  because every nearer net of its tree would cost the slice's worst setup
  path, which it launches, 24 to 47 ps. Buffering far sinks in the ECO
  (S33b) made hold fail at every corner and was taken back. The tree stage
  is where this flop would be placed on a net of its own depth nearby; not
  tried. S35's tree hung no register far from its buffer (35.2 ps after
  the tree); its sign-off has not run.
- Slice starting utilization: 55.2% against 53% (S35). The 66-entry
  release queue and its count add 565 flops to the netlist before the
  queue, which filled the outline at 53.00%, and the outline is held at
  S31's so that the die stays within its goal of 24,200 um2 and the top
  keeps its floorplan. No queue deep enough for the drain goal fits both
  (review case Q1).
- Slice S35: after its ECO, setup -61.5 ps at SS on 180 endpoints, hold
  -7.4 ps at FF on 24 completion data inputs, 3 router violations at
  bank 0's west edge and one clock pin at 70.0 ps of slew at TT
  (buffer_data[457]); its whole sign-off with --record has not run, so the views for the top are of its routed
  database before the ECO.
- Top of this RTL: T28 (S35's routed views) at global route, with no
  overflow, setup -62.7 ps at SS and hold -6.3 ps at SS; its detailed
  route, ECO and sign-off have not run. On the previous RTL, T27's ECO did
  not finish (runs/top_route.rst).
- Top of the previous RTL: T27 (S34's routed views, rows cut at the foot of the elbow) routed
  globally with no overflow, setup -50.5 ps at SS and hold -33.6 ps at FF,
  and its detailed route ended at 1 violation, none at the elbow, where
  every route from T20 to T26 had left its last ones. Its routed sign-off
  before any ECO reads setup -75.8 ps at SS and hold -92.9 ps at FF (and
  misses hold at SS and TT); its ECO did not finish, and its drc, ir,
  lvs, electrical and routing checks have not been run. The ECO passes of T24 took 2 to 3 hours each. On the previous RTL, T24g (T24 after two
  ECO passes) read setup -6.2 ps, hold -13.5 ps at FF, 28 slew pins, 9
  routing violations and 2 shorts, with drc passing.
- Flat timing, budgets and skew: not run on this RTL. On T27 routed
  before any ECO, with S34, all three fail: setup -63.4 ps at SS on 832
  endpoints inside the levels, hold -127.7 ps at SS and -110.1 ps at FF,
  1,053 budget faults, and registers across each slice spread by 189.6 to
  232.0 ps at SS against 58.8 (runs/flat_timing.rst). T24g with S31 read
  setup -123.9 ps out of slice 7's rel_valid.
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
