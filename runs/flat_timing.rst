#########################################
Run record: flat timing, budgets and skew
#########################################

make check-flat, check-budgets and check-skew (checks/signoff_own.mk) ran on
the sign-off outputs of S23 (slice) and T10 (top): both levels' netlists
from the sign-off command's layout folders and its extracted SS and FF
parasitics, one OpenSTA session per mode and corner with propagated clocks,
all eight slice instances read flat. Each session took about 800 s on two
threads. The reports are in runs/flat/ (the budget report cut to its first
40 lines). All three checks fail.

Flat timing (check-flat), ps
============================

=====  ======  =========  ==========  =======  ========  ========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS  Failing
=====  ======  =========  ==========  =======  ========  ========  =======
func   SS      -380.5     -980,500    21,419   -64.1     -741.3    51
func   FF      +54.4      0           0        -35.8     -7,194    1,509
shift  SS      +4,399.5   0           0        -60.8     -718.1    51
shift  FF      +4,668.7   0           0        -35.8     -7,163    1,506
=====  ======  =========  ==========  =======  ========  ========  =======

The worst setup path runs from the top's west trunk register
cpl_west_data[164] into slice 7's beat_data[164] (-380.5 ps at SS in
func); across the slices the worst boundary setup ranges from +14 ps
(slice 1) to -380 ps (slice 7), the far end of the west trunk. The worst
hold is an egr_ready input into the top's chunk counters (-64.1 ps at SS).
Flat setup inside the slices adds to the slice's own -154.5 ps at sign-off,
which is why 21,419 endpoints fail.

Budgets in the eight contexts (check-budgets)
=============================================

Against the slice's budget SDC, the worst input setup margin at SS in func
is -503 ps at slice 7 (cpl_data[134]) and the worst output hold -94 ps at
slice 1 (rel_slot[6]): 2,643 faults in all. The west column's completion
inputs and the scan ports miss most.

Skew across both levels (check-skew)
====================================

With sign-off's parasitics the core_clk registers of the slices average
867 to 971 ps at SS against the top's 976 ps, and the registers on paths
across each slice boundary spread by 104 to 167 ps against 58.8 ps (5% of
the period); ring_clk's slice registers average 510 to 856 ps against the
top's 753 ps, and spread by up to 355 ps across a boundary against 250.
15 faults in all. The top's own estimate after its tree (T7) met both
limits; the route's faster long wires undid it.

T24 and S31
===========

The same three checks ran on the sign-off outputs of T24's routed top
(before its ECO, make check-flat check-budgets check-skew with
CHECK_TOP_OUT naming the routed sign-off run, two threads, about 14
minutes a session) and S31's final slice (its layout and parasitics
written again by signoff run --only corners,parasitics,slack). All three
fail. The reports are in runs/flat/, the files ending in -t24.

=====  ======  =========  ==========  =======  ========  ========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS  Failing
=====  ======  =========  ==========  =======  ========  ========  =======
func   SS      -111.0     -17,052     1,465    -32.0     -490.0    44
func   FF      +197.6     0           0        -63.2     -13,599   855
shift  SS      met        0           0        -32.0     -490.0    44
shift  FF      met        0           0        -63.2     -13,572   853
=====  ======  =========  ==========  =======  ========  ========  =======

Against T10 the worst flat setup moved from -380.5 ps at slice 7's
completion inputs to -111.0 ps at slice 4's egress ready input: by slice,
boundary setup now ranges from +27 ps (slice 0) to -111 ps (slice 4), and
slice 7 reads -72 ps. The worst path counts its input delay from a
register clock pin inside slice 4 (the register nearest the mean arrival),
which arrives 119 ps after the capturing credit register of the same slice
with the 5% derate, and no reconvergence credit applies between a
reference pin and the capture clock. Flat hold misses are the top's own
(u_counters count bits, -32.0 ps at SS) and the slices' completion inputs
at FF (-26.0 ps at the boundary), which the top's ECO repairs only on the
top's side.

check-budgets finds 9,680 faults in the eight contexts (T10: 2,643 by its
older budget file). The worst are the release outputs of slice 7
(rel_valid, -328.8 ps output setup at SS) and slice 6 (-199.9 ps), and
input hold of the completion data at FF (-68.5 ps at slice 3, 2,666
ports). check-skew finds the registers on paths across each slice's
ports spread by 125 to 151 ps at SS and 96 to 130 ps at FF (limit 58.8);
each slice's own registers spread by 89.8 ps at SS within the slice, so
the slice's tree alone is over the limit. The long leg's budgets and the
flat checks stay open on these figures.

T24e and S31
============

The three checks ran again on the sign-off outputs of T24e (T24 after its
first ECO) and S31's final slice (make check-flat check-budgets
check-skew with CHECK_TOP_OUT naming T24e's sign-off run, two threads a
session, about 17 minutes a session). All three fail. The reports are in
runs/flat/, the files ending in -t24e.

=====  ======  =========  ==========  =======  ========  =========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS   Failing
=====  ======  =========  ==========  =======  ========  =========  =======
func   SS      -969.3     -40,448.6   1,552    -22.9     -206.4     27
func   FF      -529.0     -4,106.3    19       -60.7     -21,617.4  1,259
shift  SS      +2,269.8   0           0        -22.9     -206.4     27
shift  FF      +2,665.1   0           0        -60.7     -21,617.7  1,260
=====  ======  =========  ==========  =======  ========  =========  =======

The setup figures are those of the ECO's hold buffers of slice inputs,
which stood at the slices' lower-left corners (runs/top_route.rst, section
T24's ECO): the worst path is g_stage[1].beat_data[223] into u_slice1, and
by slice the worst setup reads -68 (slice 0), -969 (1), -97, -136, -118,
-51, -55 and -120 ps (slice 7) at SS. Flat hold at the slice boundaries
still misses by 22.9 ps at SS and 60.7 ps at FF (completion data into
u_slice1): the top's ECO mends hold on the top's paths, which T24e's own
sign-off meets at SS, timing each slice by its Liberty view; the flat
paths end on the registers inside the slices (why the two differ was not
read this pass).

check-budgets finds 11,720 faults (T24 before its ECO: 9,680); the worst
are u_slice1's completion inputs (-1,103.5 ps input setup, the misplaced
buffers), the release outputs of slice 7 (rel_valid, -372.3 ps output
setup at SS) and slice 6 (-283.0 ps), and input hold of the completion
data, -100.8 ps at SS. check-skew finds the registers on paths across
each slice's core_clk ports spread by 144.4 to 165.3 ps at SS and 105.6 to
155.8 ps at FF (T24 before its ECO: 125 to 151 ps at SS), against 58.8;
each slice's own registers still spread by 89.8 ps at SS. The ECO's sink
balance raised the top's early registers toward the 90th percentile at SS
(the top's registers now spread 72.5 ps), while the slices' registers
stand 84 to 111 ps after the top's mean.

T24f and S31
============

The three checks ran on the sign-off outputs of T24f (T24's ECO run again
with its hold buffers at the failing pin) and S31's final slice, from a
separate checkout whose build folder held copies of T24f's and S31's
databases (one thread a session, three sessions side by side, 19 to 23
minutes a session). All three fail. The reports are in runs/flat/, the
files ending in -t24f.

=====  ======  =========  ==========  =======  ========  =========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS   Failing
=====  ======  =========  ==========  =======  ========  =========  =======
func   SS      -120.3     -18,606.7   1,480    -23.9     -223.5     30
func   FF      +182.1     0           0        -60.8     -23,551.3  1,335
shift  SS      +2,270.9   0           0        -23.9     -223.5     30
shift  FF      +2,666.5   0           0        -60.8     -23,551.2  1,335
=====  ======  =========  ==========  =======  ========  =========  =======

With the buffers at their pins, the setup path through slice 1 is gone:
the worst setup is u_slice7/rel_valid into u_rel_merge (-120.3 ps at SS),
and by slice the worst setup reads -30, -51, -98, -84, -116, -48, -53 and
-120 ps at SS. Hold across the slice boundaries still misses by 23.9 ps at
SS (g_stage[0].record_tenant into u_slice0) and 60.8 ps at FF
(g_stage[1].beat_data into u_slice1), while T24f's own sign-off reads hold
-6.7 ps at SS and -13.8 ps at FF.

check-budgets finds 12,046 faults: output setup of rel_valid out of slice
7 (-372.6 ps at SS) and slice 6 (-274.5 ps), input setup of slice 4's
completion data (-211.6 ps) and input hold of the completion data (-100.0
ps at SS). check-skew finds the registers on paths across each slice's
core_clk ports spread by 143.9 to 191.1 ps at SS and 109.0 to 153.8 ps at
FF; the top's registers spread 81.6 ps at SS (826.3 to 907.9 ps), and the
slices' registers stand 85 to 109 ps after the top's mean, each slice's
own registers spread by 89.8 ps.

Why the top's view and the flat paths differ
--------------------------------------------

The slice's Liberty views, which the top's tree, ECO and sign-off time the
slices by, were written on the kit's extraction of S31's routed database,
while the flat checks read the sign-off command's parasitics of the same
database. The two disagree on the slice's clock tree: on the kit's
extraction the slice's registers and memories stand 93 to 206 ps after its
core_clk pin at SS, on sign-off's 156 to 358 ps (report_clock_latency on
S31's final database with the timing derate removed, as the view writer
runs). The view's core_clk tree path is 207.4 ps at SS (mean of rise and
fall) and 119.3 ps at FF; written on sign-off's parasitics (make
slice-abstract with SLICE_ABSTRACT_SPEF_DIR, commit d51592a) it becomes
344.7 and 231.3 ps. The top balanced its slice pins on the first figures,
so the slices' registers arrive about 100 ps after the top's, which is
the offset that check-skew reads, and the slices' input hold arcs miss the
same late capture, which is the hold that the flat paths miss and the
top's sign-off does not see. Run T25 builds the top's tree again from
T24's placement on the new views (runs/index.rst); its results are
recorded where it ran. The slice's own register spread (89.8 ps) is above
the 58.8 ps limit by itself, so check-skew cannot pass on S31's tree
whatever the offset.

T24g and S31
============

The three checks ran on the sign-off outputs of T24g (T24f after a second
ECO pass on its own parasitics) and S31's final slice, the same way as on
T24f (reports in runs/flat/, the files ending in -t24g). All three fail,
by about what they did on T24f: the second pass changed the top's own
paths, and the boundary misses come from the slice views (section Why the
top's view and the flat paths differ).

=====  ======  =========  ==========  =======  ========  =========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS   Failing
=====  ======  =========  ==========  =======  ========  =========  =======
func   SS      -123.9     -18,735.4   1,484    -25.1     -165.7     14
func   FF      +193.0     0           0        -57.4     -22,173.4  1,271
shift  SS      +2,933.9   0           0        -25.1     -165.7     14
shift  FF      +3,277.0   0           0        -57.4     -22,177.0  1,274
=====  ======  =========  ==========  =======  ========  =========  =======

The worst setup is again u_slice7/rel_valid into u_rel_merge (-123.9 ps
at SS; by slice -29 to -124 ps), the worst hold g_stage[0].record_tenant
into u_slice0 at SS (-25.1 ps) and g_stage[1].beat_slot into u_slice1 at
FF (-57.4 ps). check-budgets finds 12,074 faults (rel_valid output setup
-376.2 ps at slice 7, egr_ready input setup -120.0 ps at slice 4, input
hold -100.1 ps at SS). check-skew finds the registers across each slice's
core_clk ports spread by 142.6 to 191.4 ps at SS and 110.3 to 155.0 ps at
FF; the slices' registers stand 85 to 110 ps after the top's mean at SS.

T27 and S34, before the top's ECO
=================================

The three checks ran on the sign-off outputs of T27 routed, before any ECO
(build/signoff/ciu_top_routed, the timing sign-off of runs/top_route.rst
section T27), and S34's final slice, with commit 525787f's RTL, the
96-entry release queue (reports in runs/flat/, the files ending in -t27).
All three fail.

=====  ======  =========  ==========  =======  ========  =========  =======
Mode   Corner  Setup WNS  Setup TNS   Failing  Hold WNS  Hold TNS   Failing
=====  ======  =========  ==========  =======  ========  =========  =======
func   SS      -63.4      -14,034.7   832      -127.7    -1,512.9   94
func   FF      +216.8     0           0        -110.1    -38,745.6  1,294
shift  SS      +1,773.9   0           0        -133.1    -1,798.7   108
shift  FF      +2,250.0   0           0        -109.9    -38,742.4  1,293
=====  ======  =========  ==========  =======  ========  =========  =======

Across the slice boundaries the worst setup is -2.8 ps (egr_ready[0] into
u_slice0's egress credits) and the worst hold -48.3 ps at SS
(u_slice1/rel_valid into u_counters) and -100.2 ps at FF
(u_slice1/cpl_drop into u_counters). The worst path across slice 7's
boundary reads +3 ps at SS, where T24g's worst flat path ran from
u_slice7/rel_valid into u_rel_merge (-123.9 ps). The 832 setup misses
therefore lie on paths that do not cross a slice boundary. S34 alone
misses 103 endpoints (-61.2 ps), which eight copies make 824.
Against the slice budget, rel_valid's output setup at slice 7 still reads
-169.3 ps. check-budgets
finds 1,053 faults (T24g: 12,074). In shift the scan ports miss the slice
budget by up to 2,794.7 ps at scan_in and 1,075.6 ps at scan_out (slice 7),
while the flat shift paths meet setup. check-skew finds 16: the registers on
paths across each slice spread by 189.6 to 232.0 ps at SS. The top's ECO,
whose clock steps balance the slice pins on the extracted wires, had not
run on T27, so these figures are of the routed top before any repair.
