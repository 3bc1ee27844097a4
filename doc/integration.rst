##############################
Sanukite-CIU Integration Notes
##############################

========
1 Design
========

Sanukite-CIU is the read-completion reorder and fairness unit that sits
beside the host interface's transaction layer. It is one top level
(ciu_top) holding eight instances of one hardened slice (ciu_slice,
u_slice0 to u_slice7), placed in an L-shaped outline around the transaction
layer's notch in the north-east corner. The ports and registers are
specified in Sanukite-CIU Ports and Registers, and the design in the
Sanukite-CIU Specification. This document gives what chip integration needs
to connect, time, power and test the unit.

Every figure below names the run that made it, as listed in the run table
of the repository (runs S23 for the slice and T10 for the top are the last
routed databases). The unit is not signed off: S23 ended SIGNOFF FAIL and
T10 SIGNOFF OPEN, and the misses are listed in section 11.

The views below are handed over for each level.

========== ====================================================================
View       Contents
========== ====================================================================
GDS        full layout on the ASAP7 layers, the top merged with the slice's
           GDS; the SRAMs are abstracts without layout
LEF        abstract with pins and obstructions, supply pins on M5 for the
           slice and M9 for the top
Liberty    one file per corner (SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.7 V
           25 C), each written in a session of its own corner from the
           final database, from an SDC with no driving cell on the clock
           ports
netlist    Verilog with the scan chains stitched
SPEF       per corner, max RC at SS, min RC at FF, typical at TT
SDC        func and shift modes of each level (flow/ciu_top.sdc,
           flow/ciu_slice.sdc) and the slice's budget file
           (flow/ciu_slice_budget.sdc)
========== ====================================================================

The slice views used by T10 were written from S22's clock-tree database.
The slice's LEF and Liberty written from S23's final database are the ones
to hand over, and the top has not yet been rebuilt on them.

1.1 Hand-off views
------------------

The views are written by ``make views`` into build/views/ciu_slice and
build/views/ciu_top. The target reads each level's final database and
layout (build/ciu_slice/6_final.odb and 6_final.gds, and the same in
build/ciu_top) as plain files, so it runs no flow stage. Its OpenROAD
sessions run one at a time on four threads, and it prints one line for each
file written. A view that cannot be written stops it with a FAIL line that
names the level and the missing input or the session's log. On the
databases of runs S23 and T10 it took about 8 minutes.

The files of each level are listed below, where LEVEL is ciu_slice or
ciu_top, CORNER is SS, TT or FF, and MODE is func or shift.

====================== ======================================================
File                   Written by
====================== ======================================================
LEVEL.gds              copy of the flow's 6_final.gds, the top's with the
                       slice's layout merged in
LEVEL.lef              write_abstract_lef -bloat_occupied_layers, every used
                       layer obstructed over the bounding box
LEVEL_CORNER.lib       write_timing_model in func mode, one corner in each
                       session, on extracted wires, without port drivers
                       and derates
LEVEL.v                write_verilog, without tap and fill cells
LEVEL_CORNER.spef      write_spef after extraction with the kit's rules, at
                       SS and FF only
LEVEL_MODE.sdc         write_sdc after the level's SDC files are read with
                       MODE set
====================== ======================================================

The slice's LEF and Liberty come from the flow's abstract script
(flow/scripts/abstract.tcl), and the top's Liberty views are timed on the
slice's views of the same corner. The kit has one set of extraction rules,
so the SS and FF SPEF files of a level hold the same parasitics. Each port
budget in the written SDC refers to the clock pin of one register
(-reference_pin), chosen nearest the mean clock arrival at SS and FF on the
extracted wires, so these files belong to this layout only. LEF has no
rectilinear outline, so the top's abstract is its bounding box (672.624 by
846.72 um in T10) with the notch obstructed on every layer, which the
target checks on M1 to M9 by reading the LEF back. VIEWS_SLICE_SIGNOFF or
VIEWS_TOP_SIGNOFF can name a sign-off run's out folder, whose parasitics
then replace the kit's extraction for that level's SPEF, Liberty and SDC
views.

========
2 Clocks
========

The unit has two clocks. They may come from unrelated sources, because
every path between them crosses through a two-flop synchronizer or a
four-phase handshake.

========= ======== ========== ============ ================================= =================
Clock     Pin      Period     Shift period Pin position (T10)                Tree
========= ======== ========== ============ ================================= =================
core_clk  core_clk 1,176 ps   10 ns        notch west edge, y = 186.768 um,  from the elbow
                                           M6                                along the spine
ring_clk  ring_clk 5,000 ps   10 ns        west edge, y = 2.124 um, M4       from the south-
                                                                             west corner
========= ======== ========== ============ ================================= =================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. In the
shift mode the tester drives both clocks at 100 MHz. The core_clk tree is to
place every slice clock pin within 5% of the period (58.8 ps) of the top's
registers, allowing for the slice's own insertion delay, and ring_clk
within 250 ps. The routed top misses both (section 11). Port budgets count
from the mean clock arrival at the registers behind the port, so the
insertion delay cancels and only the balance error remains.

========
3 Resets
========

core_rst_n and ring_rst_n are asynchronous, active-low inputs, beside their
clocks. core_rst_n must stay low for at least four rising edges of core_clk
and ring_rst_n for at least three of ring_clk, and each clock must run while
its reset is low, because every flop has a synchronous
reset (no ASAP7 scan flop has an asynchronous one). The top synchronizes each
pin with two flops without reset (ciu_reset_sync). The pins are timed by a
set_max_delay of one period of their clock, with no hold check. At power-up
both resets are asserted, and they can be released in either order.

Edge F is the first edge of the domain's clock at which its synchronizer
samples the pin low, and edge R the first at which it samples it high again.
The cycle-by-cycle behaviour of every port is given in Sanukite-CIU Ports
and Registers, section 7. The summary below is what the requester, the
consumers and the ring master must know.

3.1 Core reset alone
--------------------

The top's core logic is in reset from edge F+2 to R+1, each slice's from
F+4 to R+3 (two register stages more: one beside the slice in the top, one
in the slice), and the top's logic that takes slice pulses (release merge,
issue credits, counters and the top's ring node) from F+2 to R+3. The state cleared and kept is listed below.

=============================== ==================================================
State                           After a core reset
=============================== ==================================================
input, decode, trunk and stage  valid flags cleared, so accepted beats and
registers, issue FIFOs          records not yet stored are discarded
slot flags (issued, arrived)    cleared, so every tag is free
stream state (head, next,       cleared, every stream empty
chunk index, ready)
write buffer, bypass register,  cleared, egr_valid 0 from the cycle after
egress FIFO, output register    edge F+4
deficits, stream turn, grant    cleared, tenant 0 first and stream 0 preferred
pointer
weights                         field 3 (weight 4) in every tenant
issue credits                   full (8 per slice)
release queue                   empty, 66 entries free and 8 credits of the
                                top's FIFO held in each slice
release merge                   FIFOs empty, priority from slice 0
counters and holding register   0
ring nodes, core side           core_ready 0; accesses to core registers are
                                answered with error = 1
SRAM contents                   kept; the stream table is not read for an empty
                                stream, and a link entry is read only behind a
                                link_valid flag, which FIFO entry clears
ring master, ring sides         kept, the ring keeps running
=============================== ==================================================

cpl_ready and iss_ready are 0 from the cycle after edge F+1 and return to 1
in the cycle after edge R+5, so the first transfer after the reset is at
edge R+6. A chunk transferred on an egress port by edge F+4 is a correct
chunk of its stream. A slot whose last chunk has not left by then is cut
short without egr_last, and its tag is not released.

The requester must take every tag as free after the reset, apart from the
rule on outstanding completions in section 4.2. It must not expect a
release for any record accepted before the reset. Each consumer drops a slot
left without its last chunk. Software writes the weights again, because they
return to 4, and expects every counter to read 0.

3.2 Ring reset alone
--------------------

A ring reset clears the ring master and the ring side of every node (held
flit, request and response state, in_ready and out_valid). Core state,
weights, counters and traffic are not affected. ring_in_ready is 0 from the
cycle after edge F+1 and 1 again from the cycle after edge R+2, so the first
flit after the reset is taken at edge R+3, counted in ring_clk edges. An
access in flight is lost and no response is sent. The core side of its
handshake returns to idle when the request falls.

The ring master's owner must not wait for the response to an access that
was in flight, and issues it again after the reset. A write in flight may or
may not have taken effect, so it is written again.

=========================
4 Requester and consumers
=========================

4.1 Connections
---------------

The DMA read requester connects to the cpl_*, iss_* and rel_* ports, all on
the notch's west edge between y = 188.3 and 266.4 um in T10 (Specification,
section 5.9). Consumer pipeline k connects to egress port k, on the south
edge below slices 0 to 3 and on the west edge beside slices 4 to 7. The
unit uses egr_ready in the cycle in which it arrives, so a consumer may drive
it from logic as long as it meets the 590 ps budget. Bit 7k+6 of egr_tenant
is always 0.

4.2 Requester rules
-------------------

The requester keeps the rules of Sanukite-CIU Ports and Registers, section
6. The ones below decide correctness across a core reset.

* A completion is presented no earlier than the cycle after its issue record
  is accepted.
* A tag is issued again only after it has appeared on rel_tag, from the
  cycle after. The release can come before the slot's last chunk has left
  the egress port.
* After a core reset, a tag whose completion was outstanding at the reset is
  issued again only once that old completion has returned or can no longer
  return. The old completion has returned when it was accepted at the
  completion port in the same cycle as the new record or earlier.
* Released tags have no ready and are taken in every cycle.
* The tenant field is below 48.

The protocol models (make model) found the race behind the third rule: a
tag reissued while its old completion is still on its way gets the old beat
as the new record's data (fault reuse_while_beat_in_flight of the pipeline
model). An old beat accepted in the same cycle as the new record or earlier
is dropped before the new record marks the slot issued, because the issue
path reaches its FIFO entry (edge 6) one edge after the completion path
reaches the drop check (edge 5). Both paths pass a stage register per slice
(section 5), so the issue path stays one edge longer. The bench covers it
with old completions taken in the cycle of their new records and one cycle
before (+test=core_reset).

=================
5 Completion path
=================

A beat passes the registers below, counted from the edge that captures it at
the pins. The stage at edge 4 is a top register per slice (g_stage[k] in
ciu_top), which is to stand within about one slice pitch of the slice's
inbound pins.

==== ============================================================= ===========
Edge Register                                                      Place
==== ============================================================= ===========
1    input register                                                top, notch
2    decode, one-hot slice valid from tag[10:8]                    top, elbow
3    trunk register, one copy per leg                              top, spine
4    stage register, one per slice                                 top, beside
                                                                   each slice
5    slice input register and drop check                           slice
6    acceptance: bank write or write buffer, flags, bypass capture slice
7    grant                                                         slice
8    bank address, or bypass data selected                         slice
9    chunk in the egress FIFO                                      slice
10   egress output register                                        slice
==== ============================================================= ===========

A beat whose stream head is waiting, and whose tenant alone is eligible,
leaves as the first chunk 10 cycles after it was on the pins, against the
specification's bound of 12. Every slice keeps the same latency, because
every slice gets the stage. The top's sign-off bench check on the staged RTL
(commit c6cc7c2) measured 10 cycles in every slice, as recorded in the
Sanukite-CIU Design Review, section Stage register per slice. Every timing
figure of sections 6 and 7 predates the stage.

==================
6 Top port budgets
==================

Every top port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load
(flow/ciu_top.sdc and the top's sign-off configuration), counted from the
mean clock arrival at the registers behind the port. The budget below is the
time left to the chip outside the unit.

============================ ========= ======== ======= =============================
Ports                        Direction Clock    Budget  Note
============================ ========= ======== ======= =============================
cpl_valid, cpl_header,       in        core_clk 470 ps
cpl_data, iss_valid,
iss_record
cpl_ready, iss_ready         out       core_clk 530 ps  registered
rel_valid, rel_tag           out       core_clk 530 ps
egr_valid, egr_data,         out       core_clk 590 ps
egr_tenant, egr_stream,
egr_last, egr_bytes
egr_ready                    in        core_clk 590 ps  loads the output register
ring_in_valid, ring_in_data, in        ring_clk 2.5 ns
ring_out_ready
ring_in_ready,               out       ring_clk 2.5 ns
ring_out_valid,
ring_out_data
scan_in, scan_out            both      chain's  100 ps  func mode only, ports held
                                       clock            still
core_rst_n, ring_rst_n       in        own      one     set_max_delay, no hold
                                       clock    period
every port, shift mode       both      both     4 ns    40% of the 10 ns period
============================ ========= ======== ======= =============================

The minimum delay is 0 on every port. In T10's sign-off the top's output
hold misses by 85.3 ps at SS (egr_stream), so a consumer must add hold
margin until the ECO has run.

=======================================
7 Slice budgets: the partition contract
=======================================

flow/ciu_slice_budget.sdc is the contract between the levels. It gives each
slice port the delay outside the slice, counted from the mean clock arrival
at the slice's registers. The slice is closed against it on its own, and
the top must deliver every slice port within it in all eight placed
contexts. Both sign-off configurations carry the same figures as their port
budgets.

7.1 Derivation
--------------

In the func mode each budget leaves the slice the period less the setup
uncertainty and the outside delay.

::

    inside = period - uncertainty - outside
    core_clk ports:  1,176 - 35 -   700 =   441 ps
    ring_clk ports:  5,000 - 35 - 2,500 = 2,465 ps
    shift mode:     10,000 - 35 - 4,000 = 5,965 ps

The outside delays were set before the top existed, from a repeated-wire
estimate at SS (Specification, section 6). The table below sets each group's
budget against the top's side as the flat run measured it (check-budgets on
the sign-off outputs of S23 and T10, func mode at SS, runs/flat_timing.rst).
The measured figure is the latest arrival at the slice's first cell, or the
earliest required time at its last cell, against the slice's mean clock
arrival, over all eight slices.

======== ================================== ======= ====== ================ ============
Group    Ports                              Outside Inside Measured outside Worst slice
                                            (ps)    (ps)   (ps)
======== ================================== ======= ====== ================ ============
inbound  cpl_valid, cpl_slot, cpl_data,     700     441    527 to 1,203     u_slice7
         iss_*, rel_credit, core_rst
outbound cpl_drop, iss_credit, iss_drop,    700     441    412 to 957       u_slice7
         rel_valid, rel_slot
egress   egr_valid, egr_data, egr_tenant,   700     441    547 to 718       u_slice6
         egr_stream, egr_last, egr_bytes
ready    egr_ready                          700     441    646 to 726       u_slice0
ring     ring_in_*, ring_out_*, ring_rst    2,500   2,465  758 to 1,842     u_slice3
scan     scan_in[0:10], scan_out[0:10]      700     441    488 to 995       u_slice7
scan     scan_in[11], scan_out[11]          2,500   2,465  460 to 1,232     u_slice7
shift    every port                         4,000   5,965  up to 5,132      u_slice7
======== ================================== ======= ====== ================ ============

The inbound group shows where the estimate failed. The west trunk register
(SDFHx1) has 84 ps from clock to output at SS against the 70 ps assumed,
and the path to slice 7's cpl_data leaves the last top repeater with a slew
of 494 ps, so the top's side is 1,203 ps against the 458 ps estimated. The
ring budget holds with 658 ps to spare, and the egress and ready groups miss
by 18 and 26 ps.

7.2 Status
----------

One set of budgets does not hold today in all eight placed contexts. The
last check-budgets run (runs/flat_timing.rst and runs/flat/check-budgets.txt,
on the sign-off outputs of S23 and T10) found 2,643 faults. At SS in func
the worst input setup margin is -503 ps (u_slice7, cpl_data[134]) and the
worst output hold margin -94 ps (u_slice1, rel_slot[6]). The inbound and
outbound groups of the slices far from the elbow (u_slice2, u_slice3 and
u_slice5 to u_slice7) miss setup, the outbound pulses of u_slice0 and
u_slice1 miss hold, and in the shift mode every slice's scan ports miss
their 4 ns by up to 1,132 ps, although flat shift setup has +4,399.5 ps.

The stage register of section 5 is to bring every slice's completion and
issue inputs within about one slice pitch of a top register. The budget
figures above predate it. The stage does not address rel_credit, which
still runs about 700 um from the spine into slice 7, the outbound pulses,
or the scan and hold misses. core_rst now has a stage register beside each
slice as well (commit de39fe9), not yet measured by check-budgets. The setup misses of these
ports in the same check-budgets run are listed below.

============ ===== ============ ==========================================
Port         Dir   Miss (ps)    Slice
============ ===== ============ ==========================================
rel_credit   in    212.4        u_slice7
core_rst     in    114.6        u_slice7, also u_slice3 (53.3) and
                                u_slice6 (38.1)
rel_valid    out   256.9        u_slice7
cpl_drop     out   220.1        u_slice7
iss_credit   out   193.9        u_slice7
iss_drop     out   122.2        u_slice7
rel_slot     out   49.9         u_slice7
============ ===== ============ ==========================================

A register on rel_credit or iss_credit would lengthen a credit loop, so
none has been added. The one on core_rst moves every slice reset edge of
Sanukite-CIU Ports and Registers, section 7, by one edge (section 3.1).

====================
8 Floorplan and pins
====================

The top is 674.028 x 855.360 um less the notch, with a spine of 28.080 um,
on a slice abstract of 155.196 x 155.520 um (floorplan report of run T20;
the Specification, section 5.4, derives the spine). The positions of the slices, channels, spine and
strips, the slice's SRAMs, and every pin group with its side, layer and
span are generated from the databases into the Specification, sections 5.8
and 5.9 (make plan-tables).

The notch is a keep-out of 479.952 x 660.960 um from (194.076, 194.400) um
to the die's north-east corner. The top places no rows, cells or wires in
it, and carries an obstruction over it on every routing layer (M1 to M9 and
Pad), so the transaction layer may use all of it. The top's core keeps
1.08 um from the notch edges. The unit's pins toward the transaction layer
sit on the notch's west edge, at x = 194.076 um.

=======
9 Power
=======

The supply pins and the share of the static IR drop limit of each level are
listed below. The drops of the two levels add at a slice's cells, so the
3% per rail allowed for the unit is split as 1% for the top and 2% for each
slice. The figures are those of the sign-off command's static analysis,
with ideal supplies at the level's own pins.

======= ==================== ============ ====== =================================
Level   Supply pins          Grid         Share  Static drop measured
======= ==================== ============ ====== =================================
slice   VDD, VSS: 52 M5      M1 and M2    2%     0.32% VDD (2.26 mV),
        straps each, 0.12 um rails, M5           0.16% VSS (S23 sign-off),
        at 2.976 um pitch    straps              passes
top     VDD, VSS: 31 M9      M5 cut back  1%     3.88% VDD, 3.50% VSS (T10
        straps each, 1.6 um  round the           sign-off), fails
        at 21.6 um pitch     slices, M8,
                             M9
======= ==================== ============ ====== =================================

The top's worst drop lies at the spine's clock buffers, fed from the 31 M9
pin shapes of each supply. The slice's M5 straps are reached from the top's
M8 through stacked vias. Both analyses take the SRAM power as 4 mW per
fakeram_256x128 and 1.5 mW per smaller macro, so they are estimates.

=======
10 Scan
=======

Scan is full, with SDFHx1 flops and every clock gate opened by scan_en. The
scan ports sit on the west edge beside the ring ports. In the shift mode
scan_en and scan_mode are 1 and both clocks run at 10 ns. Bit 12k+j of
scan_in and scan_out is chain j of slice k, wired straight through the top,
and bits 96 to 103 are the top's own chains. No chain crosses a clock
domain. The chains below are those stitched in the placed databases of S33
and T26 (their chain tables, scan_chains.tsv in each level's build folder).

============== ========================= ======== ==============
Top scan bits  Chains                    Clock    Flops a chain
============== ========================= ======== ==============
12k to 12k+10  slice k, chains 0 to 10   core_clk 719 to 721
12k+11         slice k, chain 11         ring_clk 121
96, 97, 99,    top                       core_clk 1,265
102
98, 100, 101   top                       core_clk 1,264
103            top                       ring_clk 87
============== ========================= ======== ==============

The longest chain has 1,265 flops, on the top, so one load of the unit
takes 1,265 shift cycles (12.65 us at 100 MHz). A shift simulation through
every chain of each level is run by make check-scan-slice and make
check-scan-top.

=========================
11 Memories and estimates
=========================

The completion banks (fakeram_256x128), the link table (fakeram7_256x32)
and the stream table (fakeram7_128x64) have one typical Liberty view, which
is used at every corner. Their cell delays are derated by 10% (0.90 early,
1.10 late) in place of the 5% of the standard cells, in both levels' SDC.
Every timing figure through an SRAM is therefore an estimate, and so are the
SRAM power and the IR drop that uses it. The SRAMs have no layout, so DRC and
LVS inside them are not checked.

The following rest on estimates or are open.

* The top's timing rests on the views of S33's routed slice before its
  ECO, written one corner a session on the slice's sign-off parasitics
  (core_clk insertion 343.8 ps at SS and 243.0 ps at FF). S33's final
  slice passes every sign-off check but setup, which misses by 52.6 ps at
  SS, and the clock slew of two pins at TT (86.8 ps against 60 ps). The
  top of run T26 is built on those views; it has not been signed off.
* The top's clock trees are balanced on estimated wires in the tree stage
  and again on extracted wires in the first ECO. On the previous RTL, two
  ECO passes (run T24g) passed the sign-off clocks check: port registers
  within 39.9 ps of their mean at SS against 58.8 ps, and clock slew
  42.8 ps at TT against 60 ps. No ECO has run on T26.
* On the previous RTL, T24g met hold at SS and TT, missed it by 13.5 ps at
  FF on 3 endpoints and setup by 6.2 ps at SS on one endpoint, all within
  the top's counters, and its route left 9 violations, two of them shorts.
  The drc check passed on T24, T24e, T24f and T24g.
* The flat checks have not been run on T26 with S33. On T24g with S31,
  flat setup missed by 123.9 ps at SS (rel_valid out of slice 7 into the
  release merge), flat hold by 25.1 ps at SS and 57.4 ps at FF at the
  slice boundaries, and check-budgets found 12,074 faults
  (runs/flat_timing.rst, section T24g and S31).
* Flat timing on T24's and S31's sign-off outputs misses setup by 111.0 ps
  at SS in func, from egr_ready[4] to a credit register in u_slice4: the
  input delay counts from a register clock pin inside a slice, and no
  reconvergence credit applies between that pin and the capturing
  register. Flat hold misses by 32.0 ps at SS and 63.2 ps at FF
  (runs/flat_timing.rst).
* The stage register of section 5 is in the RTL on both paths. T24 placed
  and routed it, and no reset or completion path into a far slice is among
  its sign-off misses; check-budgets has not passed in all eight contexts
  (runs/flat_timing.rst).
