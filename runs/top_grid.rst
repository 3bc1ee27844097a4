##############################
Run record: top power grid
##############################

Run T10 signed off a static drop of 3.88% on VDD and 3.50% on VSS against the
top's 1% share, fed from the 31 M9 pin shapes of each supply. The grid was
resized from the current that it carries (commit 58964e4, with the M8 offset
and the stacks' columns set after the window DRC of section 5), and the M6
pads of its stacked vias were cut to the deck's height (commit 43a2f3c). The
figures below are estimates by OpenROAD's analyze_power_grid on copies of
T10's databases, not sign-off.

1 Where the drop was
====================

Sign-off reported the worst drop at the spine's clock buffers::

    drop/VDD  3.8773 % (at most 1), 27.1 mV at clkbuf_5_18_0_net1985_regs (168.534, 201.69)
    drop/VSS  3.5034 % (at most 1), 24.5 mV at max_length29914 (183.546, 259.2)

Its current file shows the M5 straps (at most 0.99 mA a segment) and the M8
straps (2.77 mA) carrying the load, and each M5-to-M8 stack at most
0.44 mA. In the column spine, the 19.44 um band between the column of
slices and the notch, the slices' 2 um halo and the notch left a single M5
pair of 0.12 um straps, fed by M8 every 21.6 um per net. At the peak density
below, one such strap segment carries 2.25 mA over 83 ohm, which drops
23 mV at its middle, and the rails to cells up to 7 um away add 2 mV.

The slices drew the rest. Sign-off's analysis takes each slice's current
from the centres of its pin shapes, the middle and the two 0.024 um end
pieces of each of its 52 M5 straps per net: the estimate's current file
shows the pin straps' current converging on those points, and its slice
voltages equal sign-off's to 0.01 mV. T10's rows, on one pitch across the
die, passed up to 19.5 um of strap from those ends, and slices 0 to 3 and 6
read 11.8 to 12.7 mV. Slices 4 and 7, whose ends fell within 3.5 um of a
row, read 5.4 and 5.8 mV.

2 Current by region
===================

The top's instances draw the power below in the sign-off run's workload
(TT, 0.7 V), counted from its instance powers at their placed positions in
T10's clock-tree database. Each slice counts with its own run's power.

========================== ========= ======= ======= ========= ==========
Region                     Instances mW      mA      um2       uW/um2
========================== ========= ======= ======= ========= ==========
column spine               17,957    8.07    11.5    12,849    0.63
row spine west of elbow    7,414     2.87    4.09    3,015     0.95
row spine east of elbow    4,093     2.22    3.17    9,473     0.23
elbow                      1,579     0.82    1.17    378       2.16
west strip                 9,283     0.80    1.14    9,145     0.09
south strip                1,224     0.12    0.17    7,148     0.02
each slice                 1         46.09   65.8    24,119    1.91
========================== ========= ======= ======= ========= ==========

The densest 10.8 um square lies in the column spine beside the elbow
(x 172.8 to 183.6 um, y 194.4 to 205.2 um) at 3.75 uW/um2, a current density
J of 5.4 uA/um2.

3 Derivation
============

The limit is 1% of the 0.7 V that sign-off's analysis uses at the typical
corner, 7.0 mV per net. Its resistances are the platform's per-length
figures times each layer's minimum width, with M7's for M8 and M9: M1
1.268, M2 0.832, M5 0.463 and M8 and M9 0.401 ohm per square, and per cut
17.2 ohm (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8). M1 and M2
rails together give 27.9 ohm/um, and each rail feeds 0.54 um of row height.
The terms at J are listed below for the new grid. A stack on a 0.216 um
strap has two columns of eight cuts a level.

==================== ================================== ================ ========
Term                 Expression                         Values           mV
==================== ================================== ================ ========
rails                J x 0.54 um x 27.9 ohm/um x p5²/8  p5 = 5.218 um    0.28
M5 strap             J x p5 x p8² x r5/8                p8 = 10.8 um,    0.88
                                                        r5 = 2.14 ohm/um
M5-to-M8 stack       J x p5 x p8 x R                    0.30 mA, 1.8 ohm 0.53
M2-to-M5 vias        J x 0.54 um x p5 x R               15 uA, 20 ohm    0.31
M8 between M9 feeds  J x 10.8² um2 x R/8                0.63 mA, 2.7 ohm 0.21
total                                                                    2.2
==================== ================================== ================ ========

These set the layers as follows.

* M5: four pairs of 0.216 um straps across the column spine, the outer pairs
  0.1 um inside its rails, at 5.218 um everywhere outside the slices. A
  trial with 0.12 um straps at the same pitch read 7.0 mV.
* M8 outside the slices: 1.6 um every 10.8 um per net, which sets p8.
* M9: 1.6 um every 10.8 um per net, so that an M8 row runs at most 5.4 um
  from a feed.
* M8 over each slice: the slice's own rows, a pair of 1.6 um rows 1.0 um
  apart astride its middle and every eighth of its height (19.44 um), and a
  pair of 0.48 um rows at each end. Each pin node then lies within 0.5 um of
  a row at the middle and within 1.5 um at the ends, where 0.42 mA costs
  2.3 mV of strap.
* Stacks: at most eight rows and two columns of cuts 0.078 um apart
  (section 5). Three columns read within 0.1 mV of two, and one column
  read 6.1 and 6.2 mV.

The hand figure holds for a uniform field at J. The analysis finds its
worst spots where clusters of clock buffers sit at the edge of the spine,
fed from one side.

4 Figures before and after
==========================

The estimates ran in OpenROAD on copies of T10's databases, after removing
their special wires and building the grid from the grid commands of
flow/scripts/pdn_top.tcl. Every instance took its power from the sign-off
run's power report (46.09 mW for each slice), the sheet and cut resistances
above were set in the database (M8 and M9 at 0.01 kohm/um, 0.400 ohm per
square), and the M9 pin shapes were the sources, as in sign-off. The old grid
rebuilt on the clock-tree database came within 0.4 mV of sign-off on VDD and
1.6 mV above it on VSS, which calibrates the method. The figures are listed
below. The placed database has no clock tree, so it misses the clock buffers
where the drop is worst.

=================================== ===================== =====================
Figure (VDD / VSS)                  T10 grid              New grid
=================================== ===================== =====================
sign-off of T10, final layout       3.88% / 3.50%         not run
estimate, clock-tree database       3.93% / 3.73%         0.56% / 0.61%
(6_1_cts.odb)                       27.5 / 26.1 mV        3.91 / 4.25 mV
estimate, placed database           2.11% / 2.13%         0.54% / 0.52%
(5_place.odb)
worst slice, clock-tree database    12.7 / 12.7 mV        3.76 / 3.66 mV
worst in the elbow                  12.4 / 11.8 mV        2.16 / 1.86 mV
worst in the row spine              12.6 / 10.0 mV        2.79 / 2.77 mV
M9 pin shapes per net               31                    65 / 64
M6 supply shapes over 0.64 um tall  19,203 (6,401 stacks) 0 (tallest 0.600 um)
=================================== ===================== =====================

The new grid's worst point on both nets is a BUFx16f and a row of delay
buffers at (166.6, 676.4) um, where the channel between slices 6 and 7
meets the column spine.

5 M6 width markers
==================

The drc check of T10 reported 1,344 markers of M6.W.2 (M6 taller than
640 nm), all 0.054 x 1.536 um. The T10 GDS, read with KLayout in batch,
holds the shapes below on M6 at the row of the first markers (y 178.512 to
180.048 um, x 150 to 200 um).

================================= ============== ====================================
Shape                             Size (um)      Owner
================================= ============== ====================================
rectangle in ciu_top              0.054 x 1.536  pdngen's M6 pad of an M5-to-M8
                                                 stack, holding 14 V5 and 14 V6 cuts
                                                 under the 1.6 um M8 strap
VIA_via6_7_120_1600_14_1_114_114  0.054 x 1.514  the stack's M6-to-M7 via, bottom
                                                 enclosure
VIA_VIA56_14_1_114_114            0.046 x 1.536  the stack's M5-to-M6 via, top
                                                 enclosure
rectangles in ciu_top             n x 0.032      router wires
VIA_VIA56, VIA_VIA67              0.046 or 0.054 signal vias
                                  x 0.032
================================= ============== ====================================

The tall shapes stand at x = 153.753, 164.553, 175.353, 186.153 and 196.953
um, the crossings of the M5 straps with that M8 strap, so the markers are
the stacks' pads, as their position suggested. They are not confined to the
spine: the whole GDS holds 6,401 such stacks, one at every crossing of an M5
strap (the top's or a slice's pin) with an M8 strap, and the deck saw the
1,344 in its sampled windows. Every M6 shape over 0.64 um in the GDS is
such a pad or the enclosure of one of its vias.

With at most eight rows of cuts 0.078 um apart, a scratch 4_pdn.odb built by
flow/scripts/pdn_top.tcl from T10's 3_floorplan.odb has 26,844 supply shapes
on M6, the tallest 0.600 um, none over 0.640 um and none of a height that
M6.W.3 forbids. The V5, V6 and V7 cuts of its supply vias stand 46 nm
apart, against 33 and 45 nm in the deck. The same count on T10's 4_pdn.odb
gives the 19,203 shapes of the table, equal to the count in the GDS, and a
GDS streamed from the scratch database reads none over 0.640 um.

The platform's KLayout deck then ran on five windows of GDS streamed from
the old and the new grid: the elbow, the channel between slices 5 and 6,
the north edge, the top of the row slices and the east end. On M5 to M9
the new grid removed every M6.W.2 marker and added two kinds. Three columns
of V6 under one M7 pad broke V6.M7.AUX.2 at the middle column, which led to
the limit of two columns; two columns were clean in the elbow window. At an
M8 offset of 5.4 um, pdngen's fill of the strip north of slice 7 drew
0.1 um M8 straps 0.06 um apart (M8.S.5); at 2.7 um it draws the 0.4 um
straps 0.08 um apart that T10 had. Markers of V8.W.1 and of cut widths lay
only in vias cut by the window edges.

6 Not checked
=============

* No flow run and no sign-off run has been made on the new grid. The top's
  placement, global route and detailed route were not rerun, so the cost to
  routing is estimated only: outside the slices the M5 pairs take about 12%
  of M5 (4% before), and the stacks' 0.13 um M7 pads stand at every M5
  strap under each M8 row in the spine, where the trunk runs on M7. Over the
  slices the M6 pads are 0.600 um tall instead of 1.536 um, which frees
  about half of the M6 they blocked.
* Sign-off's drc check was not run. Widths and cut spacing were checked by
  script, and the platform's deck on windows only. The M8 rows over the
  slices keep 1.0 um apart, which M8.S.8 asks for. pdngen's channel repair
  adds 0.4 um M8 straps along the die's north edge, as in T10, whose sign-off
  counted their M8.S.6 and M8.S.8 markers with the stock blocks' rules, and
  0.4 um M9 straps in some channels. The deck did not run on the final
  script's grid, only on the variants named above.
* Every M9 strap is a supply pin, and sign-off's default analysis feeds the
  grid from all of them; the new grid has twice as many. With sources at
  bumps the drop would be larger.
* With the Liberty views loaded, analyze_power_grid gave 1.96 V of drop for
  the same instance powers; the estimates were therefore run on the
  database alone. The cause was not found.
* The slices' own drop with rows every 19.44 um was not analysed here.

T20 at sign-off, ir alone
=========================

T20's final database (the grid of commit 58964e4) was run through the
sign-off ir check alone (signoff run --only ir, four threads), with S31's
final slice GDS standing in for S30's, on which T20 was built. The check
passed; its lines:

::

    pass drop/VDD 0.91771 % (at most 1), 6.42 mV at clkbuf_leaf_280_net1985_regs (131.598, 189.81)
    pass drop/VSS 0.63943 % (at most 1), 4.48 mV at wire33177 (170.1, 212.76)
    note: static, with ideal supplies: VDD over its 66 pin shapes on M9; VSS over its 63 pin shapes on M9

=================  ==============  ==============
Static drop        T10             T20
=================  ==============  ==============
VDD                3.88%           0.92%
VSS                3.50%           0.64%
=================  ==============  ==============

The worst VDD drop lies at a clock leaf buffer in the spine above slice 0,
with 0.08 points of margin. The pending row of the top's ir was removed.

