#########################################
Run record: slice from placement to GDS
#########################################

These runs took the slice of the S12 floorplan through scan stitching, the
clock trees, global and detailed routing, the ECO stage and fill. They used
make slice-place, slice-cts, slice-grt, slice-route and slice-eco with six or
eight threads and the slow and fast corners loaded. Timing after detailed
routing comes from OpenRCX with the kit's rules file, and the SRAMs have
typical views only, so every figure is an estimate until sign-off reads it.

Scan stitching
==============

flow/scripts/scan_stitch.tcl runs after global placement. It cuts each
clock's scan flops into strips of equal count and walks each strip as a
snake in 5 um bands, and every synchronizer's second stage is put right
behind its first (found by structure, since synthesis names the second stage
after the register it feeds). The summary is build/ciu_slice/reports/
scan_chains.txt:

=====  ========  =======  ==========================
Chain  Clock     Flops    Wire between flops (um)
=====  ========  =======  ==========================
0-10   core_clk  638-639  1,262 to 1,774
11     ring_clk  121      274
=====  ========  =======  ==========================

The kit's SDFH has QN only, so each stage inverts. Synthesis had tied
scan_out low through tie cells, which the stitching replaces with a port
buffer. The shift simulation (make check-scan-slice) passes through all
twelve chains.

Clock tree and global route (commit 8ba2ce1)
============================================

=====  =========================================  ============  ==================  ========
Run    Stage and change                           Setup (ps)    Hold SS / FF (ps)   Overflow
=====  =========================================  ============  ==================  ========
S13    placed with stitched chains                +0.6          +10.9 / -           -
S14    clock tree, repair                         +3.9          +24.8 / +7.8        -
S15    global route, resistance-aware, no repair  -14.3         +2.6 / -16.0        0
S16    global route without resistance awareness  -134.0        -140.5 / -141.7     0
S17    detailed route of S15, extracted           +131.8        -41.8 / -48.6       0 DRC
=====  =========================================  ============  ==================  ========

Hold repair in the tree stage added 5,426 buffers, for shift paths between
neighbouring flops of a chain (1,178 on SI pins), the bank write data
(493 on wd_in) and flop data inputs. Repair after the global route stopped
twice with GRT-0183 (heap underflow in the 3D maze router) at repair's first
new buffer, with and without the incremental mode. Without resistance-aware
layer assignment the route read 120 ps worse (S16), so the assignment stays
and all repair after the tree moves to the ECO stage on the routed database,
whose session routes without it.

The detailed route of S15 took 2,127 s on eight threads (10.5 GB), starting
from 23,387 violations and reaching 0 in the 17th iteration, with 408,193 um
of wire and 593,991 vias. Extracted, setup gains 146 ps and the core clock's
mean insertion falls from 378 ps (estimated at M5) to 241 ps. The gated
branches gain less than the free ones, so hold moves the other way: -48.6 ps
at FF with a total of -17.2 ns, which the ECO stage repairs.

Worst path after the global route
=================================

S15's worst path (-14.3 ps) ran from the completion's slot register through
a 450 ps fanout tree of beat_slot and the 128-way head compare into the
enable of the bypass register's clock gate, whose clock arrived 160 ps
before the registers' (194 against 357 ps). Commit 46d7ad4 loads the bypass
data register on every accepted beat while it is free and keeps the compare
for bypass_valid alone. The same commit resets egr_stream and egr_last,
which the four-state check found unknown after reset.

Second pass on the RTL of commit 3c0c685
========================================

Commit 3c0c685 restores the bypass and egress change of 46d7ad4, which the
first sign-off run of the routed slice (S17 filled, without the ECO) called
for: its worst setup path, -49.7 ps at SS in func, ended on the bypass
register's clock-gate enable, and check-xprop found egr_stream and egr_last
unknown after reset. On this RTL check-xprop passes on both levels (9 of 9
control outputs known after reset). The whole slice was built again from
synthesis with make slice-place, slice-cts, slice-grt and slice-route on
eight threads; the build folder had been lost with the machine.

=====  ===================================================  ==========  ==================  ========
Run    Stage and change                                     Setup (ps)  Hold SS / FF (ps)   Overflow
=====  ===================================================  ==========  ==================  ========
S18    placed, trial route of 10 iterations                 +5.6        +10.9 / -           11
S19    clock tree, repair                                   -2.2        +22.1 / +9.2        -
S20    global route, 0.25 of the tracks held back           -           -                   403
S21    global route, 0.15 held back, -allow_congestion      -228.2      -14.6 / -54.9       2
=====  ===================================================  ==========  ==================  ========

S20 overflowed by one to three tracks a cell in a band at the north edge
(y above 147 um, x 100 to 117 um), where the nets of the inbound pins
(cpl_data among them) run along the edge to their port buffers; the route
stopped with GRT-0116 after 50 iterations (757 s), as the route of 46d7ad4
had in the first pass (413 at 0.25). Two trials that kept all tracks in a
10 or 12 um band at the north edge (set_global_routing_region_adjustment
0.0) reported six times the resources and 3,025 and 8,795 overflows, so the
region command did not do what was meant, and they were dropped. Holding
back 0.15 of the tracks everywhere (S21) left two overflows, which the
detailed router is left to clear (SLICE_GRT_ADJUSTMENT, flow/route.mk).

S21's estimate is far worse than S15's: its worst path runs from the bypass
register's stream field through the grant logic, with one 92 ps wire of
277 ps slew between two placement buffers, and the total negative slack is
-174 ns. Whether this is the estimate of detoured global routes or real is
read after detailed routing and extraction below.

The detailed route of S21 (make slice-route, eight threads) began with
36,456 violations and stood at 3,434 after its twelfth iteration, about 70
minutes in, falling by 50 to 100 an iteration; the first pass's route had
reached 0 in its 17th. It was still running when this record was written,
so there is no routed database, GDS or sign-off run of the frozen RTL yet.

The picture runs/ciu_slice_route.png was then of the first pass's routed
slice (S17, commit 8ba2ce1); it is now of S23 (below).

Third pass: pins three tracks apart, leaf buffers at their registers
====================================================================

The build folder was lost again with the machine, so the slice was built
once more from synthesis on the frozen RTL (commit 3c0c685) on eight
threads. S18 was repeated first and gave the same figures (+5.6 ps placed,
+10.9 ps hold), which shows that the flow repeats at a fixed thread count.

S20's overflow lay where the pin placer had packed the completion data pins
into 17 um of the north edge, every other M3 track taken. S22 places the
pins at least three tracks apart (flow/scripts/global_place.tcl), in the
same region, and was judged at global route beside a repeat of S21 that
was stopped once S22's route had ended.

=====  ==============================================  ==========  ==================  ========  ==============
Run    Stage and change                                Setup (ps)  Hold SS / FF (ps)   Overflow  Clock slew max
=====  ==============================================  ==========  ==================  ========  ==============
S22    placed, pins three tracks apart                 -3.0        +10.8 / -           -         -
S22    clock tree, repair                              +2.2        +28.2 / +7.7        -         67.3
S22    global route, 0.15 held back                    -45.7       +16.4 / -19.8       0         146.1
S23    S22 with leaf buffers moved, clock tree         +1.5        +21.1 / +7.8        -         31.3
S23    global route                                    -52.1       +13.4 / -16.7       0         72.1
=====  ==============================================  ==========  ==================  ========  ==============

Setup and hold are at SS and FF from the stage summaries
(build/ciu_slice/reports/6_1_cts_summary.txt and 6_2_grt_summary.txt);
clock slew is the worst register clock pin at either corner, in ps. With the
pins spread the route has no overflow, where S21 had two at the same
setting, and its estimate is -45.7 ps against S21's -228.2 ps (TNS -5.6 ns
against -174 ns): S21's long detours at the north edge were the cause.

S22's worst clock pins were the bypass data registers, behind the bypass
register's clock gate, at 146 ps. Read in the database, their leaf buffer
stood at x = 55 um beside the gate while its 16 registers lay at x = 95 to
98 um, 40 um away, because that gate's registers lie in two groups. The
tree stage now moves every leaf buffer that stands more than 10 um from
the middle of its registers to that middle before legalization (21 moved
in S23), and the worst clock pin fell to 31.3 ps after the tree and 72.1
ps at global route.

The detailed route of S23 (make slice-route, eight threads) fell from
31,092 violations to 535 in 14 iterations, about 80 minutes in, and then
stood (536, 509, 442), each iteration taking 7 to 18 minutes on about one
core; an unbounded run rose to 2,425 in its 18th iteration and was stopped.
The hotspots at the tenth iteration were at the north-west corner of the
first completion bank (x 50 to 60 um, y 100 to 120 um), where that bank's
pin edge meets the logic above it, and at the north edge (x 100 to 120 um);
most were end-of-line keep-outs and shorts on M2 to M4. The stage now stops
after its 17th iteration (SLICE_ROUTE_END_ITER = 16), and S23 was routed
so: 442 violations are left in the routed database, which was filled and
streamed to GDS (make slice-gds) and whose views were written from the
final database, one session a corner.

The route stage's own extraction with the kit's rules read setup +134.8 ps
at SS, hold -24.4 ps at SS and -16.7 ps at FF (TNS -1.2 ns at FF), with the
worst clock pin at 16.7 ps (build/ciu_slice/reports/6_3_route_summary.txt).

runs/ciu_slice_route.png is now S23's routed slice, drawn from its GDS by
flow/scripts/routed_image.py with M3 to M5 in colour.

Fourth pass: chunk columns beside the banks (S24)
=================================================

S23's detailed route stopped at 442 violations, most at bank 0's
north-west pin corner and along the north edge. The placement picture
showed every 512-bit completion register and write-buffer bit in the band
above the banks, so the data of banks 1 to 3 crossed that band from west to
east, while the banks block M1 to M4 below it. Each 128-bit chunk k is
written only to bank k, so the flow now places chunk k's data where bank k
takes it (commit 28e1b23):

* the pins cpl_data[128k+127:128k] stand on the north edge above bank k's
  pin face, 14.4 um wide, and the other inbound pins between chunks 0 and 1
  (pins_slice.tcl);
* the input register bit, the write-buffer bit and the write-data select of
  bit i sit in the row of bank k's write-data pin wd_in[i], outward from the
  bank's halo, fixed through global placement and released for repair
  (chunk_columns.tcl, 1,536 cells).

The RTL is the frozen RTL with the weight table's read registers loaded on
reg_valid (commit 36a71b7), built again from synthesis.

=====  ==============================================  ==========  ==================  ========  ==============
Run    Stage and change                                Setup (ps)  Hold SS / FF (ps)   Overflow  Clock slew max
=====  ==============================================  ==========  ==================  ========  ==============
S24    placed, chunk columns                           -1.3        +14.5 / -           0 trial   -
S24    clock tree, repair                              +3.1        +16.8 / +9.1        -         55.7
S24    global route                                    -51.8       +13.2 / -26.7       0         64.0
=====  ==============================================  ==========  ==================  ========  ==============

The trial route at placement needed 463,723 um of wire with no overflow.
The global route estimate is no better than S23's (-52.1 ps), but the
detailed route (make slice-route, eight threads, SLICE_ROUTE_END_ITER = 16)
fell from 1,101 violations after its first iteration to 36 after the
fifth, 8 after the twelfth, and ended at 8 after 2,306 s, against S23's
442 after 6,932 s. The eight left are shorts and spacing on M2 to M4 at x
97.2 to 97.5 um, y 66 to 88 um, where bank 1's column of chunk registers
meets a supply strap.

A sign-off run of the routed database for its parasitics (signoff run
--only corners,parasitics,slack) read, before any ECO:

::

    fail setup/func/SS: -0.090213 ns (at least 0), u_dwrr.egress_credits[2]$_SDFF_PP1_/QN to refill_request_slot[5]$_DFF_P_/D; 772 of 14898 endpoints miss, by 18.45 ns in all
    fail hold/func/FF: -0.032353 ns (at least 0), u_cbuf.buffer_data[291]$_DFF_P_/QN to u_cbuf.buffer_data[292]$_DFF_P_/SI; 143 of 14895 endpoints miss, by 0.8575 ns in all

Setup at sign-off is thus -90.2 ps against S23's -154.5 ps: S23's
detours around its congested corner cost about 64 ps. The worst path
still runs through the grant loop, 36 stages from a DWRR credit register
to the refill slot register. Its parts, read from the sign-off report, are
listed below against the period of 1,176 ps.

======================================================  ========
Part of the path                                        ps
======================================================  ========
data path, 32 stages with clock-to-output               940.0
four buffers across the slice (place9371 to place9359)  245.1
launch clock later than capture (309.0 against 265.7)   43.3
uncertainty 35.0, less 20.8 of reconvergence            14.2
setup                                                   23.5
sum, against 1,176                                      1,266.1
======================================================  ========

Without the four buffers, which carry the DWRR credit term across the
slice to the refill logic, the path would need about 1,021 ps, so its miss
lies in that one long wire: the DWRR registers and the refill slot logic
are placed apart. Sizing on the routed database (the ECO) can shorten the
chain only a little; placing the two ends together, or a register in the
grant loop, is the fix if the ECO leaves more than about 30 ps.

ECO on sign-off's parasitics (S24)
==================================

make slice-eco with SLICE_ECO_SPEF_DIR naming the sign-off run's
parasitics (build/signoff/ciu_slice_routed/parasitics) read S24's routed
database with sign-off's SS and FF parasitics, repaired, and routed again.
Its first three runs stopped, each on a different tool limit, and each was
fixed in flow/scripts/eco.tcl:

* setup repair's rebuffering, and then slew repair after the resizing,
  stopped on a net whose global route reached fewer pins than the net has
  (RSZ-0074); slew repair now runs first and setup repair only sizes,
  swaps threshold voltage and swaps pins;
* the detailed route of the changed nets around the old wires stopped in
  its third iteration on a pin of an untouched flop without an access
  point (DRT-1231); the slice's ECO now routes every signal wire again from
  the guides (SLICE_ECO_REROUTE = all), bounded as the route stage is;
* after that route ended at 13 violations, the placement check failed
  (DPL-0033): upsized cells keep their names and had been locked with the
  unchanged ones; the lock now also needs the master unchanged.

The fourth run added 685 hold buffers, changed 2,364 nets and ended its
detailed route at 24 violations after 2,960 s (28,121 after the first
iteration, 214 after the fourth). Its own figures, with sign-off's
parasitics on the unchanged nets and none on the new ones, are listed below
(build/ciu_slice/reports/6_4_eco_summary.txt).

=================================  ================  ================
Figure                             before the ECO    after the repair
=================================  ================  ================
setup WNS, SS                      -90.2 ps          +0.1 ps
hold WNS, SS / FF                  -14.1 / -32.4 ps  +18.4 / +10.0 ps
=================================  ================  ================

The stage's report after the route repeats the second column exactly,
because the kit's extraction did not replace the parasitics that had been
read; it is no figure of the routed result.

The ECO's database was then filled (make slice-final with
SLICE_FINAL_SOURCE = 6_4_eco) and its timing signed off alone (signoff run
--only corners,parasitics,slack,clocks,electrical, out folder
build/signoff/ciu_slice_eco); its GDS was not streamed and no other check
ran on it.

::

    fail setup/func/SS: -0.13034 ns (at least 0), u_dwrr.egress_credits[2]$_SDFF_PP1_/QN to grant_chunk[0]$_DFF_P_/D; 875 of 14898 endpoints miss, by 17.24 ns in all
    fail hold/func/FF: -0.012372 ns (at least 0), cpl_data[398] to beat_data[398]$_DFF_P_/D; 6 of 14895 endpoints miss, by 0.04503 ns in all
    fail slew/func/SS: 22 pins over; worst eco_hold_37815743/A 0.343 ns (at most 0.32), u_ready_tracker.next_state[24]$_DFFE_PP_/SE 0.3404 ns (at most 0.32)
    fail slew/func/TT: 68.524 ps (at most 60), beat_slot[7]$_DFF_P_/CLK; 1 of 7141 pins over

=====================================  ==============  ==============
Sign-off figure                        S24, no ECO     S24 with ECO
=====================================  ==============  ==============
setup WNS, SS                          -90.2 ps        -130.3 ps
setup endpoints missing                772             875
hold WNS, FF                           -32.4 ps (143)  -12.4 ps (6)
slew pins over 320 ps, SS              16, worst 410   22, worst 343
clock slew, worst pin at TT            69.4 ps         68.5 ps
detailed-route violations              8               24
=====================================  ==============  ==============

Hold is nearly repaired: the six pins left are completion data inputs,
whose hold the port budget sets. Setup came out 40 ps worse, because the
ECO routed every wire again and its sizing was judged with the old wires'
parasitics: the grant loop's long wires were routed anew. The ECO is
therefore not used for the final database; the next ECO should reroute
only the changed nets once the pin access failure (DRT-1231) is handled,
and repair setup on the new wires.

Fifth pass: the credit after the search (S25)
=============================================

S25 is commit 9dfd51d's slice RTL (the egress credit gates the grant loop's
result instead of every tenant's eligibility), built again from synthesis
on a new machine with the flow of the same commit: 40,128 cells after
synthesis (S24 39,789).

=====  ==============================================  ==========  ==================  ========  ==============
Run    Stage and change                                Setup (ps)  Hold SS / FF (ps)   Overflow  Clock slew max
=====  ==============================================  ==========  ==================  ========  ==============
S25    placed, credit after the search                 +1.8        +11.0 / -           0 trial   -
S25    clock tree, repair                              +2.8        +13.3 / +7.8        -         38.7
S25    global route                                    -29.7       +12.5 / -12.2       0         40.1
=====  ==============================================  ==========  ==================  ========  ==============

The detailed route (make slice-route, eight threads) fell from 28,913
violations after its first iteration to 59 after the twelfth and ended at
15 after 3,955 s. The 15 stand in two places, both under M5 supply straps
(read from the database around each marker):

* x 97.3 to 97.9 um, y 65.6 to 74.3 um, where bank 1's column of chunk
  registers ends: seven BUFx2 hold buffers of the flow's repair and two
  NAND2 cells sit side by side under the VDD strap at x 97.40 to 97.52 um;
* x 46.7 to 52.6 um, y 84.2 to 116.1 um, in the logic north of the banks,
  under the strap pairs at x 46.6 and 49.6 to 49.9 um.

The straps' via stacks to the rails take the M3 and M4 tracks over those
cells' pins. The ECO stage now pads the cells at each violation by two
sites on either side before it legalizes (commit 246b8d3).

A sign-off run of the routed database for its parasitics (signoff run
--only corners,parasitics,slack, out folder build/signoff/ciu_slice_routed)
read, before any ECO:

::

    fail setup/func/SS: -0.097559 ns (at least 0), bypass_stream[6]$_DFF_P_/QN to grant_last_bytes[1]$_DFF_P_/D; 740 of 14898 endpoints miss, by 13.45 ns in all
    fail hold/func/TT: -0.002667 ns (at least 0), bypass_data[121]$_DFF_P_/QN to u_cbuf.buffer_data[0]$_DFF_P_/SI; 2 of 14895 endpoints miss, by 0.004677 ns in all
    fail hold/func/FF: -0.014041 ns (at least 0), bypass_data[121]$_DFF_P_/QN to u_cbuf.buffer_data[0]$_DFF_P_/SI; 21 of 14895 endpoints miss, by 0.07969 ns in all

The credit chain is gone from the worst path, and hold improved (-32.4 to
-14.0 ps at FF, 143 to 21 endpoints), but setup is -97.6 ps (S24 -90.2):
the grant loop now starts at the bypass entry's stream register. Its
launch clock, behind the bypass clock gate, arrives at 312.2 ps against the
capture register's 254.8 ps (57 ps), and the path decodes the stream (a
NOR2, an AND3 and a buffer, 175 ps from the register's output) before the
tenant search. Commit 367fd91 holds the stream decoded, one line per
stream, on the ungated clock (run S26).

S25's ECO on sign-off's parasitics (make slice-eco, five threads, with
SLICE_ECO_SPEF_DIR naming the routed sign-off run's parasitics, commit
246b8d3's eco.tcl) added 454 hold buffers in four rounds (120 pins were
left for lack of setup slack), padded the 143 cells around the route's 15
violations, and routed again only the 1,932 changed nets, the nets of moved
cells and those of the 12,703 cells within 1 um of the 829 new, moved or
resized cells (17,264 nets). Its detailed route fell from 36,968 violations
after the first iteration to 17 after the thirteenth and ended at 1 after
6,490 s; no DRT-1231 stop. Its own timing figures repeat the ones after
repair with the old wires (setup 0.0 ps at SS, hold +3.9 ps at FF), because
the kit's extraction did not replace the parasitics that had been read;
they are no routed figure.

The ECO's database was then filled (SLICE_FINAL_SOURCE = 6_4_eco) and its
timing signed off alone (signoff run --only
corners,parasitics,slack,clocks,electrical, out folder
build/signoff/ciu_slice_eco); its GDS was not streamed and no other check
ran on it.

::

    fail setup/func/SS: -0.053475 ns (at least 0), u_dwrr.release_credits[1]$_SDFF_PP0_/QN to grant_last_bytes[1]$_DFF_P_/D; 206 of 14898 endpoints miss, by 2.483 ns in all
    fail hold/func/FF: -0.000204 ns (at least 0), cpl_data[398] to beat_data[398]$_DFF_P_/D; 1 of 14895 endpoints miss, by 0.000204 ns in all
    fail slew/func/SS: 13 pins over; worst egr_data[76]$_DFF_P_/SI 0.3746 ns (at most 0.32), _65133_/B 0.3304 ns (at most 0.32)

=====================================  ==============  ==============
Sign-off figure                        S25, no ECO     S25 with ECO
=====================================  ==============  ==============
setup WNS, SS                          -97.6 ps        -53.5 ps
setup endpoints missing                740             206
hold WNS, FF                           -14.0 ps (21)   -0.2 ps (1)
slew pins over 320 ps, SS              not run         13, worst 375
clock slew over 60 ps at TT            not run         none
detailed-route violations              15              1
=====================================  ==============  ==============

The clocks check passed on its own; the run failed it only for the pending
row of S24's clock pin, which was then removed.

Rerouting only the changed nets and their neighbours kept the repair's
gain at sign-off, where S24's all-net reroute had lost 40 ps. The worst
path now starts at the release credit register and ends in the same grant
loop; hold is short by 0.2 ps on one completion data input.

S26: the bypass stream as lines (commit 367fd91)
================================================

S26 is commit 367fd91's slice RTL with the flow of commit 246b8d3, in a
build root of its own, taken to global route only.

=====  ==============================================  ==========  ==================  ========  ==============
Run    Stage and change                                Setup (ps)  Hold SS / FF (ps)   Overflow  Clock slew max
=====  ==============================================  ==========  ==================  ========  ==============
S26    placed, bypass stream as one line per stream    +2.4        +11.0 / -           0 trial   -
S26    clock tree, repair                              +1.5        +11.2 / +4.8        -         -
S26    global route                                    -35.9       -19.5 / -18.9       0         45.3
=====  ==============================================  ==========  ==================  ========  ==============

Synthesis gave 39,501 cells (S25 40,128). At global route S26 reads
-35.9 ps against S25's -29.7 ps, so the change does not show at this
stage's estimate; whether it does at sign-off, where S25's worst path ran
through the decode, needs S26's detailed route and sign-off run.

S26's detailed route (make slice-route, eight threads, session seven) fell
from 9,095 violations after its first iteration to 806 after the fifth and
ended at 229 after 17 iterations and 7,466 s, against S25's 15 after
3,955 s. After the tenth, 313 of its 450 violations lay in x 95 to 100 um,
y 85 to 95 um, beside bank 1's column of chunk registers under the VDD
strap at x 97.4 um (M2 shorts and end-of-line keep-outs on M2 to M4). The
cells in x 94 to 101 um, y 84 to 96 um fill the box: 203 BUFx2, 194 of
them hold buffers of the flow's repair, 129 scan flops of beat_data,
buffer_data and the weight table. A count over the whole slice after the
global route gives 5,135 hold buffers; traced to their last load, 1,220
end at SRAM write-data pins, 976 at scan inputs, and the rest in the write
data's select gates (NAND2, OA21) and flop data pins. The SRAMs hold their
inputs for 50 ps at every corner (the memory view), and their clock
buffers, at the depth of a register leaf, arrive 20 ps after the
registers' mean (201.1 ps against 186.0 ps on the stage's own extraction).
S26 was not signed off and had no ECO; its RTL is superseded by commit
8415e47 (S27, S28).

S27 and S28: the release-credit register and the SRAMs' clock (commit 8415e47)
==============================================================================

S27 is commit 8415e47's slice RTL (release_nonzero as a register, one
buffer_valid copy per bank) from synthesis, on four threads, with the flow
of that commit. S28 is S27's placement with the SRAMs' clock buffers hung
three levels above the nearest register leaf (commit cf1541b) from the
tree stage on, on eight threads. Both are in build roots of their own.

=====  ==============================================  ==========  ==================  ========  ==========
Run    Stage and change                                Setup (ps)  Hold SS / FF (ps)   Overflow  Hold buffers
=====  ==============================================  ==========  ==================  ========  ==========
S27    placed                                          +2.3        +11.1 / -           -         -
S27    clock tree, repair (SRAMs at leaf depth)        +1.1        +18.4 / +5.1        -         5,775
S27    global route                                    -26.9       -20.5 / -21.8       0         -
S28    clock tree, repair (SRAMs three levels up)      -2.7        +20.4 / +3.8        -         3,481
S28    global route                                    -24.0       -24.7 / -26.8       0         -
=====  ==============================================  ==========  ==================  ========  ==========

Synthesis gave 39,413 cells with the four buffer_valid copies kept. On the
tree's estimate the SRAMs' clock pins arrive 36 ps before the registers'
mean at SS in S28 (285.6 against 321.3 ps), and 28 ps after it in S27
(343.3 against 315.5 ps). S27's detailed route was stopped after its first
iteration in favour of S28.

S28's detailed route (make slice-route, eight threads) fell from 25,903
violations after its first iteration to 802 after the fourth, 76 after
the sixth and 2 after the tenth, and ended at 1 after 4,195 s (S26: 229
after 7,466 s). The 76 left after the sixth iteration all stood in x 45
to 55 um, y 100 to 115 um, under the VDD and VSS strap pairs at x
46.6 and 49.6 um in the logic north of the banks; the last is an M3
spacing between a signal and VSS at (49.70, 112.30) um.

S28's routed database was filled and streamed (make slice-final
slice-gds, SLICE_FINAL_SOURCE = 6_3_route) and signed off whole before any
ECO (signoff run, six threads, out folder build/signoff/ciu_slice_routed;
runs/ciu_slice_signoff_s28.txt): SIGNOFF FAIL, 23 checks passed. drc (on
the deck's 52 drawn windows) and lvs failed only for S24's pending rows,
which were then removed, and record for the cell area (6,590.7 um2
against S24's 6,740.1). Open:

::

    fail rules/Metal_Spacing/M3: 1 in build/signoff/ciu_slice_routed/routing/violations.txt: VSS and _05614_ at 49.709 112.320 um
    fail setup/func/SS: -0.085851 ns (at least 0), release_credit$_SDFF_PP0_/QN to grant_slot[7]$_DFF_P_/D; 624 of 15084 endpoints miss, by 9.776 ns in all
    fail hold/func/FF: -0.028914 ns (at least 0), beat_data[129]$_DFF_P_/QN to u_egress.read_chunk[0]$_DFF_P_/SI; 78 of 15081 endpoints miss, by 0.5202 ns in all
    fail slew/func/SS: 25 pins over; worst stream_chunk[159]$_DFF_P_/SI 0.5481 ns (at most 0.32), _50338_/B 0.4918 ns (at most 0.32)

crossings, clocks, equiv, bench (16 of 16), coverage, gatesim, mutants,
power (46.0 mW) and ir passed. Setup at SS gained 11.7 ps on S25's routed
figure (-97.6 ps) and lost 62 ps between global route and sign-off (S25:
68 ps). The 624 failing endpoints start at the grant loop's shared terms
(read from sign-off's parasitics in a session of OpenROAD on the run's
sta.tcl, not committed): release_credit (162 endpoints, worst -85.9 ps),
grant_valid through the bank read term (244, -59.0 ps), beat_valid
(35, -71.9 ps), bank reads (3, -65.6 ps), beat_slot (142, -30.4 ps) and
link_stream (38, -28.6 ps). The worst path spends 150 ps fanning the
release term out to the 48 tenants, 536 ps in the eligibility (its first
gate slowed to 123 ps by the fanned-out slew) and the four find-first
searches, and 317 ps in the 96-way select of the granted stream's slot
(three OR4 levels and their wires), after 72 ps of clock-to-output; registering the release term has moved the path's start,
not its length. The remedy in reach of the RTL is to take the field
select out of the loop's cycle (register the one-hot pick, select in the
read stage), which changes the grant register's timing and has not been
written.

S28's ECO on sign-off's parasitics (make slice-eco, eight threads, with
SLICE_ECO_SPEF_DIR naming the routed run's parasitics, commit cf1541b's
eco.tcl with its 10% slew margin): setup repair by sizing and pin swaps
took its own estimate from -85.9 ps to 0.0 ps; 1,223 hold buffers went in
over four rounds (4 pins left for lack of setup slack); the 7 cells
around the route's one violation were padded; 2,791 nets changed, and the
wires of 18,933 nets (changed nets, moved cells' and those of the 14,738
cells within 1 um of the 1,525 new, moved or resized cells) were routed
again. The detailed route fell from 34,085 violations to 42 after its
eighth iteration, where it stood for two, and ended at 0 after 4,443 s.
The stage's own figures after the route repeat the pre-route ones
(parasitics not replaced) and are no routed figure. The ECO's database
has not been filled, streamed or signed off; a later make of the stage's
final with the ECO source rebuilt its stamp without the SPEF files and
started the ECO again, which was stopped, so its log and summary in the
build folder are no longer the run's.

The ECO's database was then filled and streamed (make slice-final
slice-gds, SLICE_FINAL_SOURCE = 6_4_eco; 4,260 lines of its netlist name
the ECO's hold buffers) and signed off for its timing, routing and lvs
(signoff run --only corners,parasitics,slack,clocks,electrical,routing,lvs,
twelve threads, out folder build/signoff/ciu_slice_eco); drc, ir and the
function checks were not run on it.

::

    fail setup/func/SS: -0.044048 ns (at least 0), u_cbuf.g_bank[3].buffer_valid_copy$_DFF_P_/QN to refill_request$_SDFF_PP0_/D; 176 of 15084 endpoints miss, by 1.947 ns in all

=====================================  ==============  ==============
Sign-off figure                        S28, no ECO     S28 with ECO
=====================================  ==============  ==============
setup WNS, SS                          -85.9 ps        -44.0 ps
setup endpoints missing                624             176
hold WNS, FF                           -28.9 ps (78)   met
slew pins over 320 ps, SS              25, worst 548   none
router violations (routing check)      1               0
lvs                                    passes          passes
=====================================  ==============  ==============

Hold and slew now pass at every corner, and the route is clean; the
electrical and routing checks failed only for their pending rows, which
were removed, and the clocks check passes. Setup still misses by 44.0 ps
on 176 endpoints: the worst path now starts at bank 3's buffer_valid copy
and runs through 29 gates and buffers to refill_request (1.03 ns from the
register's output); it was not traced gate by gate to the RTL.

Seventh pass: a per-search select (S29)
=======================================

The build caches of the sixth pass were lost with the machine, so every
run of this pass starts from synthesis. S29 is commit 354d6da's slice RTL,
in which ciu_dwrr selected the granted fields by each of its four searches'
results in parallel and then picked one of four words, so that the select
would not wait for the found-above and deficit choices. Yosys proved the
module equal to its former RTL (4,717 equivalence cells), and the bench
passed 16 of 16. S29 ran the committed flow (make signoff, eight threads,
clean checkout) up to its global route, where it was stopped.

=====================================  ==============  ==============
Figure (flow's own reports)            S28             S29
=====================================  ==============  ==============
cells after synthesis                  39,413          45,499
setup WNS at SS, clock tree            -               +5.7 ps
setup WNS at SS, global route          -24.0 ps        -97.7 ps
setup TNS at SS, global route          -0.70 ns        -6.76 ns
global-route overflow                  0               0
=====================================  ==============  ==============

The worst path at global route (beat_valid to grant_slot[3]) spends 343 ps
from the end of the search to the register. Synthesis mapped each
48-input select as a chain of OR4 and OR5 gates ordered by its own
estimate of the searches' arrival times, so the critical tenant passed
five levels rather than three; and the 6,086 added cells spread the grant
loop further. The change was taken back (commit 1e08036), and the slice
returns to S28's RTL.

S30: make signoff from a clean checkout
=======================================

S30 is make signoff (flow/signoff.sh, eight flow and six sign-off threads)
on a clean clone of commit 1e08036: S28's slice RTL, with the ECO's setup
repair working to a margin of 45 ps. Its slice part ran to its end; the top
part, which would have built the 19.44 um spine of that commit, was stopped
in its placement in favour of T20.

The slice repeated S28 figure for figure up to its routed sign-off: 39,413
cells, -24.0 ps and 0 overflow at global route, and at sign-off before the
ECO setup -85.9 ps at SS (624 endpoints) and hold -28.9 ps at FF. Its
detailed route took 2,627 s and ended at 1 violation.

The ECO, on that run's parasitics, took its own setup estimate to +45.4 ps
by resizing 1,088 cells (279 up, 809 to a faster threshold voltage) and
swapping 143 pins, added 1,224 hold buffers and changed 4,250 nets (S28:
2,791), and destroyed and rerouted the wires of 24,666 nets (S28: 18,933).
Its detailed route ended at 2 violations after 3,003 s. The whole sign-off
run with --record (build/signoff/ciu_slice of the clone) ended SIGNOFF
FAIL, with 24 checks passed, drc and ir among them:

::

    fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VSS and _32188_ at 49.709 112.303 um, VSS and net5509 at 49.709 111.240 um
    fail setup/func/SS: -0.090418 ns (at least 0), u_cbuf.g_bank[3].buffer_valid_copy$_DFF_P_/QN to grant_last_bytes[3]$_DFF_P_/D; 234 of 15084 endpoints miss, by 4.584 ns in all
    fail slew/func/SS: 6 pins over; worst _44922_/A 0.4058 ns (at most 0.32), _38669_/A2 0.3584 ns (at most 0.32)

=====================================  ==============  ==============
Sign-off figure                        S28 with ECO    S30 with ECO
=====================================  ==============  ==============
ECO's setup margin                     0               45 ps
ECO's own setup estimate               0.0 ps          +45.4 ps
setup WNS, SS                          -44.0 ps (176)  -90.4 ps (234)
hold WNS                               met             met (+7.0 ps)
slew pins over 320 ps, SS              none            6, worst 406 ps
router violations                      0               2
=====================================  ==============  ==============

The margin made the sign-off figure worse: the more cells the ECO resizes,
the more wires it reroutes, and the rerouted grant loop lost 136 ps against
the ECO's estimate (S28: 44 ps). The margin went back to 0 (commit
0c91148). Both router violations stand under the north band's strap pair
at x 49.6 um, where S28's route left its one.

S31: S30's routed slice with S28's ECO
======================================

S31 is S30's routed database and routed sign-off parasitics, copied to a
build folder of its own, repaired by the ECO without a setup margin
(SLICE_ECO_SETUP_MARGIN=0, as in S28 and commit 0c91148), filled, streamed
and signed off whole with --record (six threads). The ECO repeated S28's:
1,223 hold buffers (4 pins left for lack of setup slack), 2,791 changed
nets and 18,933 rerouted; its detailed route stood at 42 violations for two
iterations and ended at 0 after 2,984 s. The run ended SIGNOFF OPEN with 26
checks passed, among them routing, drc (3 of 3), lvs, electrical, clocks,
crossings, ir, bench (16 of 16), coverage, gatesim and mutants
(runs/ciu_slice_signoff_s31.txt):

::

    fail setup/func/SS: -0.044048 ns (at least 0), u_cbuf.g_bank[3].buffer_valid_copy$_DFF_P_/QN to refill_request$_SDFF_PP0_/D; 176 of 15084 endpoints miss, by 1.947 ns in all
    SIGNOFF OPEN ciu_slice (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is the only miss, as S28's ECO read it to the picosecond: the
flow repeats exactly at a fixed thread count. Hold passes at every corner
(+6.8 ps). Cell area is 6,684.6 um2, power 46.0 mW. runs/signoff.csv holds
this run's figures.

S32: granted fields selected after the grant (commits 5a65f4d to 9f873d8)
=========================================================================

S32 is the grant-loop change that S28's record asked for: the granted
stream's fields leave the loop's cycle. S28's global route spends 317 ps of
the worst path (u_cbuf.g_bank[3].buffer_valid_copy to grant_last_bytes[1])
in the 96-way field select after the tenant pick, which arrives at
1,126.6 ps against a required time of 1,419.1 ps.

Commit 5a65f4d registers, at the grant edge, the search's one-hot pick and
every tenant's offer (head, next, length[3:0] and chunk of the stream that
tenant_second chooses ahead of the search), and selects the grant fields
from them in the next cycle. The last, refill and bypass flags, which the
credit counter, the link table's port and the bypass register need at the
next edge, stay in the loop as one-bit selects. Every port carries the same
value in every cycle as before, so the latency stays 10 cycles. Commit
8d45979 then moved the late terms to the last select of each register
(grant and reload for the deficits, the grant for every stream register),
loaded the one-hot last grant a cycle late from the held pick, and loaded
the bypass entry's stream lines straight from the head hits. Commit 9f873d8
took the stream registers' form back. Each state passed the bench (16 of
16, egress 100%, latency 10) and the register invariants. Yosys proves the
ready tracker of 8d45979 equal to its former RTL (8,615 equivalence cells).
A bounded check of 8d45979's ciu_dwrr against its former RTL (SymbiYosys,
every input free after two reset cycles) found every output equal in its
first seven steps; an unbounded proof (abc pdr) did not end in 47 minutes.
Neither check is committed.

Each state ran from synthesis to global route in a build root of its own,
on four threads. S32a is S28's RTL (commit f949fea) and repeats S28's
figures exactly.

=====================================  ========  ========  ========  ========
Figure (flow's own reports)            S32a      S32b      S32c      S32d
=====================================  ========  ========  ========  ========
commit                                 f949fea   5a65f4d   8d45979   9f873d8
cells after synthesis                  39,413    42,721    43,128    42,490
setup WNS at SS, tree, before repair   -36.2     -34.6     -103.0    -60.0
setup TNS at SS, tree, before repair   -2.52 ns  -0.10 ns  -5.39 ns  -1.84 ns
setup WNS at SS, tree, after repair    -2.7      +6.9      +2.1      +4.2
setup WNS at SS, global route          -24.0     -45.9     -44.6     -37.5
setup TNS at SS, global route          -0.70 ns  -1.37 ns  -1.98 ns  -1.89 ns
failing endpoints, global route        102       147       152       200
hold WNS at SS / FF, global route      -24.7 /   -1.2 /    -1.7 /    -9.8 /
                                       -26.8     -7.5      -19.7     -17.7
global-route overflow                  0         0         0         0
cells at global route                  49,188    51,067    51,230    51,909
standard-cell area (um2)               6,690     7,162     7,221     7,291
=====================================  ========  ========  ========  ========

S32b's worst path ends at the one-hot last-grant register (-45.9 ps) and
the deficits follow (-28.3 ps). Both run through one net behind the
eligibility's OR tree, buffered to 111 loads at 1,182 ps, and then 85 ps of
wire; beat_slot to bypass_line (-23.6 ps) and the stream updates follow.
S32c's late selects cleared those, but forming every stream register with and without a grant
doubled the loads of beat_accept's head-hit terms:

::

    S32c  -44.6 ps  beat_slot[0] to stream_ready[71], through beat_accept (fanout 41 at 1,176 ps)
    S32d  -37.5 ps  grant_bypass to u_dwrr.release_credits[0]

S32d's worst path reaches the pick region at 1,024 ps and then spends
269 ps in the one-bit select of the granted stream's last flag (OA211,
AO21, OR3 and two OR4 across the tenants) before the credit counter. The
deficits (-26.7 ps), stream_ready (-25.0 ps) and the stream updates
(-24.0 ps) follow. The select's delay comes from its depth and the
tenants' spread across the slice, not from its width, so a one-bit select
costs about what the 25-bit one did, and any flag that the loop needs at
the next edge keeps one in the cycle. The 1,200 offer and pick flops
(+3,100 to +3,700 cells) spread the loop further: the grant reaches the
stream registers of S32c at about 1,335 ps.

No state came within reach of S32a at global route, so none was routed,
and the slice's RTL went back to S28's (commit b022578). What is left in
reach lies in the eligibility and the credit terms ahead of the search, not
after it.

S33: the slice with its release queue (commit 525787f)
======================================================

S33 is the slice RTL of commit 525787f, which adds a release queue of 96
entries to each slice, built from synthesis on a new machine with the flow
of commit 1edfe85 (eight flow threads). Synthesis gave 43,815 cells, 8,039
of them scan flops (S31: 39,407 and 7,140). The outline stays at S31's
155.196 x 155.520 um (SLICE_CORE_UM), where the netlist starts at 55.7%
utilization against the target of 53%. At 53% the die would have been
159.138 x 159.300 um (25,351 um2), above the die-area goal of 24,200 um2.

=====================================  ==============  ==============
Stage (flow's own figures, SS)         S31's route     S33
=====================================  ==============  ==============
placement, setup WNS                   -               -1.0 ps
tree stage after repair, setup / hold  -               +4.3 / +12.6 ps
global route, setup WNS                -24.0 ps (S28)  -56.4 ps
global route, hold WNS at FF           -26.8 ps (S28)  -32.4 ps
detailed route                         1 violation     0 after 8
                                       (S30)           iterations
                                                       (2,199 s)
sign-off before the ECO, setup SS      -85.9 ps (S30)  -73.0 ps (157)
sign-off before the ECO, hold FF       -28.9 ps (S30)  -44.0 ps (283)
=====================================  ==============  ==============

The routed sign-off (build/signoff/ciu_slice_routed, --only
corners,parasitics,slack) reads:

::

    fail setup/func/SS: -0.072987 ns (at least 0), u_cbuf.g_bank[3].buffer_valid_copy$_DFF_P_/QN to grant_slot[2]$_DFF_P_/D; 157 of 16694 endpoints miss, by 3.089 ns in all
    fail hold/func/FF: -0.044043 ns (at least 0), bypass_data[26]$_DFF_P_/QN to bypass_data[101]$_DFF_P_/SI; 283 of 16691 endpoints miss, by 0.9473 ns in all

The worst setup path is S31's, through the grant loop; no failing path in
the report runs through the release queue. The hold misses are scan paths
(SI pins), which the ECO repairs.

The ECO (make slice-eco on those parasitics, eight threads) resized 303
cells (114 up, 189 to a faster threshold voltage), swapped pins on 71,
added 1,464 hold buffers (S31: 1,223) and changed 3,250 nets. Its first
attempt stopped after 1,409 s in the second iteration of its detailed
route:

::

    [ERROR DRT-1231] Pin u_egress.entries\[106\]$_DFF_P_/SI does not have access point

The flop's scan input had lost its access to the new cells beside it.
Commit b003448 pads the cells named in SLICE_ECO_PAD_INSTANCES by two sites
before the ECO's legalization, as the cells around an earlier route's
violations already were, and names this flop. The second attempt routed to
0 violations in 8 iterations (1,533 s, 2,024 s for the stage).

The whole sign-off run with --record (build/signoff/ciu_slice, six
threads, 2,351 s; runs/ciu_slice_signoff_s33.txt) ended SIGNOFF FAIL with
26 checks passed, among them routing, drc, lvs, electrical, crossings, ir,
bench, coverage, gatesim, mutants and goals (die area 24,136 um2):

::

    fail setup/func/SS: -0.052584 ns (at least 0), u_cbuf.g_bank[3].buffer_valid_copy$_DFF_P_/QN to grant_slot[0]$_DFF_P_/D; 65 of 16694 endpoints miss, by 1.036 ns in all
    fail slew/func/TT: 86.764 ps (at most 60), bypass_data[101]$_DFF_P_/CLK; 2 of 8039 pins over
    fail slew/shift/TT: 86.764 ps (at most 60), bypass_data[101]$_DFF_P_/CLK; 2 of 8039 pins over
    SIGNOFF FAIL ciu_slice (not signed off): 26 passed; failed: clocks; open: slack

=====================================  ==============  ==============
Sign-off figure                        S31             S33
=====================================  ==============  ==============
synthesized cells                      39,407          43,809
cell area                              6,684.6 um2     7,375.3 um2
setup WNS, SS (endpoints)              -44.0 ps (176)  -52.6 ps (65)
TNS, SS                                -1.95 ns        -1.04 ns
hold WNS                               +6.8 ps         +7.6 ps
clock slew at TT                       passes          86.8 ps (2 pins)
power                                  46.0 mW         47.9 mW
bench egr_chunk_pct                    100 (4-tenant   100 (full
                                       drain)          tenancy)
=====================================  ==============  ==============

The clock slew miss is the tree stage's: it hung bypass_data[101] on a leaf
net 53.0 um from its BUFx12f (the same on the routed database before the
ECO). Commit 9130177 gives every clock sink over 45 um from its driver a
buffer beside it in the ECO; on S33's routed database that is four sinks.
