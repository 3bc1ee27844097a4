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
