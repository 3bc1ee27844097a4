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

![Routed top of run T24g (T24 after its two ECO passes), M3 to M7 from its GDS: slices 0 to 3 along the south edge, 4 to 7 up the west edge, the trunks on M6 and M7](runs/ciu_top_route.png)

![Routed slice S31 (after its ECO), M3 to M5 from its GDS](runs/ciu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review cases and their tests in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL was frozen at commit 3c0c685, the RTL on which the second pass of
both levels ran. A later RTL change needs a reason from a report, a review
case or a failing test, named in its commit message. Seven changes have been
made since, each for a report or a failing test:

| Commit | Change | Reason |
|---|---|---|
| 36a71b7 | the slice's weight table loads its read data and error only on the synchronized request | S23's sign-off crossings check (reg_error loaded ring_clk fields every cycle) |
| 693a579 | a stage register per slice on the top's completion and issue paths (latency 9 to 10 cycles) | flat timing of S23 and T10: -380.5 ps into slice 7's completion inputs (runs/flat_timing.rst) |
| 9dfd51d | the slice's egress credit gates the grant after the tenant search instead of every tenant's eligibility ahead of it; function unchanged | S24's sign-off slack report: -90.2 ps at SS from u_dwrr.egress_credits to refill_request_slot, 245 ps of it in the credit term's buffer chain across the slice |
| 367fd91 | the slice's bypass entry holds its stream as one line per stream, on the ungated clock; function unchanged | S25's sign-off slack report (routed, before the ECO): -97.6 ps at SS from the bypass stream register through its decode and the tenant search |
| 8415e47 | the slice's release-credit test is a register (release_nonzero, equal to release_credits != 0 in every cycle), and each SRAM bank takes its write data through a copy of buffer_valid of its own (kept apart in synthesis); function unchanged | S25's sign-off slack report after its ECO: -53.5 ps at SS, 148 of 206 failing endpoints from u_dwrr.release_credits through its compare and the tenant search, and -44.6 ps from u_cbuf.buffer_valid through its 512-bit select tree to bank 2 |
| de39fe9 | each slice takes core_rst from a stage register of its own beside it in the top; slice reset edges and the ready ports move by one edge, and core_rst_n must stay low for four core_clk edges | T15's sign-off: -279.8 ps at SS from the reset synchronizer at the elbow to slice 7's core_rst (review case P3) |
| 525787f | each slice queues its released slots, in grant order, in a release queue of one entry per stream (96), which sends them to the top's merge as its FIFO has room; the grant loop's release count counts queue entries; the top is unchanged | the bench's drain at full tenancy (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights): 75.2 to 78.4% in the worst slice against the goal of 95%, with eight release credits per slice |

The second changed the plan after its review, so it had one more review
of its own (doc/design_review.rst, section Stage register per slice). A
seventh, commit 354d6da (the slice's granted fields selected per search),
read 73.7 ps worse at global route (run S29) and was taken back in commit
1e08036. An eighth, commits 5a65f4d to 9f873d8 (the granted fields
selected in the cycle after the grant from per-tenant offer registers,
then late selects for the grant and reload), read -45.9, -44.6 and
-37.5 ps at global route (runs S32b to S32d, against -24.0 ps for S28's
RTL) and was taken back in commit b022578.

## Targets and results

The design is **not signed off**. The figures below come from the sign-off
command unless a row says otherwise, and name their run; the run table is
[runs/index.rst](runs/index.rst). The seventh pass (this README's commit
range 354d6da to the last commit) started from synthesis on a new machine
and made:

- S30, make signoff on a clean clone of commit 1e08036 (S28's slice RTL):
  it repeated S28 to its routed sign-off (setup -85.9 ps at SS, hold
  -28.9 ps at FF); its ECO, repairing setup to a 45 ps margin, read
  -90.4 ps at its whole sign-off run, with 2 router violations and 6 slew
  pins (SIGNOFF FAIL, 24 checks passed, drc and ir among them). The top
  part of that run was stopped in its placement.
- S31, S30's routed database with the ECO as S28's (no margin, commit
  0c91148): its ECO
  rerouted to 0 violations, and its whole sign-off run with --record ended
  **SIGNOFF OPEN with 26 checks passed**, routing, drc, lvs, electrical,
  clocks and ir among them; setup at SS, -44.0 ps on 176 endpoints, is the
  one miss (runs/slice_route.rst, runs/ciu_slice_signoff_s31.txt).
- T17 to T20, the top of commit de39fe9's RTL (each slice's reset from a
  stage register beside it): T17's south trunk registers above slice 0
  moved the congestion over slice 4; the spine widened from 19.44 to 28.08
  um (commit 7fe4cb8) took the placement's trial route from 2,389
  overflows (T18b) to 326 (T19) and the corner to none, and T20, on S30's
  routed views, routed globally with no overflow and setup -82.5 ps at SS,
  no reset path among the misses (runs/top_route.rst). T20's detailed
  route ended at 117 violations after 12 iterations (T15: 1,342), all
  beside slice 0's stage rows at the corner; signed off for timing alone
  without an ECO: setup -121.6 ps (core_rst_late merged into slice 7's
  reset stage by synthesis, kept apart since commit 001b3e2), hold -60.7 ps
  at SS and -93.3 ps at FF, 876 slew pins.

The ninth pass (commits e3409d1 onward) made T21, commit 001b3e2's top on
S31's final views, with slice 0's stage rows kept clear of the trunk's turn
(commit a06a243, taken back after T21). T20's tree hangs sinks at the inner corner on branches
that run to the column's north end and back, which is its clock slew and
port register misses. Two tree changes were tried and taken back: taps for
each leg of the L (slice 0 +191.8 ps from the registers after the tree
stage), and clock wires split at 60 um with a delay chain per 40 um area
(clock slew 40.6 ps, but 6,118 balance buffers, 1,815 overflows and
-469.9 ps at global route). T21 with T20's tree routed globally with 249
overflows at the column's start above the corner and -143.9 ps at SS
(T20: 0 and -82.5 ps), so it was not routed in detail and slice 0's stage
rows went back to T20's extent (runs/top_route.rst). The top's best routed
figures are still T20's.

The tenth pass (commits b9b3d92 onward) found the cause of slice 0's late
clock. The tree stage's sink balance placed each delay chain at the centre
of its sinks' instances, which for a slice lies inside its blockage, so the
legalizer moved slice 0's chain 155 um to the slice's far edge. With the
chains at the clock pins, late or far registers moved to a nearer leaf
buffer, and a buffer for sinks still far from their driver, T24 (T22's
placement: commit f949fea, slice 0's stage rows at T20's extent) ended its
tree stage at -1.9 ps with hold met at SS, slice offsets within 29.6 ps and
no register clock pin over 49 ps of slew at SS, and routed globally with
no overflow, -7.2 ps of setup on one endpoint and -29.8 ps of hold at FF
(T20: -82.5 ps and -48.7 ps). T22, the same placement with the old tree
stage, read -38.3 ps with slice 0 149.5 ps late, which also shows that the
shortened stage rows made T21's overflow. T24's detailed route ended at 5
violations after 20 iterations (T20: 117), and its sign-off before any ECO
(timing, clocks, electrical and routing) read setup -21.3 ps at SS on 21
endpoints, hold -63.2 ps at FF, clock slew 43.0 ps at TT (passing) and
core_clk port registers up to 72.9 ps from their mean at FF
(runs/top_route.rst, runs/ciu_top_signoff_t24_routed.txt). These are the
top's best routed setup figures.

The eleventh pass (commits 18c80f9 onward) ran the top's first ECO on
T24's routed sign-off parasitics to its end (T24e, flow of commit
b59bdd3): its detailed route ended at 4 markers after 20 iterations, and
its sign-off (timing, clocks, electrical, routing, lvs) passed the clocks
check (port registers within 50.4 ps of their mean at FF, clock slew
53.1 ps at TT), met hold at SS and read -19.9 ps at FF on 26 endpoints,
with 3 routing violations and one short in lvs. Its setup, -758.7 ps at SS
into u_slice1's completion inputs, and 640 slew pins are the ECO's own:
its hold buffers of slice inputs stood at the slices' lower-left corners,
which commit 6b40c26 mends. The drc check passes on T24 before the ECO and on
T24e (1,170 windows drawn by the check; runs/ciu_top_drc_t24.txt). The ECO with
that fix and with a step that moves late port registers up their clock
chains (commit 18c80f9) was started again and had not ended at this
README's commit (runs/top_route.rst, runs/ciu_top_signoff_t24_eco.txt).
That run (T24f) then ended at 16 router markers; its sign-off read setup
-18.4 ps at SS on 2 endpoints, hold -13.8 ps at FF, the clocks check
passing, 378 slew pins, 15 routing violations and 6 shorts in lvs, and
its drc check passes (runs/ciu_top_signoff_t24f.txt,
runs/ciu_top_drc_t24.txt).

The twelfth pass (commits ef0265e onward) ran a second ECO pass on T24f's
routed database and its own sign-off parasitics (T24g, flow of commit
ef0265e). T24f's 378 slew pins were nets that only the extracted wires
show as slow: scan enable nets of 48 to 99 pins chained on the lower
layers, and BUFx2 repeaters that the first ECO's repair_design had put 17
to 19 um after their drivers, timing the new nets as wire-free. The ECO
now repairs the pins that sign-off's parasitics show over their limits by
the nets' shape (load groups with a buffer each, repeaters along far
nets) before repair_design. T24g's detailed route ended at 10 markers
after 20 iterations, and its sign-off (timing, clocks, electrical,
routing, lvs; runs/ciu_top_signoff_t24g.txt) read **setup -6.2 ps at SS
on one endpoint, hold met at SS and TT and -13.5 ps at FF on 3
endpoints**, the clocks check passing (port registers within 39.9 ps of
their mean at SS, clock slew 42.8 ps at TT), 28 slew pins at SS and none
at FF, no capacitance pin, 9 routing violations and 2 shorts in lvs, and
its drc check passes. These are the top's best figures (runs/top_route.rst, section T24g).

The same pass found why the top's own sign-off and the flat checks
disagree at the slice boundaries. The slice's Liberty views were written
on the kit's extraction, which puts the slice's registers 93 to 206 ps
after its clock pin at SS, while the sign-off command's parasitics of the
same database put them 156 to 358 ps after it. The top balanced its slice
pins on the view's 207.4 ps, so in the flat checks the slices' registers
stand about 100 ps after the top's, and the slices' input hold misses by
what the view did not show. make signoff now writes the slice's views on
its sign-off parasitics (commit d51592a; 344.7 ps at SS, 231.3 ps at FF).
T25, T24's placement with its tree and routes built again on those views,
routed globally with no overflow, setup -31.9 ps at SS and hold -37.0 ps
at FF (T24: -7.2 and -29.8 ps); its detailed route was ended once by the
kernel's out-of-memory killer, with the flat checks running beside it, and
runs again, not ended at this README's
commit (runs/flat_timing.rst, section Why the top's view and the flat
paths differ; runs/top_route.rst, section T25).

The sixth pass made S28 (slice routed with 1 violation; after its ECO,
timed at sign-off with routing, lvs and clocks, setup -44.0 ps on 176
endpoints, hold met, no slew pin) and T15 (the top routed with 1,342
router violations, 1,252 at the L's inner corner, signed off for timing
alone: setup -279.8 ps from the far-slice reset, hold -52.1 ps at SS and
-60.3 ps at FF, 1,003 slew pins).

Older rows name their runs: S24 is of commit 36a71b7's RTL with the flow
of commit 28e1b23, T10 of commit 3c0c685's, T13 of commit 693a579's RTL
with the flows of commits 94a319a to 3169cf1. Figures before sign-off rest
on estimated or the kit's extracted parasitics and on typical-only SRAM
views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion beats accepted | at least 98% | 100% | slice sign-off bench, S31 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench, S31 |
| Egress chunks per slice cycle in the drain (all eight slices draining held 64-byte slots of every tenant, both streams, reset weights; worst slice, first chunk to last) | at least 95% | 100% | slice sign-off bench, S31 |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench, S31 |
| Line and branch coverage, slice | 90% each | passes (lines 100.0%, branches 99.2% by the design's own bench) | slice sign-off, S31 |
| Mutants caught, slice | 85% of 30, 70% of 20 | bars met (100%, 90%), one survivor (weight-table read enable, shown by a Yosys proof to change no answer that the ring node loads); the egress flag reset is caught since the bench checks the flags after each core reset | slice function checks on commit 4a83d24's bench; runs/mutants.rst |
| Mutants caught, top | 85% of 30, 70% of 20 | bars met, three survivors; the stream turn survivor is caught by the stream_turns run | CI on a clean clone of df3cd4e; runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | top sign-off, T10 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 39,407 synthesized | slice sign-off, S31 |
| Slice outline | die area at most 24,200 um2 | 24,136 um2 | slice sign-off, S31 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | -24.0 ps at global route; -85.9 ps at sign-off routed; **-44.0 ps after the ECO** (S31, 176 endpoints; S30 with a 45 ps ECO margin: -90.4 ps) | runs/slice_route.rst |
| Slice hold | met | met at every corner after the ECO (S31 whole sign-off, +6.8 ps; -28.9 ps at FF before it) | runs/ciu_slice_signoff_s31.txt |
| Slice clock slew at TT | at most 60 ps | passes (S31 sign-off) | runs/ciu_slice_signoff_s31.txt |
| Slice routing, DRC, LVS | clean | all pass after the ECO (S31 whole sign-off, 0 router violations) | runs/ciu_slice_signoff_s31.txt |
| Slice power | - | 46.0 mW (S31 sign-off) | runs/ciu_slice_signoff_s31.txt |
| Top setup, SS | as the slice | **-6.2 ps at sign-off** on one endpoint, u_counters bit to bit (T24g, after two ECO passes); T24f -18.4 ps; T24 before any ECO -21.3 ps; T20: -121.6 ps | runs/top_route.rst |
| Top hold | met | met at SS and TT, **-13.5 ps at FF** on 3 endpoints, u_counters bit to bit (T24g sign-off); T24f: -13.8 ps at FF on 68; T24 before any ECO: -32.0 ps at SS and -63.2 ps at FF | runs/top_route.rst |
| Top clock slew at TT | at most 60 ps | 42.8 ps, passes (T24g sign-off; T24e 53.1 ps); T20: 122.3 ps on 19 pins | runs/top_route.rst |
| Slice clock pins against top registers | within 5% of the period | T24 at global route: core_clk within 27.7 ps (limit 58.8), ring_clk within 94.9 ps (limit 250); T20: slice 0 at 148.9 ps | runs/top_route.rst |
| Top port registers against their mean | within 58.8 ps | passes: 39.9 ps at SS, 24.4 ps at TT, 29.2 ps at FF (T24g sign-off, the clocks check passing); T24 before its ECO: 72.9 ps at FF | runs/top_route.rst |
| Top routing, DRC, LVS | clean | routing 9 violations and lvs 2 shorts (T24g sign-off; one at the notch's edge, the rest where the completion trunk turns beside slice 0 and along the south band's top edge); T24e: 3 and one; drc passes on T24, T24e, T24f and T24g, 1,170 windows drawn by the check | runs/ciu_top_drc_t24.txt |
| Top slew and capacitance | Liberty's and the SDC's limits | 28 slew pins at SS (worst 389 ps), 1 at TT, none at FF, no capacitance pin (T24g); T24f: 378 and 5; T24 before its ECO: 928 and 5 | runs/top_route.rst |
| Four-state outputs after reset | none unknown | 10 of 10 known at the slice, 9 of 9 at the top, after the shortest resets (four core_clk edges, three ring_clk edges) | make check-xprop, de39fe9 |
| Slice starting utilization | 53% | 53.0% | make slice-check |
| Setup and hold, flat, both modes | met | **T24g with S31: func SS setup -123.9 ps (u_slice7/rel_valid into u_rel_merge), hold -25.1 ps; FF hold -57.4 ps**; shift setup met (budgets 12,074 faults, skew across slice ports up to 191.4 ps); the slice views' clock tree on the kit's extraction is the cause found (views on sign-off's parasitics since commit d51592a, not yet routed at the top); T10 with S23: -380.5 ps | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S31 sign-off); top passes, 0.92% VDD and 0.64% VSS (T20, sign-off ir check alone, with S31's slice GDS; T10: 3.88% and 3.50%) | runs/top_grid.rst |

## Status

Closed:
- RTL of both levels at full size, with all 48 SRAMs behind wrappers, clock
  gates with test enable, scan ports and synchronous resets, and the five
  changes after the freeze listed above.
- The self-checking testbench (16 runs on both levels), with line and
  branch coverage and mutant checks in CI (make ci); the weight table's
  every answer class on every slice, and an assertion that scan stays off
  in func. The slice's two duplicated registers assert that they equal what
  they stand for, under random inputs and in every bench run
  (make check-invariants, with its fault test).
- Murphi models of the tag protocol and the slice pipeline (make model),
  the Python reference model and its tests.
- Scan chains stitched by location on both levels, with a shift simulation
  of every chain (make check-scan-slice, check-scan-top) and a four-state
  reset simulation (make check-xprop).
- The slice's crossings: the weight table's read registers load on the
  synchronized request (crossings check passes, S24).
- The slice's routing: with the SRAMs clocked ahead of the registers the
  hold buffers beside the banks fell from 5,775 to 3,481 and S28's
  detailed route ended at 1 violation (S26: 229); S28's LVS passes.
- The top's long leg in the RTL and placement: a stage register per slice,
  placed beside its slice, and each slice's reset from a stage register of
  its own (review case P3; no reset path fails at T20's global route).
- The top's inner corner at global route: with the 28.08 um spine T20
  routes globally with no overflow.
- The top's stream turn mutant survivor: caught by the stream_turns run.
- make signoff, make views and make plan-tables; the integration notes and
  the collision table of the port specification.

Open (each with its figure in signoff/pending):
- Slice setup: -44.0 ps at SS on 176 endpoints (S31), the one miss of
  the slice's whole sign-off run. The misses are the grant loop's shared
  eligibility terms through the tenant search and the 96-way field select,
  about 1.2 ns of logic and wire at SS. Four RTL changes moved the path's
  start, not its length, and a fifth (the select per search, S29) made it
  longer; an ECO margin (S30) made it worse. A sixth took the field select
  out of the loop's cycle (S32, taken back): the one-bit selects of the
  flags that the loop needs at the next edge cost about what the 25-bit
  select did, and the 1,200 added flops spread the loop, so global route
  read -37.5 ps at best. What is left lies in the eligibility and credit
  terms ahead of the search.
- Top clocks: the clocks check passes on T24g (port registers within
  39.9 ps of their mean at SS, clock slew 42.8 ps at TT). Registers across
  the slice boundaries (flat check-skew) spread by up to 191.4 ps at SS on
  T24g: the slices' registers stand 85 to 110 ps after the top's, because
  the top balanced its slice pins on views whose clock tree was timed on
  the kit's extraction (207.4 ps at SS against sign-off's 344.7 ps), and
  each slice's own registers spread by 89.8 ps, above the 58.8 ps limit by
  themselves. The views are now written on sign-off's parasitics (commit
  d51592a); T25, the top's tree and routes on them, has reached its global
  route (slice pins within -19.4 to +11.5 ps of the registers at SS).
- Top: T24g (T24 after two ECO passes) reads setup -6.2 ps at SS on one
  endpoint and hold -13.5 ps at FF on 3, both bit to bit in u_counters
  where the balance's delay chains skew neighbouring registers, 28 slew
  pins at SS, 9 routing violations and 2 shorts in lvs (at the notch's
  edge, where the completion trunk turns beside slice 0, and along the
  south band's top edge). drc passes on T24, T24e, T24f and T24g; the top's ir
  check passes on T20 (0.92% VDD, 0.64% VSS) and was not run on T24.
- Flat timing, budgets and skew fail on T24g with S31: func setup
  -123.9 ps at SS (rel_valid out of slice 7), hold -25.1 ps at SS and
  -57.4 ps at FF at the slice boundaries, 12,074 budget faults, registers
  across slice ports spread by up to 191.4 ps against 58.8
  (runs/flat_timing.rst). The views' clock tree is the cause found for the
  boundary hold and skew; rel_valid's output setup and the input setup of
  egr_ready are not mended.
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

It runs the reference model's tests, the slice's register invariants, the sign-off design, bench, coverage and mutant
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
| make slice-cts slice-grt slice-route slice-eco slice-final slice-gds | slice clock trees, routing, ECO, fill and GDS |
| make top-cts top-grt top-route top-eco top-eco2 top-final top-gds | the same stages of the top, with its two ECO passes (each on the parasitics of a sign-off run named by TOP_ECO_SPEF_DIR and TOP_ECO2_SPEF_DIR) |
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
