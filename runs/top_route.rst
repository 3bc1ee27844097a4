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

Third pass: views of S22, ring_clk centred, fewer route iterations
==================================================================

The top was built again from synthesis with make top-grt on four threads,
on views written from the slice's clock-tree database of S22 (one session
a corner; insertion delay 298.3 ps at SS and 191.2 at FF for core_clk,
75.8 and 49.6 for ring_clk). Everything below rests on those views and on
placement or global-route parasitics, so every figure is an estimate.

=====  ===================================================  ==========  ==================  ========
Run    Stage and change                                     Setup (ps)  Hold SS / FF (ps)   Overflow
=====  ===================================================  ==========  ==================  ========
T7     placed, scan stitched                                -56.9       +19.3 / -           -
T7     clock trees, before repair                           -164.8      -149.1 / -212.3     -
T7     clock trees, after repair                            -99.5       +9.3 / -29.3        -
T8     global route, 12 iterations, 0.25 / 0.10 held back   -168.9      -44.6 / -18.1       916
T9     global route, 12 iterations, 0.15 / 0.0 held back    -114.1      -52.0 / -16.3       343
=====  ===================================================  ==========  ==================  ========

T7's placed miss is the scan_out[84] port in func, which now has a budget
of 100 ps (the sign-off command wants every port budget above zero; the
scan ports had none in func before). After the tree the misses are the
egr_ready inputs of the slices (-64.9 ps at slice 0), scan_in of slice 7,
1 mm from the scan ports at the south-west corner (-74.4 ps), and a counter
register (-99.5 ps).

The tree stage now centres ring_clk's slice pins on its registers, as it
did core_clk's: six BUFx12f ahead of the ring registers' branch. The worst
slice offset is 222.5 ps at SS for ring_clk, against 250 ps (5% of the
period), down from 273.9 ps at FF before, and 58.4 ps for core_clk against
58.8 (build/ciu_top/reports/6_1_cts_summary.txt).

The global route now takes 12 congestion iterations (TOP_GRT_ITERATIONS).
At the old layer settings (T8, 770 s) it overflowed 916 times, M4 517 and
M6 288, at the elbow where the south trunk turns and in the column's
channels, which carry each slice's 512 completion bits to its north edge;
the channels are at the specification's 12 um limit. Holding back 0.15 of
M2 to M5 and none of M6 and M7 (T9, 335 s) left 343 (M4 235, M6 90, M3 9,
M5 9). T8's stage then crashed in the timer's fanout count (signal 11 in
CheckFanouts) after the database was written; the stage report no longer
counts fanout, for which no limit is set.

Detailed route of T9 (T10)
==========================

The detailed route of T9 ran first unbounded on four threads. Its count
fell from 14,231 to 216 by the 11th iteration, stood there to the 17th,
rose to 1,534 in the 18th, fell to 101 and rose again, while iterations
from the 20th took 3 to 19 minutes; it was stopped in its 29th. Every
remaining violation lay at the inner corner of the L, x 184 to 185 um and
y 184 to 186 um, on the nets of the south trunk (cpl_south_data,
iss_south_slot, link_data) that turn there. T10 repeats the route on eight
threads with a bound of 12 iterations (TOP_ROUTE_END_ITER = 11): the counts
were the same as on four threads, and it ended at 216 after 2,656 s. It
was filled (TOP_FINAL_SOURCE = 6_3_route, no ECO) and merged with S23's
slice layout into build/ciu_top/6_final.gds.

The route stage's own extraction with the kit's rules read setup -151.1 ps
and hold -276.2 ps at SS (hold TNS -132 ns), and hold -167.5 ps at FF
(build/ciu_top/reports/6_3_route_summary.txt). The clock arrivals explain
the hold: the top's core_clk registers lie between 514 and 921 ps (mean
768.6 ps), and the slices' core_clk pins between 194 and 553 ps (mean
323.7 ps), while after the tree, on estimated wires (set_wire_rc -clock
-layer M5), the registers' mean was 959.3 ps and the slice pins' 598 to
714 ps. The long, upper-layer wires to the slices are much faster than the
estimate, so the slices, with their own insertion, now launch well before
the top's registers capture. The final stage's report (make top-final,
build/ciu_top/reports/6_final_summary.txt, slice insertion from S22's
views) puts the worst slice offset at 195.6 ps for core_clk (limit 58.8)
and 413.3 ps for ring_clk (limit 250), all slices early for ring_clk, and
the top's own core_clk registers 239.6 ps before to 143.7 ps after their
mean at SS. Balancing the top against routed or extracted clock wires is
the next step for B3.

Fourth pass: stage registers beside the slices, trees on M6 and M7 (T11 to T13)
===============================================================================

The top of commit 693a579 drives every slice's completion and issue inputs
from a stage register of its own (g_stage[k], 544 flops a slice), which
flow/scripts/place_stages.tcl packs into the rows next to the slice's north
edge, fixed through global placement. The trees now route on M6 and M7 and
are estimated there (the mean of the two layers' RC), the nets toward the
slice clock pins get a double-spacing rule at global route, and the grid is
the one sized in runs/top_grid.rst. The slice views are those of S24's
clock-tree database, one session a corner, copied so that the later routed
views do not start the top again.

=====  ==========================================================  ==========  =========  ========
Run    Stage and change                                            Setup (ps)  Hold (ps)  Overflow
=====  ==========================================================  ==========  =========  ========
T11    placed, slice 7's stage in the 5 um strip above it          +1.7        +18.4      3,426 trial
T12    global route, slice 7's stage beside its north-east corner  -123.6      -36.2 FF   900
T13    global route, slice 7's stage beside the whole slice, grid  -91.8       -45.7 FF   0
=====  ==========================================================  ==========  =========  ========

T11's trial route (ten iterations) put 394 of its 847 markers in the strip
above slice 7, where the 544 stage flops of that slice stood between its
pins and the die's edge. In T12 the column's stages moved into the spine
beside each slice's north-east corner, and the route overflowed at that
corner of slice 7 (43 of 55 cells, 900 tracks in all), where its 544 nets
turned into the 5 um strip. T13 spreads slice 7's stage over the spine
beside the whole slice, so that the nets cross the slice on M6 and M7 and
drop into the strip at their pins, and takes the new grid (commits 43a2f3c
to 20d811d): its global route has no overflow on any layer, against T9's
343 and T10's 216 detailed-route violations at the inner corner of the L.

T13's worst setup paths at global route are egr_ready into slice 3 (-91.8
ps, a port path) and the release counters (u_counters.count, -55 ps). The
worst path into a stage register in the report's 300 worst endpoints is
slice 3's record_length at +34.6 ps, so at global route the trunk reaches
the stages in its cycle. After the tree the slice clock
pins stood within 81.9 ps (core_clk, limit 58.8) and 204.1 ps (ring_clk,
limit 250) of the registers' mean on estimated wires, and 120.1 ps and
211.0 ps at global route.

The detailed route of T13 (make top-route, eight threads, bounded at 12
iterations) fell more slowly than T10's: 33,469 violations after the first
iteration, then 16,980, 16,987, 9,191, 6,883, 6,406, 5,707, 5,602, 5,278
4,850, 3,298 and 2,480, each iteration taking 8 to 12 minutes beside the
slice's runs (8,741 s in all). Of the 2,480 left, 2,336 lie at the
channel mouths described below and 141 at the inner corner of the L.
After the fifth, 5,619 of the 6,406 lay at the mouths of the column's
channels (x 150 to 200 um at y about 340, 506 and 672 um), mostly
end-of-line keep-outs and shorts on M2 to M5, on the nets of the stage
registers and the west trunk (g_stage[k].beat_data 1,354, cpl_west_data
1,054). There the 544 stage flops of each of slices 4 to 6 stood packed
beside the channel mouth, with the trunk passing on its way north. None lay
near slice 7, whose stage was spread beside the whole slice, and 680 at
the inner corner of the L, where T10 left all of its 216. The column's
stages now spread like slice 7's (commit 24baae2); that placement has not
been routed. T13 was not filled or signed off.

The route stage's own extraction with the kit's rules (on the database
with its 2,480 violations) read, against T10's figures of the same kind:

=====================================  ==================  ==================
Figure (kit's extraction, routed)      T10                 T13
=====================================  ==================  ==================
setup WNS, SS                          -151.1 ps           -68.3 ps
hold WNS, SS / FF                      -276.2 / -167.5 ps  -149.0 / -101.6 ps
clock slew, worst register pin         -                   20.6 ps
clock slew, worst slice clock pin      -                   34.9 ps
=====================================  ==================  ==================

The trees on M6 and M7 keep every clock pin's slew far below T10's (106.9
ps at TT at sign-off), while the slice clock pins still arrive early: the
top's core_clk registers average 674.3 ps, and the slice pins 193.6 to
556.7 ps before their insertion delay of about 280 ps.

The ECO's clock step (balance_slice_clocks in flow/scripts/eco.tcl, since
replaced by the sink balance of clock_top.tcl) was run alone on a copy of T13's routed database, with the kit's extraction and
S24's clock-tree views for the slice insertion delay; nothing was written
back. It put 145 BUFx4f buffers in front of the early slice clock pins, and
the offsets against the top registers' mean (new nets unrouted) moved as
below, in ps at SS.

===========  ================  ================
Clock        before the step   after the step
===========  ================  ================
ring_clk     -335.0 to -238.8  -16.5 to -0.9
core_clk     -128.5 to +173.2  -17.4 to +173.7
===========  ================  ================

The step delays only slice pins that arrive early. On T13's routed trees
the slices of the column arrive late on core_clk (slices 4 to 6, +127 to
+174 ps), and the top's own core_clk registers spread from 204 ps before
to 149 ps after their mean at SS, so that spread, not the slice pins alone,
is what the next clock work must balance.

Fifth pass: the column's stages spread, sinks balanced (T14, T15)
=================================================================

T14 and T15 are commit 693a579's top RTL on a new machine, built from
synthesis in build roots of their own on the slice views of S25's
clock-tree database (runs/slice_route.rst), one session a corner. Both
place the column's stages (slices 4 to 7) beside the whole slice height
(commit 24baae2). T15 differs only from its tree stage on: every early sink
of both clocks gets buffers in front of it, up to the 90th percentile of
the sinks' latencies at SS (commit 246b8d3).

=====  ==========================================================  ==========  ==================  ========
Run    Stage and change                                            Setup (ps)  Hold SS / FF (ps)   Overflow
=====  ==========================================================  ==========  ==================  ========
T14    placed, column stages spread beside the whole slice         -74.5       +17.9 / -           -
T14    clock tree, repair                                          -41.3       -13.1 / -52.9       -
T14    global route                                                -154.3      -35.8 / -34.3       1,014
T15    clock tree with sink balance, repair                        -40.1       +9.9 / -61.2        -
T15    global route                                                -143.5      -20.4 / -66.5       796
=====  ==========================================================  ==========  ==================  ========

T14's tree left the top's core_clk registers between 760 and 994 ps at SS
(a group of 520 stage flops of slice 3 at 762 ps and that stage's two valid
flops at 994 ps) and the slices, with their insertion delay of 291 ps,
between 822 and 961 ps. At its global route slice 3's clock pin arrived
113 ps before the registers' mean, and the worst setup paths were
egr_ready into slices 3, 4 and 2 (-154.3, -95.3, -79.3 ps), ports whose
budget counts from that mean. T14's detailed route was stopped in its first
iteration, once T15's global route read better.

The balance in T15's tree stage added 2,243 buffers for core_clk in three
rounds and 60 for ring_clk, measured on placement estimates
(6_1_cts_summary.txt):

===========  =====================  ==========================================
Clock        before (SS)            after (SS; FF)
===========  =====================  ==========================================
core_clk     757.4 to 992.5 ps      10th to 90th percentile 927.8 to 943.8 ps;
                                    4 of 8,850 sinks beyond 29.4 ps of the
                                    median (FF: 556.5 to 585.0 ps, 116 beyond)
ring_clk     504.3 to 848.5 ps      737.2 to 757.1 ps; 7 of 95 beyond (FF 8)
===========  =====================  ==========================================

At T15's global route, with the trees routed on M6 and M7, the core_clk
registers spread from 39.2 ps before to 81.9 ps after their mean at SS
(T14 98.5 before to 126.3 after) and the slices from -48.1 to +42.6 ps (T14
-113.0 to +31.7 for slices 0 to 5); at FF the slices reach +70.6 ps. Total
negative setup slack fell from -3,454 to -1,419 ps, and hold's at SS from
-3,598 to -40 ps. The worst setup path is now core_rst into slice 7
(-143.5 ps), the far-slice reset of review case P3 (doc/design_review.rst),
which no clock balance can mend; then the release merge's read pointers
(-93.5 ps). The 796 overflowing tracks lie at the inner corner of the L,
as T14's 1,014 did (32 markers, x 162 to 195 um, y 174 to 218 um, trunks of
both legs and slice 4's stage).

Sixth pass: a keep-out at the inner corner (T16, trial route only)
==================================================================

T15's detailed route (eight threads, bounded at 12 iterations) ended at
1,342 violations after 15,052 s; 1,252 of them lie within x 180 to 190 um
and y 170 to 190 um, at the inner corner of the L (end-of-line keep-outs
on M2 to M5 525, shorts on M2 to M4 308, cut spacing on V3 and V4 103,
others 316). The nets named most often in them are the south trunk's
(cpl_south_data, 376), the west trunk's (151), the ingress's decode and
input registers (98 and 38) and a balance buffer net of the tree (40).
A picture of the cells there by module, drawn from T15's routed database
for this study and not committed, shows the ingress filling the column's channel
from y 172 to 274 um, the south trunk's repair buffers and the ingress's
last rows packed into the corner, and the counters in the south channel
west of it.

T16 is T15's netlist and floorplan (its 4_pdn database) placed again with
a placement blockage over the corner's rows (x 176.0 to 185.5 um, y 169.8
to 184.1 um, commit cf1541b), judged by the placement's trial global route
(make top-report: 0.25 of every layer held back, ten congestion
iterations), against the same trial run on T14's placement, which T15
shares.

=====  ====================================  ================  =================================
Run    Placement                             Trial overflow    Corner, x 166-200, y 160-200 um
=====  ====================================  ================  =================================
T14    as committed (24baae2)                3,500 (M4 2,091)  274 markers, 449 tracks over
T16    keep-out over the corner's rows       4,077 (M4 2,397)  364 markers, 537 tracks over
=====  ====================================  ================  =================================

The keep-out made the corner worse: the overflow is the wires of the turn,
not the cells' pins, and with the cells gone the congestion moved into the
blockage itself (x 180 to 200, y 160 to 180 um: 201 markers, against 83).
The change was taken out again (the commit after cf1541b); T16 went no
further. Every bit of the south trunk leaves the ingress in the column's
channel and turns east through the 19.5 um between slice 4's south-east
corner and the notch, so the next attempt has to change where the turn
happens (the south leg's registers of the ingress below the notch, or the
trunk over slice 0 and 1 on M6 and M7), not the cells at the corner.

T15 at sign-off, timing checks alone
====================================

T15's routed database, with its 1,342 router violations and no ECO, was
filled (make top-final, TOP_FINAL_SOURCE = 6_3_route) and signed off for
its timing alone (signoff run --only
corners,parasitics,slack,clocks,electrical, four threads, from a checkout
of commit f0ddad6 whose build folder held T15). The slice was timed by the
views of S25's clock-tree database that T15 was built on, not flat. This is
the first sign-off figure of the top's current RTL (commit 693a579); GDS,
drc, lvs, ir and the function checks were not run on it.

::

    fail setup/func/SS: -0.2798 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to u_slice7/core_rst; 207 of 22562 endpoints miss, by 10.95 ns in all
    fail hold/func/SS: -0.052081 ns (at least 0), u_slice1/iss_credit to u_iss_ingress.credit_return[1]$_SDFF_PP0_/D; 76 of 22661 endpoints miss, by 1.192 ns in all
    fail hold/func/FF: -0.060302 ns (at least 0), egr_ready[2] to u_slice2/egr_ready; 588 of 22661 endpoints miss, by 6.55 ns in all
    fail slew/func/SS: 1003 pins over; worst clone32452/A 0.836 ns (at most 0.32), clone32451/A 0.8343 ns (at most 0.32)

===========================================  ====================  ====================
Sign-off figure                              T10 (commit 3c0c685)  T15 (commit 693a579)
===========================================  ====================  ====================
setup WNS, func SS                           -252.0 ps             -279.8 ps (207)
hold WNS, SS / FF                            -157.0 / -69.8 ps     -52.1 / -60.3 ps
clock slew at TT, worst pin (limit 60 ps)    106.9 ps              54.7 ps
core_clk port registers' skew, SS (58.8 ps)  -                     42.4 ps
slew pins over 320 ps, SS                    701, worst 572 ps     1,003, worst 836 ps
===========================================  ====================  ====================

The clocks check passed (the run failed it only for T10's pending row,
which was removed): the trees on M6 and M7 and the tree stage's sink
balance keep every clock pin's slew within 54.7 ps at TT, and the port
registers of each clock within 42.4 ps (SS) to 51.1 ps (FF) of their mean.
The worst setup path is the far-slice reset of review case P3, which no
placement or clock change can carry in one cycle; the hold misses are the
slices' credit returns into the top's ingress and the egress ready ports,
which the ECO's hold repair has not yet been run on. The flow's own
extraction of the routed database read hold -228.2 ps at SS
(6_3_route_summary.txt), against sign-off's -52.1 ps with the slice views'
clock arrivals; the two were not compared path by path. The ECO's clock
step (balance_clock_sinks on extracted wires) has not been run.
Flat timing, budgets and skew (check-flat, check-budgets, check-skew)
were not run on T15.

Seventh pass: the far-slice reset and the south trunk's registers (T17)
=======================================================================

T17 is built from synthesis on commit de39fe9's top RTL, in which each
slice takes core_rst from a stage register beside it (review case P3), on
slice views written from S29's placed database (ABSTRACT_SOURCE=5_place,
one session a corner). Its placement also put the south trunk's 542
registers (cpl_south_* and iss_south_*) in the row spine's upper rows
above slice 0, west of the inner corner, evenly spread over 17 rows, so
that their inputs would reach them over slice 4 on M6 and M7 and their
outputs cross the corner only along the row spine. It was judged by the
placement's trial route (make top-report), as T14 and T16 were.

=====  ======================================  ================  ==================================
Run    Placement                               Trial overflow    Corner, x 166-200, y 160-200 um
=====  ======================================  ================  ==================================
T14    as committed (24baae2)                  3,500 (M4 2,091)  274 markers, 449 tracks over
T17    trunk registers above slice 0           6,531 (M6 3,334,  212 markers, 295 tracks over
                                               M4 2,506)
=====  ======================================  ================  ==================================

Setup at placement is +4.5 ps (T14: -74.5 ps, the reset and scan_en
paths into slice 7). The corner itself eased, but the overflow moved over
the east strip of slice 4 (x 140 to 166 um, y 180 to 270 um: 1,877 of the
3,774 markers), where each global-route cell has 3 M6 tracks left. There
the nets from the ingress's decode register to the moved trunk registers
(664 marker entries), their repair buffers' nets and slice 4's stage wires
(733) all run west on M6, the one horizontal layer over a slice. The
trunk placement was taken out again; it is the third placement attempt at
the corner (after the column stages spread in T13 and the keep-out of
T16), and none has brought the corner under capacity. A 512-bit bus turns
the corner in a 19.44 um spine, whose upper horizontal layers M4 and M6
(pitches 0.048 and 0.064 um) give 708 tracks across it, 531 after the trial
route's reserve of a quarter, while M2 serves the cells' pins.

A wider spine (T18b, T19)
=========================

T18b and T19 are commit de39fe9's top RTL (the reset stages) on the same
views as T17, without T17's trunk placement, judged by the same trial
route. T18b keeps the 19.44 um spine; T19 widens it to 28.08 um (commit
7fe4cb8), which adds 8.64 um to the die's height and takes it from the
notch's width.

=====  ===========  ==========  ===============================  ==================================
Run    Spine        Setup, SS   Trial overflow                   Corner of the L
=====  ===========  ==========  ===============================  ==================================
T18b   19.440 um    +8.9 ps     2,389 (M4 1,227, M6 922)         160 markers, 262 tracks over
T19    28.080 um    -114.7 ps   326 (M6 220, M4 102)             none
=====  ===========  ==========  ===============================  ==================================

T19's placed setup misses are scan_en at the scan-enable pins of slice 7's
stage flops, which sign-off holds by case analysis; the worst other
endpoint is u_counters.chunk_event[3] from egr_ready[3] (-83.7 ps). The
corner's congestion is gone with the wider spine, and what is left lies
over the column's channels and along slice 4's east edge. Both runs then
stopped in their tree stage (FLW-0068: no branch of core_clk reaches the
registers alone), T18b as well as T19, so the cause is the views of a
placed slice, which carry no clock tree, and not the spine. With the
centring skipped, T19's tree left the slices' core_clk pins 640 to 2,177
ps after the registers, and its repair was stopped. The spine was kept
(commit 7fe4cb8); the tops that follow take the views of a routed slice.

T20: the wider spine on a routed slice's views
==============================================

T20 is commit 7fe4cb8's top (28.08 um spine, the reset stages) built from
synthesis on views of S30's routed slice before its ECO (written by make
signoff's abstract step from its 6_final database, one session a corner),
through make top-grt on four threads.

=====  ==================================  ==========  ==================  ========
Run    Stage                               Setup (ps)  Hold SS / FF (ps)   Overflow
=====  ==================================  ==========  ==================  ========
T15    global route, 19.44 um spine        -143.5      -20.4 / -66.5       796
T20    clock tree, after repair            -64.1       -113.9 / -107.7     -
T20    global route, 28.08 um spine        -82.5       -73.6 / -48.7       0
=====  ==================================  ==========  ==================  ========

The global route has no overflow on any layer, against T15's 796 tracks at
the inner corner, and no reset path is among the 13 failing endpoints: the
worst are egr_ready into slices 1, 7, 5 and 4 (-82.5 to -16.3 ps, port
paths whose budget counts from the registers' mean clock) and the
counters' first count register (-78.8 ps). The tree stage's balance left
the core_clk pins of the slices within 21.1 ps of the registers' mean
except slice 0's, which arrives 148.9 ps late at SS (limit 58.8 ps) at
global route; ring_clk's pins lie within 38.7 ps at SS and up to 81.3 ps at
FF (limit 250). Hold at global route is left to the ECO.

T20's detailed route (make top-route, eight threads, bounded at 12
iterations) fell from 27,218 violations after the first iteration to 8,727,
2,250, 887, 421, 152 and 117 after the twelfth, in 5,810 s (T15: 1,342
after 15,052 s). All 117 lie within x 159.6 to 181.6 um and y 171.1 to
178.7 um, at the inner corner where the row spine meets slice 0's stage
rows, most of them end-of-line keep-outs on M2 to M5 and shorts on M2, on
the south trunk's nets (cpl_south_data, 110 entries) and a few buffer nets.
The route stage's own extraction with the kit's rules read setup +27.3 ps
at SS and hold -199.3 ps at SS; those are not sign-off figures, and the ECO,
which repairs hold on sign-off's parasitics, has not run on T20.

T20 at sign-off, timing checks alone
====================================

T20's routed database, with its 117 router violations and no ECO, was
filled (make top-final, TOP_FINAL_SOURCE = 6_3_route) and signed off for
timing (signoff run --only corners,parasitics,slack,clocks,electrical, ten
threads, out folder build/signoff/ciu_top_t20), on the views of S30's
routed slice before its ECO. GDS, drc, lvs, ir and the function checks were
not run on it.

::

    fail setup/func/SS: -0.12156 ns (at least 0), g_stage[7].reset_stage$_DFF_P_/QN to u_counters.beat_drop_event[0]$_SDFF_PP0_/D; 385 of 22580 endpoints miss, by 14.84 ns in all
    fail hold/func/SS: -0.060749 ns (at least 0), u_counters.count[0][251]$_SDFF_PP0_/QN to u_counters.count[0][252]$_SDFF_PP0_/D; 118 of 22679 endpoints miss, by 2.12 ns in all
    fail hold/func/FF: -0.093279 ns (at least 0), u_slice1/rel_slot[4] to u_rel_merge.entry[0][92]$_DFFE_PP_/D; 787 of 22679 endpoints miss, by 17.61 ns in all
    fail slew/func/SS: 876 pins over; worst place32236/A 0.8446 ns (at most 0.32), place32229/A 0.8433 ns (at most 0.32)

=====================================  ====================  ====================
Sign-off figure                        T15                   T20
=====================================  ====================  ====================
setup WNS, func SS                     -279.8 ps (207)       -121.6 ps (385)
hold WNS, SS / FF                      -52.1 / -60.3 ps      -60.7 / -93.3 ps
slew pins over 320 ps, SS              1,003, worst 836 ps   876, worst 845 ps
router violations                      1,342                 117
=====================================  ====================  ====================

The worst setup path starts at slice 7's reset stage and ends in the
counters: synthesis had merged core_rst_late, which equals each slice's
reset stage, into slice 7's copy beside the far end of the column, so the
top's slice-side reset started there. Commit 001b3e2 keeps it apart; that
RTL has not been placed. Hold and slew wait for the top's ECO, which has
not run on T20.

The clocks check, which finished after the rest, failed on T20 (T15 had
passed it): clock slew reached 122.3 ps at TT on 19 pins, the worst at
g_stage[2].reset_stage, one of the new reset stage flops, and three to four
core_clk port registers lay up to 97.0 ps (FF) from their mean against
58.8 ps. The run ended SIGNOFF FAIL on clocks, with slack and electrical
open.

T21: the final slice's views, and two clock-tree attempts
=========================================================

T21 is commit 001b3e2's top RTL (core_rst_late kept apart from the slices'
reset stages) on views of S31's final slice (make slice-abstract with
ABSTRACT_SOURCE = 6_final, one session a corner), with slice 0's stage
rows ending 5 um short of its east edge and the detailed route bounded at
20 iterations (commit a06a243). Its placement read -259.3 ps at SS (T20's
-170.0, both with the scan enable's placement artefact).

The tree of T20 explains its clocks misses. Traced in T20's tree database,
the slices' reset stage flops of slices 2 and 3 hang on a level-5 buffer of
the register tree at y = 788 um, at the column's north end, through six
repair buffers on 100 to 220 um of wire each, and u_counters.chunk_event[0]
at the inner corner is clocked through the same branch. The tree builder
splits the sinks as if the die were its bounding box, and its branch points
in the notch are legalized onto the spine. That is the 122.3 ps clock slew
and the 97.0 ps port register offset of T20's sign-off.

Attempt 1, taps for each leg (trial on T20's placement, not committed). A
register tap and a slice tap for each leg of the L beside core_clk's port
buffer, with the tree builder given the tap nets (clock_tree_synthesis
-clk_nets), built trees that reach the slices one after another: before
the balance the slice pins arrived from -309 to +47 ps of the registers'
mean, and after the tree stage's repair slice 0 stood +191.8 ps (limit
58.8), ring_clk's slices up to +369.1 ps (limit 250), setup -186.4 ps and
hold -154.1 ps at FF. It was not taken further.

Attempt 2, shorter clock wires (T21's first tree, taken back). The sink
balance gave each 40 um area of a net its own delay chain, and the tree
stage split every clock wire at 60 um (repair_clock_nets). Clock slew fell
to 40.6 ps at the registers, but the balance inserted 6,118 buffers
against T20's 2,889 and the registers' mean latency rose from 821 to
1,034 ps at SS. Global route overflowed 1,815 times (T20: 0), read -469.9 ps
at SS with ring_clk's slices up to +481.3 ps from its registers, and the
detailed route's first iterations left 60,438 and 49,546 violations (T20:
27,218 and 8,727). The run was stopped there and both changes taken back.

The tree builder's -obstruction_aware option, tried on T20's placement,
built the same tree to the buffer (2,889 balance buffers, slice offsets
within 53.4 ps after the tree stage, as T20), so the notch is not an
obstruction to it.

=====================================  ==============  ==============  ==============
Figure (SS unless stated)              T20             taps trial      T21, attempt 2
=====================================  ==============  ==============  ==============
setup after the tree stage             -64.1 ps        -186.4 ps       -73.8 ps
worst slice offset, core_clk           53.4 ps         191.8 ps        179.2 ps
balance buffers, core_clk              2,889           -               6,118
global route setup / overflow          -82.5 ps / 0    -               -469.9 ps / 1,815
=====================================  ==============  ==============  ==============

T21 with T20's tree
-------------------

The same placement was built again with T20's tree stage (make top-grt,
four threads). It did not come out better than T20:

=====================================  ==============  ==============
Figure (SS unless stated)              T20             T21
=====================================  ==============  ==============
setup after the tree stage             -64.1 ps        -66.2 ps
hold after the tree stage, FF          -107.7 ps       -122.2 ps
balance buffers, core_clk              2,889           4,878
clock slew at the registers, worst     -               143.8 ps
worst slice offset, core_clk           148.9 ps        124.0 ps (slice 0)
global route setup, SS                 -82.5 ps        -143.9 ps
global route hold, SS / FF             -73.6 / -48.7   -139.7 / -134.4
global route overflow                  0               249
=====================================  ==============  ==============

The overflow lies in five cells at x 140 to 180 um, y 200 to 220 um, where
the column's band starts above the corner square (M6 134, M4 104). With
the RTL, the slice views and slice 0's stage rows all changed at once, the
cause of the overflow is not separated. The global route was judged worse
than T20's, so its detailed route was not started, and slice 0's stage rows
were given back their T20 extent. The route bound of 20 iterations stays.

T22 to T24: the sink balance at the clock pins
==============================================

T22 is commit f949fea: T21's RTL and views with slice 0's stage rows back
at T20's extent (make top-place, then make top-grt, four threads). It
routed globally with no overflow and -38.3 ps at SS, so the shortened rows,
not the RTL or the final slice views, made T21's 249 overflows. Slice 0's
core_clk pin still arrived 149.5 ps after the registers' mean (T20: 148.9).

The cause is in the sink balance of the tree stage. It placed each delay
chain at the centre of its sinks' instances, and a slice's centre lies in
its blockage, so legalizing moved slice 0's chain 155 um to the slice's
west edge (x 7.4 um, y 88.4 um, traced in T22's tree database), and every
other slice's chain to the free row nearest its centre (slice 1's 74 um
from its pin, slice 3's at the die's east margin). The chains are now
placed at the clock pins (commit b9b3d92). The same commit moves every
register that arrives over 25 ps after the registers' median, or sits over
60 um from its driver, to a leaf buffer of its own clock within 45 um whose
output arrives near the median, and removes the buffers left without
loads; this takes the sinks at the inner corner off the branches from the
column's north end. On T21's placement (a trial, four threads) the tree
stage then ended with setup +6.2 ps and hold met at both corners (T21 with
T20's tree: -66.2 ps and -122.2 ps at FF), and its global route read
-136.7 ps with 229 overflows at the same place as T21's, again from the
shortened rows.

T23 is T22's placement with that tree stage (eight threads). It moved 978
core_clk registers and removed 161 buffers. Its global route met hold at
SS within 1.7 ps and missed setup by 7.8 ps on two counter bits. Fifteen
ring_clk registers in the elbow were still 80 to 130 um from their leaf
(180 ps of clock slew at SS after the tree stage), since ring_clk has only
eight leaves. Sinks still over 60 um from their driver now get a buffer at
their centre, one for each driver and 40 um square (commit d8e80cf): on
T23's tree database that added five buffers and left no clock pin over
60 ps at SS. T24 is T23 with that change.

The following table gives the tree stage's own estimates and those of the
global route.

=====================================  ==============  ==============  ==============
Figure (SS unless stated)              T22             T23             T24
=====================================  ==============  ==============  ==============
tree stage: setup WNS                  -38.5 ps        -20.3 ps        -1.9 ps
tree stage: hold WNS, SS / FF          -45.5 / -107.1  +7.3 / +6.3     +8.4 / -2.5
balance buffers, core_clk              2,960           2,380           2,332
worst slice offset, core_clk           225.9 ps        26.3 ps         29.6 ps
clock slew, core_clk registers         165.5 ps        49.0 ps         49.0 ps
clock slew, ring_clk registers         82.5 ps         180.9 ps        20.3 ps
global route: setup WNS / TNS          -38.3 / -0.07   -7.8 / -0.01    -7.2 / -0.01
global route: hold WNS, SS / FF        -19.8 / -62.2   -1.7 / -18.3    +1.7 / -29.8
global route: overflow                 0               0               0
global route: slice offset, core_clk   149.5 ps        25.3 ps         27.7 ps
global route: slice offset, ring_clk   77.9 ps         75.2 ps         94.9 ps
=====================================  ==============  ==============  ==============

T24 routed and signed off for timing, clocks, electrical and routing
--------------------------------------------------------------------

T24's detailed route (make top-route, eight threads, 6,214 s) fell from
23,166 violations after the first iteration to 5 after the 20th (T20: 117
after 12): two M2 spacings to the notch's obstruction at x 194.06 um and
three shorts beside slice 0's stage rows at the inner corner. It was filled
and streamed (TOP_FINAL_SOURCE = 6_3_route) and signed off with --only
corners,parasitics,slack,clocks,electrical,routing (eight threads, 35
minutes). The clock slew check passes for the first time since T15, and
setup at SS is within 21.3 ps, on 21 endpoints of the egress ready inputs
of the slices (runs/ciu_top_signoff_t24_routed.txt):

::

    fail setup/func/SS: -0.02125 ns (at least 0), egr_ready[4] to u_slice4/egr_ready; 21 of 22582 endpoints miss, by 0.1347 ns in all
    fail hold/func/FF: -0.063166 ns (at least 0), u_counters.count[1][301]$_SDFF_PP0_/QN to u_counters.count[1][302]$_SDFF_PP0_/D; 674 of 22681 endpoints miss, by 12.48 ns in all
    pass slew/func/TT 43.006 ps (at most 60), cpl_south_data[40]$_DFF_P_/CLK; 0 of 8939 pins over
    fail port_skew/func/FF/core_clk: 0.072938 ns (at most 0.0588), u_cpl_ingress.ready_held$_SDFF_PN0_/CLK at 0.5976, mean 0.5246; 20 of 585 port registers over

The port registers that miss are late, and more so at FF (+51.6 ps at SS,
+65.7 at TT, +72.9 at FF for u_cpl_ingress.ready_held), so wire rather than
buffers makes their delay; the tree stage moves a late sink by its
slow-corner latency alone. The following table compares T24 with T20 at
the same sign-off checks, before any ECO.

=====================================  ==============  ==============
Sign-off figure                        T20             T24
=====================================  ==============  ==============
setup WNS, func SS                     -121.6 ps       -21.3 ps
setup endpoints missing, func SS       385             21
hold WNS, SS / FF                      -60.7 / -93.3   -32.0 / -63.2
hold endpoints missing, FF             787             674
clock slew at TT, worst                122.3 ps        43.0 ps
core_clk port registers, FF            97.0 ps         72.9 ps
slew pins at SS                        876             928
router violations, last iteration      117             5
=====================================  ==============  ==============

T24's ECO (T24e)
----------------

The top's first ECO (make top-eco on T24's routed sign-off parasitics,
eight threads) was ended by a session's stop in its detailed route, and
was run again from its start on the same inputs (flow of commit b59bdd3,
whose ECO is that of commit 8fe06da). Up to its detailed route it
repeated the first run's figures: 1,515 core_clk and 16 ring_clk balance
buffers on the extracted wires, 3,281 hold buffers (25 pins left for lack
of setup slack), 29 cells padded around the routed violations, 8,823 nets
changed and the wires of 31,026 nets (the changed ones and those of the
33,384 cells within 1 um of the 5,488 new, moved or resized cells)
destroyed. Its detailed route fell from 43,987 violations after the first
iteration to 4 after the twentieth, in 10,019 s; the whole stage took
10,599 s with a peak of 16.8 GB. Before its route, on the sign-off
parasitics with the changed nets unrouted, it read setup +2.6 ps and hold
+10.3 ps at SS and hold -25.6 ps at FF.

The sink balance took the core_clk registers to 852.0 to 914.6 ps at SS
(90% of them by 874.6 ps), but spread them from 514.7 to 623.1 ps at FF,
1,356 sinks beyond 29.4 ps of the median there; the balance judges the
slow corner alone.

Filled and streamed, T24e was signed off with --only
corners,parasitics,slack,clocks,electrical,routing,lvs (eight threads,
runs/ciu_top_signoff_t24_eco.txt):

* slack: setup -758.7 ps at SS on 57 endpoints (-442.2 ps at TT, -295.1 ps
  at FF), worst g_stage[1].beat_data[223] to u_slice1/cpl_data[223];
  hold met at SS, -2.1 ps at TT on 2 endpoints and -19.9 ps at FF on 26
  (u_counters.count bit to bit; T24 before the ECO: -63.2 ps on 674).
* clocks: passes. Port registers within 22.5 ps of their mean at SS,
  38.5 ps at TT and 50.4 ps at FF (u_cpl_ingress.ready_held, against a
  mean that the balance raised from 524.6 to 546.0 ps at FF); clock slew
  53.1 ps at TT.
* electrical: 640 pins over the slew limit at SS (worst 2.323 ns at the
  input of eco_hold_193944101) and 77 over their capacitance limit (worst
  the port buffer input689/Y, 241.5 fF against 184.3, as before the ECO).
* routing: 3 violations, an M2 spacing between net31869 and the notch's
  obstruction at x 194.06 um, y 232.3 um, an M3 spacing between
  cpl_south_data[397] and VSS and an M3 short between _07549_ and VDD at
  x 176.3 to 176.7 um, y 174.7 to 174.9 um beside slice 0's stage rows;
  no open net.
* lvs: the short to VDD alone; every other item passes.

The setup miss is the ECO's own. Its hold repair placed each delay buffer
at the origin of the failing pin's cell, which for a slice input is the
slice's lower-left corner: eco_hold_218444346, in front of
u_slice1/cpl_data[223], stood at (180.1, 8.4) um beside u_slice1's origin
(178.0, 10.8) um, 190 um from its driver at (272.4, 172.0) um, and the
inverter driving it saw 84.4 fF and 1.38 ns of slew. Commit 6b40c26 puts
each hold buffer at its pin. The ECO on the sign-off parasitics of T24
was started again with that fix and with the port register step of
commit 18c80f9 (which moved 25 port registers up their clock chains on
the balanced tree); it had not finished when this record was written.

T24's drc
---------

The drc check (signoff run --only drc, six threads, 6,220 s) passes on
T24's routed GDS before its ECO (runs/ciu_top_drc_t24.txt): the database's
wires and cells are all in the GDS, and the deck's 258 rules find nothing
judged in the 1,170 of the die's 5,848 windows that the check draws;
272,811 markers lie in 17 rules that the check names as broken by stock
blocks too and does not judge. No M6.W.2 marker (T10: 1,344, at the
grid's via stacks) is among the markers of the windows drawn; the stacks
have had at most eight rows of cuts since commit 43a2f3c. The same check passes on T24e's GDS, after the ECO (6,104 s;
273,686 markers in the rules it does not judge), so the ciu_top:drc
pending row is removed.

T24f: the ECO with its hold buffers at the pin
----------------------------------------------

The ECO run again on T24's routed database and sign-off parasitics with
commit 6b40c26 (hold buffers at the failing pin) and commit 18c80f9 (late
port registers moved up their clock chains; 25 moved) took 10,487 s in its
detailed route and ended at 16 markers after 20 iterations (T24e: 4).
Its sign-off with the same --only list (runs/ciu_top_signoff_t24f.txt;
the routing check had not ended when this record was written) reads:
setup -18.4 ps at SS on 2 endpoints (u_counters.count bit to bit; T24e
-758.7 ps, T24 before any ECO -21.3 ps), hold -6.7 ps at SS, -10.6 ps at
TT and -13.8 ps at FF on 68 endpoints (the worst on a scan chain link
between cpl_south_data registers), the clocks check passing, 378 slew pins at SS
(worst 498 ps at the scan enable pins of g_stage[7]'s stage registers)
and 5 capacitance pins (the port buffers input689 and input683), and 6
shorts in lvs. These are the top's best timing figures so far; flat
timing, budgets, skew and drc were not run on T24f.

