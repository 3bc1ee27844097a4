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

![Placed top level: slices 0 to 3 along the south edge, 4 to 7 up the west edge, the spine along the notch](runs/ciu_top_place.png)

![Routed slice of the first pass (S17, commit 8ba2ce1), M3 to M5 from its GDS](runs/ciu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review cases and their tests in
[doc/design_review.rst](doc/design_review.rst), and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL is frozen at commit 3c0c685, the RTL on which the second pass of
both levels runs. It restores the bypass and egress change of commit
46d7ad4, which the first sign-off run of the routed slice and the
four-state reset check called for (runs/slice_route.rst). A later RTL
change needs a reason from a report, a review case or a failing test, named
in its commit message.

## Targets and results

The design is **not signed off**. The sign-off command has run whole on the
slice of the first pass (SIGNOFF FAIL, below) and its function checks on
both levels of the frozen RTL; the top has not been routed. Figures name the
run that made them; runs S18 to S21 and T4 to T5 are of commit 3c0c685 with
the flow of commit 4b163ae, and the run table is
[runs/index.rst](runs/index.rst). Timing before detailed routing rests on
estimated parasitics and typical-only SRAM views derated by 10%.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion beats accepted | at least 98% | 100% | bench, +test=workload |
| Issue records accepted | at least 98% | 100% | bench, +test=workload |
| Egress chunks per slice cycle in the drain | at least 95% | 100% | bench, +test=workload |
| Latency, beat to first chunk | at most 12 cycles | 9 cycles | bench, +test=workload |
| Line and branch coverage, slice | 90% each | 100.0% lines, 99.2% branches | signoff --only coverage, 3c0c685 |
| Mutants caught, slice | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | signoff --only mutants, 3c0c685 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff --only mutants, 3c0c685 |
| Line and branch coverage, top | 90% each | passes | signoff --only coverage, 3c0c685 |
| Cells per slice | about 24,000 (ceiling 72,000) | 39,898 after the scan swap (first pass); 44,716 placed (S18) | make slice-place |
| Cells of the top's own logic | about 14,000 (ceiling 42,000) | 16,568 after the scan swap | make top-scan |
| Slice setup, SS | WNS no worse than -0.059 ns at placement; met at sign-off | +5.6 ps placed (S18), -2.2 ps after the tree (S19), -228.2 ps at global route (S21); -49.7 ps at sign-off of the first pass | runs/slice_route.rst |
| Top setup, SS | as the slice | -0.4 ps placed (T4), -125.8 ps after the tree (T5) | runs/top_route.rst |
| Slice clock pins against top registers | within 5% of the period | core_clk 59.5 ps (limit 58.8), ring_clk 279.3 ps (limit 250), T5 before repair | runs/top_route.rst |
| Four-state outputs after reset | none unknown | 9 of 9 known on each level | make check-xprop, 3c0c685 |
| Slice starting utilization | 53% | 53.0% | make slice-check |
| Setup and hold, flat, both modes | met | not run: needs both levels' sign-off outputs | |
| Static IR drop | 1% top, 2% slice | slice passed in the first pass's sign-off; top not run | |

## Status

Closed:
- RTL of both levels at full size, frozen (above), with all 48 SRAMs behind
  wrappers, clock gates with test enable, scan ports and synchronous resets.
- The self-checking testbench (16 runs on both levels), with line and
  branch coverage and mutant checks in CI (make ci).
- Murphi models of the tag protocol and the slice pipeline (make model),
  the Python reference model and its tests.
- Scan chains stitched by location on both levels, with a shift simulation
  of every chain (make check-scan-slice, check-scan-top) and a four-state
  reset simulation (make check-xprop).
- The slice of the first pass (RTL of commit 8ba2ce1) routed with no
  violation, filled and streamed to GDS, and run through the whole
  sign-off: SIGNOFF FAIL on slack (setup -49.7 ps, hold -17.9 ps at FF),
  clocks (clock slew 112.9 ps at TT against 60), electrical (40 pins over
  the slew limit), structure and crossings (both since given their
  entries) and record; 22 checks passed (runs/slice_route.rst).

Open:
- The slice of the frozen RTL: routing and everything after it. Its global
  route at 0.15 of the tracks held back reads -228 ps at SS with two
  overflows (S21); its detailed route stood at 3,434 violations after 12
  iterations and was still running when these figures were taken.
- The ECO stage on sign-off's parasitics (written, not yet run), the clock
  slew of the bypass register's gated branch, and the slew misses.
- The top: its global route stopped after 50 iterations (8,333 s) with 83
  overflows, 42 of them on M6 (T6), so its detailed route, fill, GDS and
  sign-off run are not done; ring_clk is not
  balanced across the slices (279 ps against 250).
- Flat timing across both levels (make check-flat), the budgets in the
  eight placed contexts (make check-budgets) and skew across both levels
  (make check-skew): written, with their fault tests, but waiting for the
  sign-off outputs of both levels; they fail while those are missing.
- One slice and three top mutant survivors (runs/mutants.rst), the
  known weakness of a very short core reset during a ring access
  (doc/design_review.rst, case C4), and the models' counterexample of a tag
  reissued in the cycle of its old completion, which is a requester rule.

## Using the repository

Tools: the installed sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts in
$FLOW_HOME, and Debian's rumur for the Murphi models.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off design, bench and mutant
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
| make check-own | the project's own timing and floorplan checks on the sign-off outputs |
| make model | both Murphi models, outside CI (about 5 minutes) |

Build results go to build/, which make rebuilds stage by stage from the
committed files. Each stage is redone only when the content of its sources
changes.
