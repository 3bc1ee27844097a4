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

![Routed top of run T10 (before the stage registers), M3 to M7 from its GDS: slices 0 to 3 along the south edge, 4 to 7 up the west edge, the trunks on M6 and M7](runs/ciu_top_route.png)

![Routed slice of the fourth pass (S24), M3 to M5 from its GDS](runs/ciu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review cases and their tests in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL was frozen at commit 3c0c685, the RTL on which the second pass of
both levels ran. A later RTL change needs a reason from a report, a review
case or a failing test, named in its commit message. Five changes have been
made since, each for a report:

| Commit | Change | Reason |
|---|---|---|
| 36a71b7 | the slice's weight table loads its read data and error only on the synchronized request | S23's sign-off crossings check (reg_error loaded ring_clk fields every cycle) |
| 693a579 | a stage register per slice on the top's completion and issue paths (latency 9 to 10 cycles) | flat timing of S23 and T10: -380.5 ps into slice 7's completion inputs (runs/flat_timing.rst) |
| 9dfd51d | the slice's egress credit gates the grant after the tenant search instead of every tenant's eligibility ahead of it; function unchanged | S24's sign-off slack report: -90.2 ps at SS from u_dwrr.egress_credits to refill_request_slot, 245 ps of it in the credit term's buffer chain across the slice |
| 367fd91 | the slice's bypass entry holds its stream as one line per stream, on the ungated clock; function unchanged | S25's sign-off slack report (routed, before the ECO): -97.6 ps at SS from the bypass stream register through its decode and the tenant search |
| (this commit) | the slice's release-credit test is a register (release_nonzero, equal to release_credits != 0 in every cycle), and each SRAM bank takes its write data through a copy of buffer_valid of its own (kept apart in synthesis); function unchanged | S25's sign-off slack report after its ECO: -53.5 ps at SS, 148 of 206 failing endpoints from u_dwrr.release_credits through its compare and the tenant search, and -44.6 ps from u_cbuf.buffer_valid through its 512-bit select tree to bank 2 |

The second changed the plan after its review, so it had one more review
of its own (doc/design_review.rst, section Stage register per slice).

## Targets and results

The design is **not signed off**. The last whole sign-off runs are S24 for
the slice (SIGNOFF FAIL, 21 checks passed, runs/ciu_slice_signoff.txt; its
one failed check is a pending row left for a miss that S24 no longer has)
and T10 for the top (SIGNOFF OPEN, runs/ciu_top_signoff.txt), which
predates the stage registers and the new grid. The top of the current RTL
(T13) has been placed, given its trees and routed (2,480 router violations
left, runs/top_route.rst); it has not been filled or signed off. The fifth
pass (S25, S26, T14, T15) was built from synthesis on a new machine: S25
(commit 9dfd51d's slice RTL) was routed and its timing signed off before
the ECO (setup -97.6 ps, hold -14.0 ps at FF, 15 router violations) and
after it (setup -53.5 ps on 206 endpoints, hold -0.2 ps at FF on one, 13
slew pins, no clock pin over its slew limit, 1 router violation; timing
checks alone, runs/slice_route.rst); S26 (commit 367fd91's
RTL) and T15 (the tree stage's sink balance of commit 246b8d3) reached
global route (S26 -35.9 ps; T15 -143.5 ps, 796 overflowing tracks at the
L's inner corner, its worst path the far-slice reset of review case P3).
No whole sign-off run has been made on the current RTL of either level.
Figures name the run that made them: S24 is of commit
36a71b7's RTL with the flow of commit 28e1b23, T11 to T13 of commit
693a579's RTL with the flows of commits 94a319a to 3169cf1 and the grid of
commit 20d811d, and the run table is [runs/index.rst](runs/index.rst).
Figures before sign-off rest on estimated or the kit's extracted parasitics
and on typical-only SRAM views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion beats accepted | at least 98% | 100% | slice sign-off bench, S24 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench, S24 |
| Egress chunks per slice cycle in the drain | at least 95% | 100% | slice sign-off bench, S24 |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench, S24 |
| Line and branch coverage, slice | 90% each | passes (3 of 3 items) | slice sign-off, S24 |
| Mutants caught, slice | 85% of 30, 70% of 20 | 100% and 90% (85% by the design's own bench) | slice sign-off, S24 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20, three survivors | runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | top sign-off, T10 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 39,789 synthesized | slice sign-off, S24 |
| Slice outline | die area at most 24,200 um2 | 24,077 um2 | slice sign-off, S24 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | -1.3 ps placed, -51.8 ps at global route; **-90.2 ps at sign-off** (S24, no ECO; S23 -154.5 ps) | runs/slice_route.rst |
| Slice hold | met | **-32.4 ps at FF, -24.0 ps at TT** (S24 sign-off, no ECO) | runs/ciu_slice_signoff.txt |
| Slice clock slew at TT | at most 60 ps | **69.4 ps**, 1 of 7,141 clock pins (S24 sign-off) | runs/ciu_slice_signoff.txt |
| Slice routing, DRC, LVS | clean | **8 router violations, 2 DRC markers, 6 shorts** at one spot in bank 1's column (S24; S23: 442, 32, 26) | runs/ciu_slice_signoff.txt |
| Slice power | - | 45.8 mW (S24 sign-off) | runs/ciu_slice_signoff.txt |
| Top setup, SS | as the slice | +1.7 ps placed (T11), -91.8 ps at global route, -68.3 ps routed on the kit's extraction (T13); **-252.0 ps at sign-off** (T10, before the stages) | runs/top_route.rst |
| Top hold | met | **-157.0 ps at SS**, -69.8 ps at FF; output hold -85.3 ps at SS (T10 sign-off); -45.7 ps at FF at global route (T13) | runs/ciu_top_signoff.txt |
| Top clock slew at TT | at most 60 ps | **106.9 ps**, 14 of 4,577 clock pins (T10 sign-off) | runs/ciu_top_signoff.txt |
| Slice clock pins against top registers | within 5% of the period | T13 at global route, trees on M6 and M7: core_clk 120.1 ps (limit 58.8), ring_clk 211.0 ps (limit 250); T10 routed: core_clk 195.6 ps, ring_clk 413.3 ps | runs/top_route.rst |
| Four-state outputs after reset | none unknown | 9 of 9 known on each level | make check-xprop, 693a579 |
| Slice starting utilization | 53% | 53.0% | make slice-check |
| Setup and hold, flat, both modes | met | **func SS setup -380.5 ps, hold -64.1 ps; FF hold -35.8 ps**; shift setup met (S23 and T10, before the stages; not run since) | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S24 sign-off); **top 3.88% VDD, 3.50% VSS** (T10 sign-off); new grid 0.56% and 0.61% estimated by OpenROAD on T10's tree database | runs/top_grid.rst |

## Status

Closed:
- RTL of both levels at full size, with all 48 SRAMs behind wrappers, clock
  gates with test enable, scan ports and synchronous resets, and the two
  changes after the freeze listed above.
- The self-checking testbench (16 runs on both levels), with line and
  branch coverage and mutant checks in CI (make ci); the weight table's
  every answer class on every slice, and an assertion that scan stays off
  in func.
- Murphi models of the tag protocol and the slice pipeline (make model),
  the Python reference model and its tests.
- Scan chains stitched by location on both levels, with a shift simulation
  of every chain (make check-scan-slice, check-scan-top) and a four-state
  reset simulation (make check-xprop).
- The slice's crossings: the weight table's read registers load on the
  synchronized request, and S24's crossings check passes.
- The slice's congestion: chunk k's pins, input register, write buffer and
  select stand beside bank k's write-data pins (S24), and the detailed
  route fell from 442 violations to 8.
- The top's long leg in the RTL and placement: a stage register per slice,
  placed beside its slice (T13 at global route: no overflow, no path into a
  stage among the failing ones).
- The top's grid sized from its current, and the M6 width markers confirmed
  as the via stacks' pads and removed (runs/top_grid.rst; estimate only).
- make signoff, make views and make plan-tables; the integration notes and
  the collision table of the port specification.

Open (each with its figure in signoff/pending):
- Slice: 8 router violations, 2 DRC markers and 6 shorts where bank 1's
  column of chunk registers meets a supply strap; setup -90.2 ps (a buffer
  chain across the slice in the grant loop) and hold -32.4 ps at sign-off,
  16 slew misses, one clock pin at 69.4 ps. The ECO on sign-off's
  parasitics ran to the end after three fixes to the script: timed at
  sign-off, it repaired hold to -12.4 ps (6 pins) but lost setup to -130.3
  ps, because it routed every wire again (runs/slice_route.rst).
- Top: the detailed route of T13 ended at 2,480 violations, 2,336 of them
  at the mouths of the column's channels, where slices 4 to 6's stages were
  packed, and 141 at the inner corner of the L; they now spread beside the whole slice, which has not been
  routed. On the kit's extraction T13 reads setup -68.3 ps and hold -149.0
  ps at SS (T10: -151.1 and -276.2), with every clock pin's slew under 35
  ps; the clock ECO step, run alone on T13, brought ring_clk's slices
  within 16.5 ps but cannot help the column's late core_clk pins, and the
  top's own core_clk registers spread over 353 ps. The top has not been
  signed off on the current RTL, so its sign-off figures are T10's.
- Flat timing, budgets and skew have not run on the current RTL; the
  review of the stage change lists rel_credit, core_rst and the outbound
  pulses of the far slices as misses that the stage does not fix
  (doc/design_review.rst, P3).
- Mutant survivors: the slice's egress flag reset (caught by the four-state
  check, not by the bench, because the specification leaves the flag
  undefined without a chunk), the weight table's new read enable (believed
  equivalent), and three at the top (runs/mutants.rst).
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

It runs the reference model's tests, the slice's register invariants, the sign-off design, bench and mutant
checks of both levels, the slice through global placement with the flow's
checks and the floorplan check, the early sign-off of both levels, and the
tests that show the flow's checks fail on bad inputs. It ends with a line
`N passed, N failed`.

Other targets:

| Command | Result |
|---|---|
| make slice | slice through placement, report and floorplan check |
| make slice-abstract | the slice's LEF and one Liberty per corner |
| make top-place | top through placement with the slice's abstract |
| make slice-cts slice-grt slice-route slice-eco slice-final slice-gds | slice clock trees, routing, ECO, fill and GDS |
| make top-cts top-grt top-route top-final top-gds | the same stages of the top |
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
