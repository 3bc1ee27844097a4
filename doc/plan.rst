##########################
Sanukite-CIU Specification
##########################

========
1 Design
========

Sanukite-CIU reorders the read completions of a SmartNIC's DMA read requester
and shares egress bandwidth fairly between tenants. Each read carries one of
2,048 tags and is announced by a 32-bit issue record. Completions return out
of order as 64-byte beats. The unit stores each beat in the slot of its tag,
links the slots of each stream in issue order and sends them in that order as
16-byte chunks, scheduled by deficit weighted round robin (DWRR). Tag bits
[10:8] select one of eight slices and bits [7:0] the slot, and a stream is
named by slice, tenant and stream bit.

The design has two levels. Their cell counts after synthesis and the scan
swap, at 48 tenants, are listed below with the specification's ceilings.

=========== ======================== ================== ======== ============
Level       Instances                Cells              Ceiling  SRAMs
=========== ======================== ================== ======== ============
ciu_top     1                        25,163 of its own  28,000   none
ciu_slice   8, u_slice0 to u_slice7  43,815 each        48,000   6 each, 48
=========== ======================== ================== ======== ============

The top holds the input registers, the header decoder, the trunk, a stage
register per slice, the released-tag merge, the counters and the register
ring master. Its 25,163 cells (make top-scan on the RTL with the stage)
include 8,929 scan flops and 24 clock gates, against an estimate of 14,000.
The RTL frozen before the stage gave 16,568 cells, so the stage adds 8,595:
4,352 flops, 16 clock gates and about 4,227 inverters. The inverters follow
from the kit's DFFHQNx1, which has only an inverted output.
Each slice holds 256 slots, its streams' state, its grant loop and the six
single-port SRAMs below, each behind a wrapper in rtl/lib.

================== ================= ===== ============== ===================================
Memory             Macro             Count Size (um)      Contents
================== ================= ===== ============== ===================================
completion buffer  fakeram_256x128   4     16.72 x 84.00  chunk k of slot s in bank k,
                                                          address s
link table         fakeram7_256x32   1     8.36 x 42.00   next slot [7:0] and its length
                                                          [13:8], address s
stream table       fakeram7_128x64   1     16.72 x 21.60  tails of stream 0 [7:0] and
                                                          stream 1 [15:8], row t;
                                                          release queue slots
                                                          [63:32], rows 64 to 79
================== ================= ===== ============== ===================================

1.1 Tenants per slice
---------------------

The package parameter ciu_pkg::TENANTS is 48. The specification accepts 48
to 80 tenants and asks for the value whose slice comes nearest 24,000 cells.
The first synthesis at 64 tenants gave 49,106 cells after the scan swap. At
48 tenants the slice has 40,009 cells, made of 7,333 scan flops, 16 clock
gates, 24,802 logic cells, 3,589 buffers and 4,268 inverters (run S36). The
release queue and its count account for 104 of the flops. Every stream
keeps 35 flops of state and costs about 150 cells with its logic, and the
slot flags, tables and data path do not shrink with the tenant count. No
accepted value reaches 24,000 cells, and 48 is the nearest.

The planned size is therefore corrected to about 40,000 cells per slice.
The 96 streams at about 150 cells each give about 14,400 cells. The slot
flags, the issue and link pipeline, the ring node, the completion data path
and the release queue make up the other 29,000 or so, and do not scale with
the tenant count. The data path alone
holds about 1,300 flops (the 512-bit input register, the 512-bit write
buffer, the 128-bit bypass register and the egress FIFO) with their selects.
With the top's own logic (25,163 cells after the scan swap, with the stage)
the unit comes to about 345,000 cells (8 x 40,009 + 25,163). The cell
limits are unchanged at 48,000 for the slice and 28,000 for the top, each
judged at 1.5 times.

==========================
2 Clocks, resets and modes
==========================

The unit has two clocks, asynchronous to each other.

========== ================== ==============================================
Clock      Period             Logic
========== ================== ==============================================
core_clk   1.176 ns (850 MHz) every data path in the top and the slices
ring_clk   5.0 ns (200 MHz)   ring master, the top's and each slice's ring
                              node
========== ================== ==============================================

Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF (0.77 V,
0 C), with 35 ps setup and 8 ps hold uncertainty. In the func mode scan_mode
and scan_en are 0. In the shift mode both are 1 and both clocks run at 10 ns.

core_rst_n and ring_rst_n are asynchronous, active-low inputs. core_rst_n
must stay low for at least four rising edges of core_clk, and ring_rst_n for
at least three of ring_clk. The top synchronizes each with ciu_reset_sync
(two flops without reset), so the internal reset starts two edges after the
pin is first sampled low. Flops have synchronous resets, because no ASAP7
scan flop has an asynchronous one. Each slice takes core_rst from a stage
register beside it (g_stage[k]) and registers both resets once more, so
slice outputs fall at the third edge after core_rst rises (the second for
ring_rst). The fourth edge of core_rst_n low makes the slices' outputs known
by the first edge that samples the pin high. Top logic that takes slice
pulses is reset by core_rst or its copies one and two cycles later, so it
ignores stale pulses from a slice not yet in reset.

cpl_ready, iss_ready and ring_in_ready are also cut by the synchronized reset
of their domain, so no transfer is taken in the first reset cycle, and
rel_valid falls one edge later. cpl_ready and iss_ready return three cycles
after core_rst falls. A core reset clears every slot flag, head state,
deficit, credit count and counter, sets every weight field to 3 and leaves
the SRAMs as they are. A ring reset clears only the ring master and nodes.
The port and register specification (section 7) gives each reset cycle by
cycle.

Each ring node crosses into the core domain by a four-phase handshake and a
core-ready level, each bit through a ciu_sync synchronizer. Address and data
are stable before the bit that qualifies them, so paths between the clocks
are bounded by set_max_delay of one core period with -ignore_clock_latency
and no hold check, as are the reset pins. The design has no other timing
exception.

Wide registers that load with a valid are clocked through ciu_clock_gate, an
ICGx1 whose test enable is scan_en. The top has 24 gates, 8 on the input,
decode and trunk registers and two per slice on its stage. A slice has 16, on
the beat input register (enabled by cpl_valid), write buffer, bypass
register, issue FIFO entries, egress FIFO entries and output register.

===========================
3 Data flow and performance
===========================

3.1 Completion path
-------------------

A beat passes the registers below. Edge 1 captures it at the pins.

==== ========================================================= ==============
Edge Register                                                  Place
==== ========================================================= ==============
1    input register (cpl_valid and cpl_ready, header, data)    top, notch
2    decode, one-hot slice valid from tag[10:8], slot tag[7:0] top, elbow
3    trunk register, one copy per leg (slices 0-3 and 4-7)     top, elbow
4    stage register, one per slice                             top, beside
                                                               the slice
5    slice input register and drop check                       slice
6    acceptance: bank write or write buffer, arrival and ready slice
     flags, bypass capture
7    grant                                                     slice
8    bank address at the SRAM, or bypass data selected         slice
9    chunk in the egress FIFO                                  slice
10   egress output register                                    slice
==== ========================================================= ==============

A beat whose stream head is waiting, and whose tenant alone is eligible,
appears as the first chunk on egr_data ten cycles after it was on the pins,
against the specification's bound of 12. The first chunk of a waiting head
is sent from the bypass register, so later beats to the slice do not delay
it (section 4.4). cpl_ready is 1 in every cycle outside reset, because every
slice accepts a beat in every cycle.

The trunk registers stand near the elbow, and a trunk cannot reach the far
slices' input registers in one cycle. Flat timing of the S23 slice and T10
top sign-off outputs at SS read -380 ps into slice 7's input register,
-231 ps into slice 6's and -213 ps into slice 3's, against +14 ps at slice 1.
Each slice therefore has a stage register of its own, which is placed within
about one slice width (150 um) of its inbound pins. The stage of slice k
(g_stage[k] in ciu_top) holds the valid, slot and data of a beat. Its data
loads through a clock gate only when the trunk holds a beat for slice k, and
it drives slice k alone. The long wire then runs from one top register to
another on the top's own clock tree, and the slice's inbound budget
(section 6) covers only the short wire from the stage. Every slice passes
the same registers, so every slice has the same latency.

The stage has one register per slice rather than one per pair of
neighbouring slices. A register shared by a pair would stand up to a pitch
from one of its slices and drive the inbound pins of both, which is the
case that the stage removes. The per-slice stage costs 544 flops, their
inverters and two clock gates per slice, 8,595 cells in all, and the top's
25,163 cells stay under the specification's 28,000 (section 1). A stage per
pair would save about half of that.

3.2 Issue path and credit rule
------------------------------

An issue record passes the registers below.

==== ==============================================================
Edge Register
==== ==============================================================
1    input register (iss_valid and iss_ready, record)
2    decode, one-hot slice valid from tag[10:8], credit taken
3    trunk register, one copy per leg
4    stage register, one per slice
5    slice input register
6    issue FIFO write, issued flag set, link_valid flag cleared
==== ==============================================================

The issue stage sits beside the completion stage of its slice in g_stage[k].
The issue inputs of the far slices miss their budget as the completion
inputs do (iss_slot by 411 ps at slice 7 in the same run), and the issue path
must stay one edge longer than the completion path, as described below.

The top keeps a credit count per slice, 8 at reset, one per issue FIFO entry.
A credit is taken at edge 2 and returned by iss_credit when the record leaves
the FIFO or is dropped. iss_credit is registered in the slice and again where
it arrives in the top. A credit taken at edge 2 is therefore back in its count
at edge 9 at the earliest, seven cycles later: FIFO entry at edge 6, a pop in
the next cycle and the two iss_credit registers. The stage added one cycle
to this loop. The iss_ready register is loaded with 1 only when
every count, after the cycle's take and returns, is at least 2. One credit
covers a record accepted at that edge whose slice is not yet known, and one
the record that the new iss_ready admits. A record in a trunk or stage
register already holds its credit, so the stage changes no count.

The issue path reaches FIFO entry in six edges and the completion path
reaches the drop check in five. A beat accepted after its record therefore
meets the drop check no earlier than the record sets the issued flag. The
same difference keeps a slice safe after a core reset, as the protocol models
found. After a core reset a tag's old completion counts as returned once it
has been accepted at the completion port in the same cycle as the tag's new
record or earlier. It then meets the drop check at least a cycle before the
new record sets the issued flag and is dropped. The issue path must stay at
least one edge longer than the completion path.

A core reset clears the valid bits of the input, decode, trunk and stage
registers of both paths with core_rst. A beat or record held in a stage
register at the first edge of the reset is taken into the slice's input
register at that edge and cleared by the slice's own reset at the next, as a
beat in the trunk register was before the stage was added. Every beat and
record accepted by edge F+1 of the port and register specification
(section 7.1) and not yet sent is therefore discarded, as that section
states.

3.3 Releases and counters
-------------------------

The slot of each granted last chunk is registered at edge 8 and written into
the slice's release queue at edge 9, in grant order. The queue holds up to
66 slots (section 3.5) and reports the oldest slot of its head row on
rel_valid and rel_slot whenever the top's FIFO of that slice has room, at
edge 10 at the earliest.

The queue keeps two rows of four slots in flops, the head, from which it
sends, and the tail, which collects new slots. Its backlog lies between them
in rows 64 to 79 of the stream table, which no tenant uses, four slots to a
row in bits 63:32. A slot goes straight into the head when the head, the
table rows and the tail are empty, or the head sends its last slot in that
cycle, so a lone slot is sent at edge 10. A full tail is written to the next
table row, or moved into the head when no row is held and the head is
empty. When the head empties and a row is held, the oldest row is read and
loaded into the head at the next edge. Each row write or read takes the
stream table's port for one cycle, in which the link pipeline waits (section
4.2). Since a row is written only when full, 66 slots fill at most 16 rows.
The chunk leaves at edge 10 or later, so a release can precede it on the
egress port. The tag is free once released, because its data has already
left the bank.

The top keeps an 8-entry FIFO per slice and returns rel_credit, registered,
when an entry leaves. The slice's queue holds one credit per entry of that
FIFO. Up to two tags leave per cycle, at most one per slice, by a rotating
priority that starts after the last slice served (lane 1's slice when both
lanes carry a tag, slice 0 after reset). rel_valid[1] is 1 only with
rel_valid[0].

A slice grants a slot's last chunk only while its queue has an entry free for
the slot, and an entry is free again in the cycle after its slot was sent. A
tag waits behind at most 65 tags in its slice's queue and 8 in the top's
FIFO, and a slice with a tag in the top's FIFO is served at least once in
every four cycles, so the delay from a last chunk to its release is bounded
(section 8.1 of the port and register specification).

The top keeps six 32-bit wrapping counters per slice, listed below with the
point at which each event is counted.

======= ================= ==============================================
Counter Event             Counting point
======= ================= ==============================================
0       beats             decode stage (edge 2), dropped beats included
1       records           decode stage (edge 2), dropped records included
2       chunks            egress port, egr_valid and egr_ready
3       released tags     slice rel_valid reaching the top
4       dropped beats     slice cpl_drop
5       dropped records   slice iss_drop
======= ================= ==============================================

Each event is registered where it arrives and reaches its counter one or two
cycles late.

3.4 Register ring
-----------------

The ring runs on ring_clk from the master through the top's node (hop 0) and
slices 0 to 7 (hops 1 to 8) back to the master, which holds one request at a
time. Each node holds one flit and drives in_ready and out_valid from flops,
so it takes a flit at most every other ring cycle. A node serves a request
whose hop is 0 and passes any other flit on, a request with its hop less
one. The response fields and register rules are given in the port and
register specification (section 5).

To serve, a node holds address, write and data stable and raises req. The
core side makes the access and raises ack with the answer held, the ring side
takes it and drops req, and the core side then drops ack. core_ready is 0
during a core reset and until the core side has seen req low. While its
synchronized copy reads 0 the node answers with error = 1, for up to about
three ring cycles after the reset. A request raised before a core reset is
never carried out.

One weakness is known and not fixed. If a core reset shorter than about three
ring cycles ends just as a node raises its request, the access can be carried
out on reset values and still be answered with error = 1. Software must treat
an error answer as an access that may or may not have been performed, and
retry it, which is harmless because the request fields stay stable. Holding
core_ready low for about 16 core cycles after a reset would remove the case.

3.5 Throughput
--------------

The unit accepts a beat in every cycle outside reset, and one issue record
per cycle while no slice receives more than half of them. A slice links one
record per cycle for a run to one tenant and otherwise one every two cycles,
less the cycles taken by refill reads and by the release queue's row
accesses (one for every four slots released, and one for every four sent
while rows are held). A run of records to one tenant of one
slice is limited by the credit loop of section 3.2. Eight records are
accepted, and then iss_ready is 0 for two cycles, so such a run is accepted
at 80%. This rate comes from a cycle model of the credit logic in Python,
not from a testbench run. A slice that receives records faster
fills its FIFO, and iss_ready then falls for the whole unit.

Each slice sends one chunk per cycle while egr_ready is 1 and it has eligible
chunks, within the limits below.

* Every beat writes all four banks at once. While beats keep arriving to one
  slice, its egress is limited to 80% with 64-byte slots and 50% with
  16-byte slots.
* Each refill takes two cycles, so a single stream of one-chunk slots gets
  one chunk every three cycles, and a lone tenant using both streams 67%.
* The two release lanes carry two tags per cycle for all eight slices, which
  is exactly the rate of eight slices sending 64-byte slots, one tag from
  each slice every four cycles. A stream of 64-byte slots ends at most one
  slot in every four of its own grants, so in any n cycles a slice grants at
  most n/4 + 72 last chunks, at any weights, and at most 72 of its tags wait
  for the lanes. The reset weights reach that backlog, because the last
  chunks of all 96 streams of a slice then fall within 96 cycles. The top's
  FIFO holds 8 of the waiting tags, and the slice's release queue holds the
  rest and the two slots between the grant and the queue, 66 entries in all
  (section 3.3). Shorter slots end more slots than the lanes can carry and
  are limited by them at any depth. The queue then fills, and the slice
  holds its last chunks until an entry is free.

The workload run of the testbench measures the figures below at TENANTS 48,
in the sign-off bench check of the top with the stage. Every slice measured
the same latency. egr_chunk_pct is measured with all eight slices draining
held 64-byte slots of every tenant, in both streams, at the reset weights,
and is the worst slice's chunks per cycle from its first chunk to its last.

======================== ========= ========= ================================
Figure                   Measured  Goal      Status
======================== ========= ========= ================================
cpl_accept_pct           100       98 min    met
iss_accept_pct           100       98 min    met
egr_chunk_pct            100       95 min    met
latency_cycles           10        12 max    met
======================== ========= ========= ================================

==========================
4 Slice micro-architecture
==========================

4.1 State
---------

The slice keeps the following state in flops.

=========================== ===============================================
Scope                       Fields
=========================== ===============================================
each slot (256)             issued, arrived, link_valid
each stream (2 x TENANTS)   head[7:0], head_valid, head_length[5:0],
                            chunk[1:0], ready, next[7:0], next_state[1:0],
                            next_length[5:0], next_arrived (35 flops)
each tenant (TENANTS)       deficit less one [6:0], weight field [5:0],
                            stream_turn
=========================== ===============================================

A stream is empty exactly when head_valid is 0, which only the grant loop
clears. next_state takes the four values below.

=============== =============================================================
next_state      Meaning
=============== =============================================================
NONE            the head is the stream's last linked slot
UNKNOWN         a refill read of the head's link entry is in flight
TAIL            next is known and is the stream's tail
LINKED          next is known and has a slot linked behind it
=============== =============================================================

TAIL and LINKED tell whether the next slot has its own link, so a head
advance needs no lookup of a per-slot flag.

4.2 Issue queue and link pipeline
---------------------------------

A record enters the 8-entry FIFO of ciu_issue_queue at edge 6, which sets the
slot's issued flag and clears its link_valid flag. A record whose tenant is
TENANTS or more, or whose slot is already issued, is dropped instead, with
iss_drop and an immediate iss_credit. No record leaves the FIFO in a cycle
that drops one, so one iss_credit pulse per cycle suffices.

The link pipeline holds one record at a time in stage L1.

* L0 pops the FIFO and reads the tenant's stream-table row. When the record in
  L1 has the same tenant, the row is forwarded from that record's write
  instead. A record of another tenant is popped only when L1 is empty.
* L1 takes the stream's tail from the row. An empty stream takes the slot as
  its head, with chunk 0, next_state NONE and ready from the slot's arrival.
  Otherwise L1 writes link[tail] and sets link_valid[tail], and when the tail
  is the head it also loads the head's next. L1 writes the row back with the
  new tail.

An empty stream never reads its tail, so a stale row is harmless. The refill
read has priority on the link table's port. L1 and its row write stall in
every cycle with a refill read, even for a record to an empty stream.
The release queue's row accesses (section 3.3) have priority on the stream
table's port: in such a cycle no row is read for L0, and L1 and its row
write stall. L1 then keeps the row it holds in its forwarding register,
since the access replaces the table's read data.

4.3 Same-cycle rules
--------------------

Every flag is computed from the state after all of the cycle's updates, which
gives these rules.

1. A beat accepted for slot x and the link of x in one cycle, as head or as
   the head's next, leave ready or next_arrived set.
2. A head advance and an L1 link behind the slot being released make the
   linked slot the head, and head_valid stays 1.
3. A head advance to h and an L1 link behind h make the linked slot h's next
   (TAIL), and no refill read is made.
4. An advance to h with next_state TAIL and nothing linking behind h makes
   next_state NONE. From LINKED it makes UNKNOWN, and a refill read of link[h]
   goes to the SRAM in the next cycle. Its data, a cycle later, loads next,
   next_length and next_arrived, and the refilled slot's link_valid flag
   (including a link written behind it in that cycle) selects TAIL or LINKED.
   h is then not a tail, so no link write to h can occur meanwhile.

4.4 Completion buffer
---------------------

ciu_cbuf drops a beat, with cpl_drop, when its slot is not issued or has
arrived. The arrival flag, and the ready flag of a waiting head, are set when
a beat is accepted at edge 6, even when it waits a cycle in the write buffer,
so the drop check needs no compare with the write buffer. A stored beat
writes all four banks at the slot's address in one cycle.

A bank read wins while the one-beat write buffer is empty, and the displaced
beat waits in the buffer. When the buffer is full its write wins. The grant
loop knows a cycle ahead when the buffer will be full and grants no bank read
for that cycle. Any beat in the input register counts as a possible write
here, even one that will be dropped, which costs at most one read slot.

When an accepted beat's slot is a waiting head, its chunk 0 is captured in
the bypass register. A grant of that chunk reads the bypass register instead
of a bank and is allowed while the write buffer is full. The register is not
replaced. A capture is made only into a free register, and not while the
grant register holds a bypass grant, so a newer waiting head reads its bank.

4.5 Grant loop
--------------

The grant loop (ciu_dwrr with ciu_ready_tracker) closes in one cycle. A stream
is eligible when it is ready, an egress credit is free and its chunk can be
read (a bank read is allowed, or chunk 0 is in the bypass register). A head's
last chunk also needs next_state other than UNKNOWN and a free entry of the
release queue, which a slot sent to the top frees in the next cycle. A
tenant is eligible when one of its streams is eligible and either its
deficit is above 0 or no tenant with an eligible stream has deficit left. The grant goes to
the first eligible tenant after the last one granted, and stream_turn picks
between its two streams and flips on each of its grants. After reset tenant
0 has first priority and stream 0 is preferred.

At the grant edge the following updates are made.

* When no eligible tenant has deficit left, every deficit is reloaded with
  its weight and the granted tenant's with its weight minus one. Otherwise
  the granted tenant's deficit falls by one. Reloads happen only in a cycle
  that grants. Deficits are held as deficit minus one.
* The chunk index advances. On the head's last chunk the head advances, a
  release queue entry is taken, and the old head's arrived and issued flags
  clear one edge later.
* One egress credit is taken.

Weights are stored as weight minus one, so no tenant has weight 0. A new
weight takes effect at the next reload.

4.6 Egress
----------

The grant register (edge 7) drives the bank address (edge 8) or selects the
bypass data, and ciu_egress takes the chunk into its 4-entry FIFO (edge 9) and
output register (edge 10). The output register loads when it is empty or when
egr_ready, taken straight from the port, is 1. Four egress credits, each
returned when a chunk leaves the FIFO, sustain one chunk per cycle. egr_bytes
is 15 except on a slot's last chunk, which carries length[3:0]. The top ties
the bits of each egress tenant field above the tenant index low itself
(bit 6 at 48 tenants), because the slice's timing view has no arc for a
constant pin.

4.7 Protocol models
-------------------

make model checks the tag protocol (messages, 3 slots, 2,265,367 states) and
the slice pipeline cycle by cycle (pipeline, 3 slots and 2 tenants, 288,422
states, and pipeline_4slot, 4 slots and 1 tenant, 750,857 states), each with
one core reset, in about 3.5 minutes outside CI. The runs check ownership,
data, order, the pipeline flags and deadlock and found no counterexample,
and each of 24 seeded faults (make model-faults) is caught. The pipeline
model follows the RTL in setting the arrival flag at acceptance and in never
replacing the bypass entry. It shows that a grant of a slot whose beat still
waits in the write buffer is safe, because the bank is read from the grant
register one cycle later, when the buffer has written it. The models leave
out the DWRR arithmetic, the ring, the top's decode, trunk, stage and merge,
and chunk contents beyond a fill tag, with a smaller FIFO and fewer credits.

4.8 Differences from the architecture plan
------------------------------------------

The slice differs from the architecture plan as follows.

* The stream table keeps no outstanding counts, and there are no
  pending-decrement counters and no row-valid flops. Emptiness comes from
  head_valid, and releases never touch the table.
* No owner or chunk-count flops are kept per slot. The length travels with
  the slot.
* An issued flag per slot drops a beat for a slot that is not issued.
* A link_valid flag per slot stops a refill from reading a link entry left
  from the slot's earlier use.
* A bypass register keeps back-to-back beats from blocking every grant.
* egr_ready and ring_out_ready are not registered, so valid/ready runs at
  full rate.

===========
5 Floorplan
===========

5.1 Slice outline
-----------------

The outline was sized from the scan-inserted netlist so that it started at
53% utilization, counting the SRAMs and the cells with a hold-buffer
allowance. flow/scripts/floorplan_slice.tcl computes it from the netlist.
The outline is now held at 155.196 x 155.520 um (SLICE_CORE_UM), because
the die area is a goal of 24,200 um2 at most and the top is built around
the slice. The derivation below is that of the netlist before the release
queue (39,413 cells), which gives the held outline. The netlist of run S36,
with the release queue in the stream table's spare rows (40,009 cells,
5,920.6 um2 of standard cells and 5,779 hold buffers allowed), starts at
53.2% in it.

::

    core area = (A_cell + A_hold + A_sram) / 0.53

The terms for TENANTS 48 are derived below.

======== ================ =======================================================
Term     Value            Derivation
======== ================ =======================================================
A_cell   5,865 um2        39,413 cells of the scan netlist
A_hold   419 um2          5,746 BUFx2 (0.073 um2), five on each of the 667 SRAM
                          inputs and one for every three of the 7,234 flops
A_sram   6,330 um2        4 x 16.72 x 84.00 + 8.36 x 42.00 + 16.72 x 21.60
area     23,801 um2       sum over 0.53
======== ================ =======================================================

The allowance is set by the SRAM inputs' hold time of about 50 ps at every
corner, which a register driving one directly misses. The core height is the
multiple of two rows (0.54 um) nearest the square root, 154.440 um, and the
width is the area over the height rounded up to the 0.054 um site,
154.116 um. A margin of two rows on each side keeps the edge rails and their
vias inside, which gives a die of 155.196 x 155.520 um. The starting
utilization is 53.0%. The floorplan check recomputes it from the database and
accepts 52.5% to 53.5%.

5.2 Slice floorplan
-------------------

The macros are placed as below, at lower-left corners in um, as built.

=============== ============ ====================== =========
Macro           Orientation  Position               Pins face
=============== ============ ====================== =========
bank 0          R0           (57.776, 20.544)       west
bank 1          MY           (74.496, 20.544)       east
bank 2          R0           (111.216, 20.544)      west
bank 3          MY           (127.936, 20.544)      east
link table      MY           (0.540, 91.344)        east
stream table    MY           (0.540, 133.344)       east
=============== ============ ====================== =========

The banks stand in a row along the south side over a 20 um corridor. Bank 0
faces its M4 pins west into the logic, banks 1 and 2 face a shared 20 um
channel, and bank 3 faces a 10 um channel at the east edge of the core. The
read-data pins fill the south 37 um of each pin edge, so every channel opens
into the corridor, which carries read data to the egress logic in the
south-west corner, because no horizontal layer up to M5 crosses a macro. The
row of two mirrored pairs that came first placed as well but lost 340 ps at a
global route, because the router detoured the logic's nets through the
corridor and the channels. This row loses 97 ps there (run S12 of the run
table), and the banks flush with the south edge or one 10 um channel per bank
overflowed. Macros sit on the M4 pitch, so every SRAM pin lands on a track.

The tables stand flush with the west edge in the north-west corner, pins
facing east into the link pipeline and the ready tracker. A table clear of
the west edge would close the gap over the banks through which the west strip
reaches the rest of the slice. Egress FIFO and output register stand west of
the banks, next to the egress pins. Rows stop 2 um short of every macro.

5.3 Slice pins
--------------

Signal pins use M3 on the north and south edges, in the groups below. Signals
route on M2 to M5.

================================== ====== ============================ =====
Group                              Edge   Position (um from west)      Pins
================================== ====== ============================ =====
core_clk, ring_clk, core_rst,      north  151.1 to 154.6, within 4 um  4
ring_rst                                  of the north-east corner
cpl_*, iss_*, rel_*, ring_in_*,    north  52 to 150.6, the east two    659
ring_out_*, scan_*                        thirds, clear of the tables
egr_*                              south  44.1 to 56.7, west of the    143
                                          banks
================================== ====== ============================ =====

The supply pins are the M5 straps at the kit's partition grid pitch of
2.976 um.

5.4 Die
-------

The die is a true L, a polygon around the transaction layer's notch in the
north-east corner, and global routing sees an obstruction on every metal
over the notch. Slices 0 to 3 stand in a row along the south edge and slices
4 to 7 in a column along the west edge, all placed R0. The spine runs the
full width above the row, so slice 4 sits on the spine. Slice corners lie on
a 0.432 x 2.16 um grid, which fits the site, the row pair and the slice's pin
pitches. Channels are snapped down to stay within 12 um and have no rows.

The slice abstract of the routed slice is 155.196 x 155.520 um. The die
built from it is described below (floorplan report of runs T20 and T21).

================================ ==============================================
Item                             Size (um)
================================ ==============================================
port-buffer strip, west, south   10.800
channel, row and column          11.988 and 10.800
spine                            28.080
end, east of slice 3 and north   6.480
of slice 7
die width                        674.028 = 10.800 + 4 x 155.196 + 3 x 11.988
                                 + 6.480
die height                       855.360 = 10.800 + 5 x 155.520 + 28.080
                                 + 3 x 10.800 + 6.480
notch                            479.952 x 660.960 from (194.076, 194.400)
area of the L                    259,308 um2
================================ ==============================================

The slices' lower-left corners are listed below.

======== ==================== ======== ====================
Slice    Corner (um)          Slice    Corner (um)
======== ==================== ======== ====================
u_slice0 (10.800, 10.800)     u_slice4 (10.800, 194.400)
u_slice1 (177.984, 10.800)    u_slice5 (10.800, 360.720)
u_slice2 (345.168, 10.800)    u_slice6 (10.800, 527.040)
u_slice3 (512.352, 10.800)    u_slice7 (10.800, 693.360)
======== ==================== ======== ====================

The top floorplan reads the slice size from the abstract, so the die follows
the slice. The spine is sized by the south trunk, whose 520 completion bits
turn the inner corner of the L from the column spine into the row spine.
The cells and pins there leave M2 to the cells, so the turn is carried by M4
and M6 (pitches 0.048 and 0.064 um), 36.4 tracks per um of spine between
them. At 19.44 um the trial route of run T18b overflowed 2,389 times, 262
of them at the corner; at 28.08 um (run T19) it overflowed 326 times, none
at the corner. The wider spine costs 8.64 um of die height and of notch
width.

The spine holds the top's logic, trunk registers, release merge and
counters. The trunk runs on M6 and M7, about 700 um from the elbow to slice
7's stage register. Each slice's stage register (g_stage[k] in ciu_top)
stands within about one slice pitch of the slice's inbound pins, placed by
flow/scripts/place_stages.tcl before global placement: in the spine rows
above slices 0 to 3, each flop near the x of the pin that it drives, and in
the column spine beside the whole height of slices 4 to 7, so that their
wires cross the slice on M6 and M7 and drop into the channel at their pins.
The top of run T13, with the column's stages packed beside the channel
mouths, routed globally with no overflow, and its detailed route left its
violations at those mouths (runs/top_route.rst).

The foot of the turn, in the row spine from 5.5 um east of slice 0 to 4 um
short of the notch and from slice 0's north edge 12 um up, (171.496,
166.320) to (190.076, 178.320), has its rows cut away like a channel
(flow/scripts/floorplan_top.tcl). Placed freely, the south trunk's 512
output inverters and their repair buffers gathered at the turn (274 cells
in 9 x 5 um on run T26), and every detailed route from T20 to T26 ended
with its last violations there, on the pin access of those cells at x 175
to 185 um, y 170 to 175 um. With the keep-out the trunk turns over empty
rows and its drivers stand around them (runs/top_route.rst, section T27).

5.5 Top pins
------------

Every top port has a buffer cell beside its pin. The pins are placed by
flow/scripts/floorplan_top.tcl in the groups below.

================================== ================== ===================================
Group                              Edge               Position and layers
================================== ================== ===================================
core_clk, core_rst_n               notch, west edge   1 um above the elbow, M6
iss_*, then rel_*                  notch, west edge   above the clock, M4 and M6, every
                                                      4th track
cpl_* (538)                        notch, south edge  eastward from the elbow, M5 and
                                                      M7, every 8th track, about 138 um
ring_clk, ring_rst_n, ring_*,      west               up from the south-west corner,
scan_*                                                M4 and M6, every 2nd track
egr_* of slices 0 to 3             south              below each slice, at or just east
                                                      of its pins, every 2nd M5 track
egr_* of slices 4 to 7             west               beside each slice, through the gap
                                                      below it, M4 and M6
================================== ================== ===================================

5.6 Clock structure
-------------------

core_clk enters at the elbow and its tree runs along the spine to each
slice's clock pin. It is to balance every slice clock pin against the top's
registers, allowing for the slice's own insertion delay from its timing
model, so that registers on a path between the levels are clocked within 5%
of the period (59 ps) of each other at every corner. ring_clk enters at the
south-west corner and is balanced to 5% of its period. Port budgets count
from the mean clock arrival, so insertion delay cancels and only the balance
error remains. Clock tree synthesis and the balance check have not yet been
run, and the placed figures below use ideal clocks.

5.7 Layers, power and Vt
------------------------

The layers of each level are listed below.

========= ============ ==========================================================
Level     Signals      Power
========= ============ ==========================================================
slice     M2 to M5     M1 and M2 rails, M5 straps 0.12 um wide at 2.976 um pitch,
                       supply pins on M5
top       M1 to M7     M1 and M2 rails, M5 straps 0.216 um wide in pairs at
                       5.218 um cut back around the slices, M8 and M9 straps
                       1.6 um wide at 10.8 um per net, M8 rows of each slice's
                       own, supply pins on M9
========= ============ ==========================================================

The macros' M4 supply stripes are reached from the slice's M5 straps. Static
IR drop is limited to 3% per rail, split as 1% for the top and 2% for each
slice because the drops add. Sign-off judges it at the typical corner, where
the top's share is 7.0 mV of 0.7 V on each net. The analysis takes 4 mW per
fakeram_256x128, 1.5 mW per smaller macro, each slice's power from its own
run and the logic's power from the workload run. SLVT cells are at most 32%
of each level's cells (13.4% in the placed slice).

The top grid is sized from the current where it is drawn, at the peak
density J of the top's own cells, 5.4 uA/um2 in the column spine beside the
elbow. The rails between two M5 straps of one net drop
J x 0.54 um x r x p5²/8, with r = 27.9 ohm/um for M1 and M2 together, and an
M5 strap between two M8 rows drops J x p5 x p8² x r5/8. Four pairs of M5 straps span the column
spine, the outer pairs 0.1 um inside its rails so that no cell beside a
slice or the notch is fed from one side only, which makes p5 = 5.218 um.
With 0.216 um straps (r5 = 2.14 ohm/um) and M8 every 10.8 um per net (p8)
the two terms are 0.3 and 0.9 mV, the vias and M8 add about 1.1 mV, and
the rest of the 7.0 mV is left for clusters of clock buffers and for the
spine's edges. The pitch is computed from the slices' and rows' positions,
so it follows the floorplan.

Each slice draws 46.09 mW, 65.8 mA per net, through 52 M5 pin straps per
net. Sign-off's analysis takes that current from the middle and from the
0.024 um end pieces of every strap, so each slice has its own M8 rows: a
pair of 1.6 um rows 1.0 um apart astride its middle and every eighth of its
height, and a pair of 0.48 um rows at each end, the outer row over the end
pieces. No pin node is then more than 1.5 um of strap from a row. M9 every
10.8 um per net feeds the M8 rows at that pitch. Every stack from M5 to M8
has at most eight rows of cuts 0.078 um apart, because its M6 pad may be no
taller than 0.64 um (M6.W.2), and at most two columns, because a V6 cut
must touch a side of its M7 pad (V6.M7.AUX.2).

An estimate by OpenROAD's analyze_power_grid on the clock-tree database of
run T10, with the sign-off run's instance powers and the M9 pin shapes as
sources, gives 0.56% on VDD and 0.61% on VSS for this grid, against 3.93%
and 3.73% for the grid that T10 was built with (3.88% and 3.50% in T10's
sign-off). Every M9 strap is a supply pin, and sign-off's analysis feeds the
grid from all of them, since no bumps are placed yet. The run record of the
top power grid holds the derivation. No flow or sign-off run has been made
on this grid yet.

.. include:: floorplan_tables.rst

===================
6 Partition budgets
===================

One set of port budgets holds for all eight slices, and
flow/ciu_slice_budget.sdc implements it. Each budget is the delay outside
the slice, in ps, counted from the mean clock arrival at the slice's
registers. This is the first set, and it can be revised at the next
milestone. The derivation uses the figures below, estimated with a
repeated-wire model at SS and 5% derate.

================================================= =================
Figure                                            Value
================================================= =================
core_clk period, setup uncertainty                1,176 ps, 35 ps
clock balance between levels (5% of the period)   60 ps
top register clock to output (DFFHQNx1)           70 ps
M6/M7 wire, BUFx12f every 175 um                  39 ps per 100 um
far slice from the elbow                          700 um
stage register from its slice's inbound pins      150 um
top port buffer (BUFx4 into 10 fF)                40 ps
top wire from a slice's egress pins to the die    10 ps
================================================= =================

Each core_clk port gets 700 ps outside. With the uncertainty this leaves
441 ps inside the slice. The budgets, the top's side and the slice's side are
given below.

===== ================================= ===== ========= ============================ =========
Group Ports                             Dir   Outside   Top's side                   Slice
                                              (ps)                                   side (ps)
===== ================================= ===== ========= ============================ =========
1     cpl_valid, cpl_slot, cpl_data,    in    700       stage register or spine to   441
      iss_*, rel_credit, core_rst                       slice pin at most 700,
                                                        estimated 244 and 458
2     cpl_drop, iss_credit, iss_drop,   out   700       slice pin to the top's       441
      rel_valid, rel_slot                               capture register at most 700
3     egr_valid, egr_data, egr_tenant,  out   700       110 slice pin to die pin,    441
      egr_stream, egr_last, egr_bytes                   plus the consumer's 590
4     egr_ready                         in    700       590 at the die, plus 110     441
5     ring_in_*, ring_out_*, ring_rst   both  2,500     one ring hop, on ring_clk    2,465
6     every port, shift mode            both  4,000     40% of the 10 ns period      5,965
===== ================================= ===== ========= ============================ =========

Inbound inputs (group 1) are registered at the slice edge. The completion and
issue inputs are driven by the slice's stage register, and the top's estimate
of 244 ps is 70 ps clock to output, 59 ps for 150 um of wire, 55 ps of taps
and port buffer and 60 ps of balance. rel_credit and core_rst come from the
spine, and their estimate of 458 ps has 273 ps for 700 um of wire in place of
the 59 ps. The 700 um from the elbow to the far stage registers lies inside
the top, between trunk and stage registers on the top's own clock tree. There
70 ps clock to output, 273 ps of wire and 55 ps of buffers leave about 740 ps
of the period for setup and the top's skew.

The same wire was measured at 1,203 ps outside u_slice7, against the 458 ps
estimated (check-budgets on the sign-off outputs of S23 and T10, before the
stage). The top's registers are clocked 66 ps after slice 7's at SS, so about
1,137 ps of it runs from the trunk register to slice 7's pins. A stage
register beside those pins therefore misses setup by about 25 ps once its
setup time and the 35 ps uncertainty are added. The long wire must be
buffered again, or the trunk split further, before the path from the trunk
to slice 7's stage closes.

On the hold side, the budget file gives every group 1 input a minimum
outside delay of 0 from the slice's mean clock arrival. The top must
therefore change no group 1 input before that arrival at FF, although its
clock may arrive up to the balance of the table above ahead of the slice's,
and a stage 150 um from its slice delivers little more than its clock to
output. The short trunk to u_slice4 already misses input hold at FF on 91
cpl_data ports, by up to 14.9 ps (same run), and with the stage every slice
has such a path, on 544 inputs. The top is to add hold buffers between each
stage and its slice to meet this.

Outbound pulses (group 2) are registered where they arrive in the top. Egress
outputs (group 3) go straight to the top's port buffers, and the 110 ps
between slice pin and die pin hold the buffer (40 ps), the wire (10 ps) and
the balance (60 ps). egr_ready (group 4) is not registered. In the slice it
loads the output register, pops the FIFO and returns a credit through a
buffer tree to 143 enables, estimated at 270 ps.

In func mode scan ports keep the budget of their chain's clock, so no port is
unconstrained. The minimum delay is 0 for every port. Every input is driven
by BUFx4_ASAP7_75t_L and every output carries 10 fF.

=========================
7 Scan and implementation
=========================

7.1 Scan
--------

Scan is full. SDFHx1 flops replace the synthesized ones, and the chains are
stitched by location after global placement. No chain crosses a clock
domain. The scan flops of each level, counted in the scan netlists at
TENANTS 48, are split into chains as below.

=========== ============= =========== ========== ===============
Level       Chains        Domain      Flops      Per chain
=========== ============= =========== ========== ===============
each slice  0 to 10       core_clk    7,918      721 at most
each slice  11            ring_clk    121        121
top         ports 96-102  core_clk    8,852      1,265 at most
top         port 103      ring_clk    87         87
=========== ============= =========== ========== ===============

The top's flops were counted in its synthesized netlist with the stage,
whose 4,352 flops are all on core_clk. The top's core_clk chains are the
longest in the unit, because the scan ports are fixed at 104.

Bit 12k+j of the top's 104 scan ports is chain j of slice k, wired straight
through. In the RTL every scan_out is tied to 0. Shift runs at 100 MHz, and
scan_en drives every clock gate's test enable, so every gated clock runs.

7.2 Implementation status
-------------------------

Both levels have been placed. Every figure below is an estimate, because it
rests on ideal clocks, placement parasitics and typical-only SRAM views
derated by 10%. The top was timed with the slice's Liberty from its placed
database.

========================== ========================= ============ ========= =========
Run                        Worst path                WNS at SS    TNS       Hold
========================== ========================= ============ ========= =========
placed slice, TENANTS 48   registered rel_credit to  -10.5 ps     -111 ps   +10.9 ps
                           grant_slot through the
                           96-stream search
placed top, TENANTS 48     egr_ready[3] to           +6.0 ps      0 ps      +21.1 ps
logic, 64-tenant abstract  u_counters.chunk_event[3]
========================== ========================= ============ ========= =========

The slice's TNS of -111 ps misses the limit of -59 ps set for this
milestone. Its worst path runs from the registered rel_credit through
release_ok, stream eligibility, the 96-stream search, the one-hot grant and
the AND-OR select to grant_slot. In the top, egr_ready[3] crosses about
450 um of wire after its 590 ps budget, and the west trunk reaches
u_slice7's cpl_data over about 700 um with +11 to +28 ps. A trial global
route of the slice gave WNS -754 ps, from long resistive nets, and 269
overflows. One of the top gave 17,975 overflows after 5 iterations, 59% of
them in the notch, where the router cut through the obstruction. Global
routing without overflow, clock tree synthesis, flat timing and IR drop have
not yet been run.
