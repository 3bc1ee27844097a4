####################################################
Run record: top clock trees and global route
####################################################

These runs took the top of commit 3c0c685 from synthesis to a global route
with make top-grt on four threads. The slice views were written from the
slice's clock-tree database (S19 in slice_route.rst, ABSTRACT_SOURCE=6_1_cts,
one session a corner) and passed as SLICE_LEF and SLICE_LIB_SS, _FF and _TT,
so that the top could start before the slice was routed. Their insertion
delay is that of the estimated tree (300.6 ps at SS, 194.5 at FF for
core_clk; 80.9 and 54.1 for ring_clk). Timing rests on placement parasitics
and those views, so every figure is an estimate.

=====  ==================================  ==========  ==================
Run    Stage                               Setup (ps)  Hold SS / FF (ps)
=====  ==================================  ==========  ==================
T4     placed, scan stitched               -0.4        +19.3 / -
T5     clock trees, before repair          -123.2      -159.4 / -213.3
T5     clock trees, after repair           -125.8      -1.2 / -36.1
=====  ==================================  ==========  ==================

Slice clock pins against the top's registers (report_slice_balance, in
build/ciu_top/reports/6_1_cts_summary.txt): the slices' core_clk pins,
with the view's insertion delay added, lay 59.5 ps before to 49.9 ps after
the registers' mean arrival at SS before repair, against a limit of
58.8 ps (5% of the period). ring_clk reached the slices between 139.0 ps
before and 230.0 ps after its registers at SS, and up to 279.3 ps after at
FF, against 250 ps: the ring_clk tree is not balanced across the slices,
which stays open.

The global route (T6) ran without -allow_congestion, as committed at that
time. After 50 extra iterations and 8,333 s it stopped with GRT-0116 and
83 overflows (M2 10, M3 9, M4 15, M5 7, M6 42, M7 0) at 16.6% usage, so it
wrote no database. The overflows were not located in this pass; the
markers are in build/ciu_top/reports/6_2_grt_markers.rpt. The stage now
passes -allow_congestion (TOP_GRT_ALLOW_CONGESTION, flow/top.mk), which has
not run yet, and its 50 iterations take over two hours: fewer iterations
and the cause of the M6 overflow are for the next run. Detailed routing,
fill and GDS of the top were not run in this pass.
