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
