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

![Routed slice S28 (before its ECO), M3 to M5 from its GDS](runs/ciu_slice_route.png)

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
| 8415e47 | the slice's release-credit test is a register (release_nonzero, equal to release_credits != 0 in every cycle), and each SRAM bank takes its write data through a copy of buffer_valid of its own (kept apart in synthesis); function unchanged | S25's sign-off slack report after its ECO: -53.5 ps at SS, 148 of 206 failing endpoints from u_dwrr.release_credits through its compare and the tenant search, and -44.6 ps from u_cbuf.buffer_valid through its 512-bit select tree to bank 2 |

The second changed the plan after its review, so it had one more review
of its own (doc/design_review.rst, section Stage register per slice).

## Targets and results

The design is **not signed off**. The figures below come from the sign-off
command unless a row says otherwise, and name their run; the run table is
[runs/index.rst](runs/index.rst). The sixth pass (this README's commit
range 8415e47 to the last commit) made:

- S28, the slice of commit 8415e47's RTL with the flow of commit cf1541b
  (SRAMs clocked three tree levels above the register leaves): routed with
  1 router violation, and signed off whole before its ECO (runs/
  slice_route.rst, runs/ciu_slice_signoff.txt): setup -85.9 ps at SS (624
  endpoints), hold -28.9 ps at FF, 25 slew pins. Its ECO on sign-off's
  parasitics, timed at sign-off with routing, lvs and clocks: setup -44.0
  ps (176 endpoints), hold met, no slew miss, 0 router violations, lvs and
  clocks pass; drc, ir and the function checks were not run on it.
- T15, the top of commit 693a579's RTL on S25's clock-tree views: routed
  with 1,342 router violations (1,252 at the L's inner corner) and signed
  off for timing alone (runs/top_route.rst): setup -279.8 ps (the far-slice
  reset of review case P3), hold -52.1 ps at SS and -60.3 ps at FF, clock
  slew and port skew within their limits, 1,003 slew pins.

Older rows name their runs: S24 is of commit 36a71b7's RTL with the flow
of commit 28e1b23, T10 of commit 3c0c685's, T13 of commit 693a579's RTL
with the flows of commits 94a319a to 3169cf1. Figures before sign-off rest
on estimated or the kit's extracted parasitics and on typical-only SRAM
views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion beats accepted | at least 98% | 100% | slice sign-off bench, S28 |
| Issue records accepted | at least 98% | 100% | slice sign-off bench, S28 |
| Egress chunks per slice cycle in the drain | at least 95% | 100% | slice sign-off bench, S28 |
| Latency, beat to first chunk | at most 12 cycles | 10 cycles, with a stage register per slice | slice sign-off bench, S28 |
| Line and branch coverage, slice | 90% each | passes (lines 100.0%, branches 99.2% by the design's own bench) | slice sign-off, S28 |
| Mutants caught, slice | 85% of 30, 70% of 20 | 100% and 85% by the design's own bench, two survivors | slice sign-off, S28 |
| Mutants caught, top | 85% of 30, 70% of 20 | bars met, four survivors (commit 8415e47's RTL) | runs/mutants.rst |
| Line and branch coverage, top | 90% each | passes | top sign-off, T10 |
| Cells per slice | about 40,000 planned (limit 48,000, ceiling 72,000) | 39,407 synthesized | slice sign-off, S28 |
| Slice outline | die area at most 24,200 um2 | 24,136 um2 | slice sign-off, S28 |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 25,163 after the scan swap, on commit 693a579's RTL | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | +2.3 ps placed, -24.0 ps at global route; -85.9 ps at sign-off routed; **-44.0 ps after the ECO** (S28, 176 endpoints) | runs/slice_route.rst |
| Slice hold | met | met at every corner after the ECO (S28; -28.9 ps at FF before it) | runs/slice_route.rst |
| Slice clock slew at TT | at most 60 ps | passes (S28 sign-off; S24: 69.4 ps on 1 pin) | runs/ciu_slice_signoff_s28.txt |
| Slice routing, DRC, LVS | clean | routing and LVS pass after the ECO (S28, 0 router violations); DRC passed on the routed database before the ECO (52 windows) and has not run on the ECO's | runs/slice_route.rst |
| Slice power | - | 46.0 mW (S28 sign-off) | runs/ciu_slice_signoff_s28.txt |
| Top setup, SS | as the slice | **-279.8 ps at sign-off** (T15 routed, no ECO, timing checks alone: the far-slice reset of review case P3); -143.5 ps at global route | runs/top_route.rst |
| Top hold | met | **-52.1 ps at SS, -60.3 ps at FF** (T15 sign-off, timing checks alone; T10: -157.0 ps at SS) | runs/top_route.rst |
| Top clock slew at TT | at most 60 ps | 54.7 ps, passes (T15 sign-off; T10: 106.9 ps) | runs/top_route.rst |
| Slice clock pins against top registers | within 5% of the period | T13 at global route, trees on M6 and M7: core_clk 120.1 ps (limit 58.8), ring_clk 211.0 ps (limit 250); T10 routed: core_clk 195.6 ps, ring_clk 413.3 ps | runs/top_route.rst |
| Four-state outputs after reset | none unknown | 9 of 9 known on each level | make check-xprop, 693a579 |
| Slice starting utilization | 53% | 53.0% | make slice-check |
| Setup and hold, flat, both modes | met | **func SS setup -380.5 ps, hold -64.1 ps; FF hold -35.8 ps**; shift setup met (S23 and T10, before the stages; not run since) | runs/flat_timing.rst |
| Static IR drop | 1% top, 2% slice | slice passes (S28 sign-off); **top 3.88% VDD, 3.50% VSS** (T10 sign-off); new grid 0.56% and 0.61% estimated by OpenROAD on T10's tree database | runs/top_grid.rst |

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
- The top's clock trees: T15's clock slew (54.7 ps at TT) and port skew
  (within 51.1 ps) pass at sign-off.
- The top's long leg in the RTL and placement: a stage register per slice,
  placed beside its slice.
- make signoff, make views and make plan-tables; the integration notes and
  the collision table of the port specification.

Open (each with its figure in signoff/pending):
- Slice setup: S28 routed reads -85.9 ps at SS and -44.0 ps after its ECO, from the grant loop's
  shared eligibility terms (the slice's release_credit register, 162
  endpoints; grant_valid, 244; beat_valid, 35) through the tenant search
  and the 96-way field select, about 1.2 ns of logic and wire at SS. The
  ECO's sizing recovers half of it (runs/slice_route.rst); closing it needs
  the field select out of the loop's cycle, which has not been written.
- The slice's ECO database (S28): hold, slew, routing, lvs and clocks pass
  at sign-off; setup -44.0 ps remains, and drc, ir and the function checks
  have not been run on it, so no whole sign-off run of it exists.
- Top: the detailed route of T15 left 1,342 violations, 1,252 of them at
  the L's inner corner, where every bit of the south trunk turns; a
  keep-out there made its trial route worse (T16). Setup -279.8 ps is the
  far-slice reset (review case P3, no RTL change yet); hold -52.1 ps at SS
  and -60.3 ps at FF and 1,003 slew pins wait for a top ECO, which has not
  run. IR, drc and lvs of the top have not run on the current RTL.
- Flat timing, budgets and skew have not run on the current RTL.
- Mutant survivors: the slice's egress flag reset (caught by the four-state
  check, not by the bench), the weight table's read enable (believed
  equivalent), and four at the top, one of them a stream turn that no
  bench run reads (runs/mutants.rst).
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
