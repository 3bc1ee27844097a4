####
Runs
####

Every run that decided something is listed below, with the stage it reached.
Timing is at SS in ps (TNS in ns), hold is the worst hold slack at SS unless
stated, overflow is that of a global route (a trial route at placement), and
area is standard-cell area in um2 without macros. Figures of the stages
routed and routed ECO come from the sign-off command on its extracted
parasitics; the others rest on placement or global-route parasitics (S17:
the kit's extraction rules) and ideal or first clock trees. All rest on
typical-only SRAM views, so all are estimates. A dash means not run or not
read. The record named in the last column holds the reports and the
diagnosis.

==== ========= ====================================== ============ ======== ========== ========= ========== ===== ======== =====================
Run  Level     Netlist and change                     Stage        WNS      TNS        Hold      Overflow   DRC   Area     Record
==== ========= ====================================== ============ ======== ========== ========= ========== ===== ======== =====================
S1   slice     first RTL, 64 tenants                  synthesis    -        -          -         -          -     7,466    slice_size.rst
S2   slice     first RTL, density 0.62                placement    -387     -604       -         -          -     -        slice_place.rst
S3   slice     first RTL, density 0.72                placement    -55      -4.3       -         -          -     -        slice_place.rst
S4   slice     64 tenants, banks on the south edge    placement    +0.4     0          -         12,037     -     -        slice_place.rst
S5   slice     48 tenants, banks on the south edge    placement    +1.5     0          -         12,037     -     -        slice_place.rst
S6   slice     plus a corridor under the banks        placement    0.0      0          -         5,185      -     -        slice_place.rst
S7   slice     plus tables on the west edge           placement    -10.5    -0.111     +10.9     269        -     6,235    slice_place.rst
S8   slice     S7, trial route of 30 iterations       global route -645     -1,240     +11       0          -     6,235    slice_route_trial.rst
S9   slice     S7, first clock tree with repair       clock tree   -8.1     -0.008     +28.6     -          -     6,854    slice_route_trial.rst
S10  slice     S9, global route, repair stopped       global route -270     -152       -14       0          -     -        slice_route_trial.rst
S11  slice     8 release credits (ed92251)            placement    +4.4     0          +10.7     0          -     6,212    slice_place.rst
S12  slice     banks facing the logic (6e60f64)       global route -97.2    -2.6       -         0          -     -        slice_route_trial.rst
S13  slice     scan stitched (8ba2ce1)                placement    +0.6     -          +10.9     -          -     -        slice_route.rst
S14  slice     S13, clock trees, repair               clock tree   +3.9     -          +24.8     -          -     -        slice_route.rst
S15  slice     S14, resistance-aware, no repair       global route -14.3    -          +2.6      0          -     -        slice_route.rst
S16  slice     S14, without resistance awareness      global route -134.0   -          -140.5    0          -     -        slice_route.rst
S17  slice     S15 detailed route, own extraction     routed       +131.8   -          -41.8     -          0     -        slice_route.rst
S18  slice     frozen RTL (3c0c685)                   placement    +5.6     0          +10.9     11         -     -        slice_route.rst
S19  slice     S18, clock trees, repair               clock tree   -2.2     -0.002     +22.1     -          -     -        slice_route.rst
S20  slice     S19, 0.25 of tracks held back          global route -        -          -         403        -     -        slice_route.rst
S21  slice     S19, 0.15 held back                    global route -228.2   -174.3     -14.6     2          -     -        slice_route.rst
T1   top       64-tenant slice abstract               placement    +6.0     0          +21.1     17,975     -     3,432    top_place.rst
T2   top       48-tenant slice abstract (ed92251)     placement    +17.1    0          +20.3     7,826      -     3,899    top_place.rst
T3   top       S12 slice abstract (6e60f64)           placement    -3.5     -0.0035    +20.2     8,824      -     3,864    top_place.rst
T4   top       frozen RTL, S19 slice views            placement    -0.4     -0.0004    +19.3     -          -     -        top_route.rst
T5   top       T4, clock trees, repair                clock tree   -125.8   -0.294     -1.2      -          -     -        top_route.rst
T6   top       T5, 50 iterations, stopped (GRT-0116)  global route -        -          -         83         -     -        top_route.rst
S22  slice     pins three tracks apart (3c17d55)      global route -45.7    -5.58      +16.4     0          -     -        slice_route.rst
S23  slice     S22, leaf buffers at their registers   global route -52.1    -8.60      +13.4     0          -     -        slice_route.rst
S23  slice     S23 routed in 17 iterations, sign-off  routed       -154.5   -115.1     -35.8 FF  -          442   6,776    slice_route.rst
T7   top       S22 slice views, ring_clk centred      clock tree   -99.5    -0.885     +9.3      -          -     -        top_route.rst
T8   top       T7, 12 iterations                      global route -168.9   -0.912     -44.6     916        -     -        top_route.rst
T9   top       T7, 0.15 / 0.0 of the tracks held back global route -114.1   -0.932     -52.0     343        -     -        top_route.rst
T10  top       T9 routed in 12 iterations, extracted  routed       -151.1   -0.367     -276.2    -          216   -        top_route.rst
S24  slice     chunk columns, weight reads gated      placement    -1.3     -0.003     +14.5     0 trial    -     -        slice_route.rst
S24  slice     S24, clock tree and global route       global route -51.8    -7.59      +13.2     0          -     -        slice_route.rst
S24  slice     S24 routed in 17 iterations, sign-off  routed       -90.2    -18.45     -32.4 FF  -          8     -        slice_route.rst
T11  top       stages (693a579), S24 tree views       placement    +1.7     0          +18.4     3,426      -     -        top_route.rst
T12  top       T11, slice 7's stage at its corner     global route -123.6   -11.96     -36.2 FF  900        -     -        top_route.rst
T13  top       slice 7's stage spread, new grid       global route -91.8    -1.90      -45.7 FF  0          -     -        top_route.rst
T13  top       T13 routed in 12 iterations, extracted routed       -68.3    -0.068     -149.0    -          2,480 -        top_route.rst
S25  slice     credit after the search                placement    +1.8     0.0        +11.0     0 trial    -     -        slice_route.rst
S25  slice     S25, clock tree and global route       global route -29.7    -1.55      -12.2 FF  0          -     -        slice_route.rst
S25  slice     S25 routed in 17 iterations, sign-off  routed       -97.6    -13.45     -14.0 FF  -          15    -        slice_route.rst
T14  top       column stages spread, S25 views        global route -154.3   -3.45      -35.8     1,014      -     -        top_route.rst
T15  top       T14 with the sink balance              global route -143.5   -1.42      -66.5 FF  796        -     -        top_route.rst
S26  slice     bypass stream as lines                 global route -35.9    -1.23      -19.5     0          -     -        slice_route.rst
S26  slice     S26 routed in 17 iterations            routed       -        -          -         -          229   -        slice_route.rst
T15  top       T15 routed in 12 iterations, sign-off  routed       -279.8   -10.95     -60.3 FF  -          1,342 -        top_route.rst
T16  top       T15 with a keep-out at the corner      placement    -180.5   -46.9      +19.3     4,077 tr.  -     -        top_route.rst
S27  slice     release-credit register (8415e47)      global route -26.9    -1.16      -21.8 FF  0          -     -        slice_route.rst
S28  slice     S27, SRAMs clocked 3 levels up         global route -24.0    -0.70      -26.8 FF  0          -     -        slice_route.rst
S28  slice     S28 routed                             routed       -        -          -         -          1     -        slice_route.rst
S29  slice     per-search grant select (354d6da)      global route -97.7    -6.76      -22.6 FF  0          -     -        slice_route.rst
T17  top       reset stage, south trunk above slice 0 placement    +4.5     0.0        +18.3     6,531 tr.  -     -        top_route.rst
T18b top       reset stage, spine 19.44 um            placement    +8.9     0.0        +19.5     2,389 tr.  -     -        top_route.rst
T19  top       reset stage, spine 28.08 um            placement    -114.7   -20.1      +18.5     326 tr.    -     -        top_route.rst
T20  top       T19 on S30's routed views              global route -82.5    -0.43      -48.7 FF  0          -     -        top_route.rst
T20  top       T20 routed in 12 iterations, sign-off  routed       -121.6   -14.84     -93.3 FF  -          117   -        top_route.rst
S30  slice     make signoff, clean clone of 1e08036   routed ECO   -90.4    -4.58      +7.0      -          2     6,690    slice_route.rst
S31  slice     S30 routed, ECO without margin         routed ECO   -44.0    -1.95      +6.8      -          0     6,685    slice_route.rst
T21  top       taps for each leg, T20's placement     clock tree   -186.4   -          -154.1 FF -          -     -        top_route.rst
T21  top       001b3e2 on S31 views, 60 um clock wire global route -469.9   -43.78     -130.8    1,815      -     -        top_route.rst
T21  top       001b3e2 on S31 views, T20's tree       global route -143.9   -3.22      -139.7    249        -     -        top_route.rst
T22  top       f949fea, T20's stage rows              global route -38.3    -0.07      -19.8     0          -     -        top_route.rst
T23  top       T22, chains at the pins, late sinks    global route -7.8     -0.01      -1.7      0          -     -        top_route.rst
T24  top       T23, buffers for far sinks             global route -7.2     -0.01      -29.8 FF  0          -     -        top_route.rst
T24  top       T24 routed in 20 iterations, sign-off  routed       -21.3    -0.13      -63.2 FF  -          5     -        top_route.rst
T24e top       T24 after its ECO, sign-off            ECO          -758.7   -13.74     -19.9 FF  -          3     -        top_route.rst
T24f top       T24e, buffers at the pin, port step    ECO          -18.4    -0.03      -13.8 FF  -          15    -        top_route.rst
T24g top       T24f, second ECO pass, net repair      ECO          -6.2     -0.01      -13.5 FF  -          9     -        top_route.rst
T25  top       T24's placement, sign-off views        clock tree   -14.4    -0.06      -22.0 FF  -          -     -        top_route.rst
T25  top       T25 global route                       global route -31.9    -0.56      -37.0 FF  0          -     -        top_route.rst
S32a slice     S28's RTL again, four threads          global route -24.0    -0.70      -26.8 FF  0          -     6,690    slice_route.rst
S32b slice     grant fields after the grant (5a65f4d) global route -45.9    -1.37      -7.5 FF   0          -     7,162    slice_route.rst
S32c slice     late selects (8d45979)                 global route -44.6    -1.98      -19.7 FF  0          -     7,221    slice_route.rst
S32d slice     stream selects taken back (9f873d8)    global route -37.5    -1.89      -17.7 FF  0          -     7,291    slice_route.rst
S33  slice     release queue (525787f), S31's outline global route -56.4    -0.22      -32.4 FF  0          -     -        slice_route.rst
S33  slice     S33 routed in 8 iterations, sign-off    routed       -73.0    -3.09      -44.0 FF  -          0     -        slice_route.rst
S33  slice     S33 after its ECO, whole sign-off       routed ECO   -52.6    -1.04      met       -          0     7,375    slice_route.rst
S33b slice     S33, far clock sinks buffered (taken    routed ECO   -58.7    -3.69      -77.6 FF  -          1     -        slice_route.rst
                back)
T26  top       S33's routed views, new machine        global route -41.8    -0.19      -48.1 FF  0          -     -        top_route.rst
T26  top       T26, stopped in its 14th iteration     detail route -        -          -         -          76    -        top_route.rst
S34  slice     S33 built again, new machine           routed       -73.0    -3.09      -44.0 FF  -          0     -        slice_route.rst
S34  slice     ECO moves far clock pins (f729105)     routed ECO   -61.2    -1.73      met       -          0     7,375    slice_route.rst
T27  top       rows cut at the elbow (d951cfd)        global route -50.5    -0.39      -33.6 FF  0          -     -        top_route.rst
T27  top       T27 routed in 17 iterations            detail route -        -          -         -          1     -        top_route.rst
T27  top       T27 routed, timing sign-off            routed       -75.8    -0.70      -92.9 FF  -          1     -        top_route.rst
S35  slice     66-entry queue (5304f84), new pins     global route -29.4    -1.46      -21.8 FF  0          -     -        slice_route.rst
S35  slice     S35 routed in 17 iterations, sign-off  routed       -96.4    -12.73     -19.6 FF  -          1     -        slice_route.rst
S35  slice     ECO, queue flop padded (e6b0286)       routed ECO   -61.5    -4.16      -7.4 FF   -          3     -        slice_route.rst
T28  top       S35's routed views (7a95602)           global route -62.7    -0.80      -6.3      0          -     -        top_route.rst
S35  slice     metal repair, two passes (3ad0f9b)     routed ECO   -61.5    -4.16      -8.3 FF   -          1     7,140    slice_route.rst
T28  top       T28 routed in 17 iterations            detail route -        -          -         -          2     -        top_route.rst
T28  top       T28 routed, whole sign-off (clock      routed       -117.1   -2.63      -93.2 FF  -          -     -        top_route.rst
               fault: 314 registers across gates)
T29  top       T28 placed, tree keeps clock roots     global route -78.1    -0.56      -4.7      0          -     -        top_route.rst
               (32741ba), S35's final views
S36  slice     queue in the stream table (65ef1ef)    synthesis    -        -          -         -          -     5,921    slice_route.rst
S36  slice     S36 placed, tree, global route         global route -35.8    -2.72      -24.1 FF  0          -     -        slice_route.rst
S36  slice     S36 routed in 14 iterations, sign-off  routed       -69.2    -7.98      -41.8 FF  -          1     -        slice_route.rst
S36  slice     ECO on those parasitics                routed ECO   -83.0    -8.74      -1.9 FF   -          1     -        slice_route.rst
S37  slice     make signoff of 39cc565, global route  global route -35.8    -2.72      -24.1 FF  0          -     -        top_route.rst
S37  slice     S37 routed, sign-off                   routed       -73.5    -8.90      -40.3 FF  -          0     -        top_route.rst
S37  slice     ECO and metal repair, whole sign-off   routed ECO   -73.2    -4.76      met       -          0     -        top_route.rst
T29  top       T29 routed in 20 iterations; equiv,    detail route -        -          -         -          3     -        top_route.rst
               rtl and gatesim pass
T31  top       make signoff of eeb1a8b on S37's       global route -75.7    -0.54      -6.8      0          -     -        top_route.rst
               views
T31  top       T31 routed in 20 iterations            detail route -        -          -         -          2     -        top_route.rst
T31  top       T31 routed, sign-off                   routed       -101.1   -0.76      -71.7 FF  -          2     -        top_route.rst
T31  top       T31 after the first ECO, sign-off      eco          -1269.5  -10.12     -30.5 FF  -          12    -        top_route.rst
==== ========= ====================================== ============ ======== ========== ========= ========== ===== ======== =====================

Runs S1 to S10 and T1 are of successive RTL and floorplan revisions before
the release credits were doubled. S11 and T2 are of commit ed92251. S12 is
the bank row of commit 6e60f64, judged at a global route of 30 iterations
(it placed at +11.0 ps), and T3 is the top placed on its abstract; the
README gives their figures.

S13 to S17 are the first pass from scan stitching to the routed slice, on
commit 8ba2ce1; S17 was filled, streamed and signed off (runs/
slice_route.rst). S18 to S21 and T4 to T6 are the second pass on the
frozen RTL of commit 3c0c685. S17's hold is at SS; its FF hold was -48.6
ps with the kit's extraction rules and -17.9 ps in sign-off.

S22, S23 and T7 to T9 are the third pass on the same RTL, built again from
synthesis. S23's routed row is its sign-off run (extracted parasitics,
runs/ciu_slice_signoff.txt): setup at SS in func, hold at FF, DRC the
detailed router's count; its area is sign-off's cell area. The top's rows
rest on the slice views of S22's clock-tree database; T10's are of the
route stage's extraction with the kit's rules, its DRC the router's count.

S24 and T11 to T13 are the fourth pass: S24 on commit 36a71b7's slice RTL
with the chunk columns, T11 to T13 on commit 693a579's top RTL with the
stage registers, the trees on M6 and M7 and, from T13, the grid of
runs/top_grid.rst, built on S24's clock-tree views. S24's routed row is its
sign-off run before any ECO, its DRC the detailed router's count; T13's is
the route stage's extraction with the kit's rules.

S25, T14 and T15 are the fifth pass, built again from synthesis on a new
machine: S25 on commit 9dfd51d's slice RTL (the egress credit after the
tenant search), T14 and T15 on commit 693a579's top RTL with the column's
stages spread (commit 24baae2) and S25's clock-tree views, T15 with the
tree stage's sink balance of commit 246b8d3. S25's routed row is its
sign-off run before any ECO, its DRC the detailed router's count. T14's
detailed route was stopped in its first iteration in favour of T15. S26
is commit 367fd91's slice RTL, routed but not signed off.

The sixth pass: T15 routed and signed off for timing alone (its row is
that run: setup at SS, TNS, hold at FF), T16 judged by its placement's trial
route (its overflow is the trial's tracks), S27 on commit 8415e47's slice
RTL, stopped in its detailed route, and S28, S27's placement with the
SRAMs' clock buffers three levels above the register leaves (commit
cf1541b). S28's sign-off rows are in runs/slice_route.rst.

The seventh pass starts again from synthesis on a new machine. S29 is
commit 354d6da's slice RTL (the grant fields selected per search), stopped
at its global route and taken back. T17 is commit de39fe9's top RTL (the
slices' reset from a stage register beside each) with the south trunk's
registers placed above slice 0, judged by its placement's trial route, on
views of S29's placed database.

The eighth pass: T20 on commit 7fe4cb8's top RTL and S30's routed views,
and S30 and S31 as in runs/slice_route.rst. The ninth pass: T21 on commit
001b3e2's top RTL and S31's final views, whose first tree (clock wires
split at 60 um, a delay chain for each 40 um area) was stopped in its
detailed route, and a trial of taps for each leg of the L on T20's
placement, judged after its tree stage.

The tenth pass: T22 on commit f949fea (T21 with slice 0's stage rows at
T20's extent), T23 and T24 on T22's placement with the tree stage's sink
fixes of commits b9b3d92 and d8e80cf, and S32a to S32d, the slice's grant
fields selected in the cycle after the grant, each from synthesis to
global route; none of the S32 trials came within reach of S28's RTL, none
was routed, and the slice's RTL went back to S28's.

The eleventh pass: T24e, T24's routed database after the top's first ECO
on its sign-off parasitics (flow of commit b59bdd3), signed off for timing,
clocks, electrical, routing and lvs; its DRC column is the sign-off
routing check's count. The ECO's hold buffers of slice inputs stood at the
slices' lower-left corners, which made its setup figure (commit 6b40c26
places them at the pin). The top's drc check passes on T24 before the ECO
and on T24e (runs/ciu_top_drc_t24.txt).

The twelfth pass: T24f and T24g, the top's ECO with its pin and port
fixes and a second ECO pass on the first one's parasitics, and T25, T24's
placement with its tree and routes on views written on the slice's
sign-off parasitics, stopped in its detailed route.

The thirteenth pass starts again from synthesis on a new machine, on commit
525787f's RTL (the slice's release queue) with the flow of commit b003448.
S33 is the slice in the outline held at S31's; its sign-off rows are in
runs/slice_route.rst, and S33b is the same routed slice with the far clock
sinks buffered by its ECO, taken back. T26 is the top on S33's routed views;
its detailed route was stopped in its 14th iteration with 76 violations in
one window at the completion trunk's turn, the DRC column of its second
row.

The fourteenth pass starts again from synthesis on a new machine, on the
same RTL with the flow of commit f729105. S34 repeats S33's route figure
for figure; its ECO moves far register clock pins where setup allows,
which leaves one clock slew pin of S33's two, and its sign-off reads
setup 8.6 ps worse than S33's. T27 is the top with the rows cut at the
foot of the elbow, placed on S34's routed views (before its ECO); its
detailed route ended at 1 violation, none at the elbow.

The fifteenth pass builds the RTL of commit 5304f84, whose release queue
holds 66 entries, with the flow of commit 7a95602, which keeps chunk 0's
pins on the slice's north edge east of its first third. S35 starts at
55.2% and routes with one violation; its routed sign-off reads setup
23.4 ps worse than S34's, on three times the endpoints, and after its ECO
S34's figure again, with 3 router violations at bank 0's west edge. T28 is the top on
S35's routed views, to global route. T27's ECO did not finish (the kernel
ended its first start for lack of memory, and the second was stopped once
T27 was of the previous RTL).

The sixteenth pass repairs S35's last router violations by a scripted
metal repair (commit 3ad0f9b), which leaves one at the same edge, and
signs S35 off in full: SIGNOFF OPEN with 25 checks passed. T28's detailed
route runs on S35's routed views, and T28 is signed off on S35's final
views. Its equiv check finds registers moved across clock gates by the
tree stage (every top from T22 on); T29 is T28's placement with the
mended tree stage, to global route.

The seventeenth pass keeps the release queue's backlog in the stream
table's spare rows (commit 65ef1ef): S36 starts at 53.2% in the held
outline, routes with one violation at bank 0's west edge and reads setup
-69.2 ps before its ECO and -83.0 ps after it. T29's detailed route ends
at 3 shorts, and equiv, rtl and gatesim pass on it, so the mended tree
stage gives a top that implements its RTL. S36's pins differ from S35's,
on which T29 was built, so the top is laid out again on S36's views
(T30).

The eighteenth pass mends make signoff, which stopped in the top's second
ECO pass on an output port below the hold margin, and in S37's metal
repair on a pin without an access point, and runs it from an empty build:
S37 repeats S36's stages to global route, routes clean after its metal
repair, and passes hold. Its top, T31, built on S37's views of its
sign-off parasitics, reaches global route with no overflow at -75.7 ps
routes with one M2 spacing at the notch's west edge (reported twice)
and reads setup -101.1 ps and hold -71.7 ps at FF on its routed
parasitics, before any ECO.
