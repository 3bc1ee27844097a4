################################
Sanukite-CIU Ports and Registers
################################

===========
1 Transfers
===========

Every data interface of the unit is valid/ready. A transfer happens at a
rising edge of the interface's clock at which valid and ready are both 1.
valid never depends on ready, and a source that raises valid holds it and its
data unchanged until the transfer. The released-tag outputs have no ready and
must be taken in every cycle in which they are valid. Edges in this document
are rising edges of core_clk unless ring_clk is named.

===============
2 ciu_top ports
===============

The top's ports are listed below. Clock names the clock that a port is timed
against.

============== ==== ===== ======== ==================================================
Port           Dir  Width Clock    Description
============== ==== ===== ======== ==================================================
core_clk       in   1              core clock, 850 MHz
ring_clk       in   1              ring clock, 200 MHz, asynchronous to core_clk
core_rst_n     in   1     async    core domain reset, active low
ring_rst_n     in   1     async    ring domain reset, active low
cpl_valid      in   1     core     completion beat valid
cpl_header     in   24    core     completion header (section 4.2)
cpl_data       in   512   core     beat data, chunk k in [128k+127:128k]
cpl_ready      out  1     core     1 in every cycle outside reset
iss_valid      in   1     core     issue record valid
iss_record     in   32    core     issue record (section 4.1)
iss_ready      out  1     core     registered, 0 while a slice lacks credits
rel_valid      out  2     core     released tag valid, lane 0 and lane 1
rel_tag        out  22    core     lane 0 in [10:0], lane 1 in [21:11]
egr_valid      out  8     core     bit k: slice k's chunk valid
egr_data       out  1024  core     slice k in [128k+127:128k]
egr_tenant     out  56    core     slice k in [7k+6:7k], bit 7k+6 tied to 0
egr_stream     out  8     core     bit k: slice k's stream bit
egr_last       out  8     core     bit k: last chunk of its slot
egr_bytes      out  32    core     slice k in [4k+3:4k], valid bytes minus one
egr_ready      in   8     core     bit k: slice k's consumer ready
ring_in_valid  in   1     ring     request flit valid
ring_in_data   in   36    ring     request flit (section 5.1)
ring_in_ready  out  1     ring     1 while the ring master holds no access,
                                   0 during a ring reset
ring_out_valid out  1     ring     response flit valid
ring_out_data  out  36    ring     response flit
ring_out_ready in   1     ring     response taken
scan_en        in   1              scan shift enable, clock gates' test enable
scan_mode      in   1              scan mode
scan_in        in   104            chain inputs, bit 12k+j is chain j of slice k,
                                   bits 96 to 103 are the top's own chains
scan_out       out  104            chain outputs, numbered as scan_in
============== ==== ===== ======== ==================================================

In func mode scan_en and scan_mode are 0. In shift mode both are 1 and both
clocks run at 10 ns.

=================
3 ciu_slice ports
=================

The slice's ports are listed below. Every input except egr_ready and
ring_out_ready is registered at the slice edge before any logic. The top
instantiates the slice without parameter overrides. It drives the completion
and issue inputs of slice k from a stage register that serves slice k alone
(g_stage[k] in ciu_top), rel_credit from the release merge and core_rst from
the reset synchronizer.

============== ==== ===== ======== ==================================================
Port           Dir  Width Clock    Description
============== ==== ===== ======== ==================================================
core_clk       in   1              core clock
ring_clk       in   1              ring clock
core_rst       in   1     core     synchronous, active high, from the top
ring_rst       in   1     ring     synchronous, active high, from the top
cpl_valid      in   1     core     beat valid, from this slice's stage register
cpl_slot       in   8     core     slot, tag[7:0]
cpl_data       in   512   core     beat data
cpl_drop       out  1     core     registered pulse, one beat dropped
iss_valid      in   1     core     record valid, from this slice's stage register
iss_slot       in   8     core     slot
iss_tenant     in   7     core     tenant
iss_stream     in   1     core     stream bit
iss_length     in   6     core     length in bytes minus one
iss_credit     out  1     core     registered pulse, one FIFO entry freed or one
                                   record dropped
iss_drop       out  1     core     registered pulse, one record dropped
rel_valid      out  1     core     registered, slot released
rel_slot       out  8     core     released slot
rel_credit     in   1     core     pulse, one entry of the top's release FIFO freed
egr_valid      out  1     core     registered
egr_data       out  128   core     registered
egr_tenant     out  7     core     registered, bit 6 not used by the top
egr_stream     out  1     core     registered
egr_last       out  1     core     registered
egr_bytes      out  4     core     registered
egr_ready      in   1     core     not registered, loads the output register
ring_in_valid  in   1     ring     flit from the previous node
ring_in_data   in   36    ring
ring_in_ready  out  1     ring     registered, 0 in the cycle after a flit
                                   is taken
ring_out_valid out  1     ring     registered
ring_out_data  out  36    ring     registered
ring_out_ready in   1     ring     not registered, loads the ring output register
scan_en        in   1
scan_mode      in   1              may be left unused
scan_in        in   12             chains 0 to 10 core_clk, chain 11 ring_clk
scan_out       out  12             tied to 0 in the RTL
============== ==== ===== ======== ==================================================

=========
4 Formats
=========

4.1 Issue record
----------------

The issue record on iss_record has the fields below.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
[10:0]  tag      slice in [10:8], slot in [7:0]
[17:11] tenant   tenant within the slice, below TENANTS (48)
[18]    stream   stream of the tenant, 0 or 1
[24:19] length   bytes minus one (1 to 64 bytes)
[31:25]          reserved, ignored
======= ======== ===========================================================

A slot of length L has length[5:4] + 1 chunks, and its last chunk holds
length[3:0] + 1 bytes.

4.2 Completion header and beat
------------------------------

cpl_header[10:0] is the tag and bits [23:11] are ignored. Every beat carries
64 bytes, with chunk k in cpl_data[128k+127:128k] and byte b of a chunk in
bits [8b+7:8b]. Chunks beyond the record's length are not sent.

4.3 Egress chunk
----------------

Slice k sends on egr_valid[k] a chunk of 16 bytes on its slice of egr_data,
with the tenant and stream bit of its stream. egr_bytes is the number of valid
bytes minus one, 15 except on a slot's last chunk (egr_last = 1), where it is
length[3:0]. The valid bytes are the lowest ones, and the rest are those of
the beat.

4.4 Released tags
-----------------

A released tag appears on lane 0 (rel_valid[0], rel_tag[10:0]) or lane 1
(rel_valid[1], rel_tag[21:11]). rel_valid[1] is 1 only when rel_valid[0] is 1, and each slice releases at
most one tag per cycle. Each tag is released exactly once, after the last
chunk of its slot has been granted. The release can appear before that chunk
has left the egress port, and the tag is free from then on.

===============
5 Register ring
===============

5.1 Flit
--------

Request and response flits have the format below.

======== ========== ========================================================
Bits     Field      Meaning
======== ========== ========================================================
[35:32]  hop        node that serves a request, 0 for the top, k+1 for
                    slice k
[31]     write      1 for a write, 0 for a read
[30]     response   0 in a request, 1 in a response
[29]     error      1 when the access was refused, in a response
[28:16]  address    register address
[15:0]   data       write data, or read data in a response
======== ========== ========================================================

The ring master accepts one request on ring_in at a time and keeps
ring_in_ready at 0 until the response has been taken on ring_out. The request
travels from the master through the top's node (hop 0) and slices 0 to 7
back to the master, and each node that it passes reduces its hop by one. A
request that returns to the master unserved (hop 9 to 15) becomes a response
with error = 1. A flit offered on ring_in with response = 1 goes round the
ring and comes back on ring_out unchanged.

A response carries the hop as it was sent on ring_in and the write and
address fields of the request. Its data field is given below.

================================================ ===============================
Outcome                                          Data in the response
================================================ ===============================
read that succeeds                               the register value
write that succeeds                              the write data of the request
error: core side not ready, register error, or   the data of the request,
no node served the hop                           unchanged
================================================ ===============================

Each ring node takes a flit at most every other ring cycle, so a response
takes at least two ring cycles per node on its way round.

5.2 Top node registers
----------------------

The top's node (hop 0) holds the registers below. Every top register is read
only, and the counters are cleared by a core reset.

================================ ====== ==============================================
Address                          Access Contents
================================ ====== ==============================================
slice x 16 + counter x 2         read   counter bits [15:0], and bits [31:16] into
                                        the holding register
slice x 16 + counter x 2 + 1     read   the holding register
0x080                            read   {8'd8, TENANTS}, 0x0830 for 48 tenants
================================ ====== ==============================================

The counter index and the point at which each event is counted are listed
below. Each counter has 32 bits and wraps, and each event reaches it one or
two core cycles after its counting point.

===== ================= ======================================================
Index Counter           Counting point
===== ================= ======================================================
0     beats             decode stage in the top, including beats that the
                        slice later drops
1     records           decode stage in the top, including records that the
                        slice later drops
2     chunks            egress port of the slice, egr_valid and egr_ready
3     released tags     the slice's release reaching the top
4     dropped beats     the slice's beat drop
5     dropped records   the slice's record drop
===== ================= ======================================================

Indexes 6 and 7, every write (including one to 0x080) and every other
address are answered with error = 1. The holding register is cleared by a
core reset and loaded only by a low-half counter read that succeeds. A
high-half read of any counter address returns it.

5.3 Slice node registers
------------------------

Each slice's node (hop k+1 for slice k) holds the registers below.

================== ========== ================================================
Address            Access     Contents
================== ========== ================================================
t, below TENANTS   read/write [5:0] weight of tenant t minus one, reset 3,
                              [15:6] read 0 and ignored on write
0x080              read       {8'd0, TENANTS}, 0x0030 for 48 tenants
================== ========== ================================================

A tenant of weight w receives w chunks per DWRR round. A new weight takes
effect at the tenant's next deficit reload. A write to 0x080 and an access to
any other address are answered with error = 1 and have no effect.

An error answer caused by a core reset does not always mean that the access
had no effect. If a core reset shorter than about three ring cycles ends just
as a node raises its request, the access can be carried out after the reset,
on reset values, and still be answered with error = 1. This weakness is known
and not fixed. A request raised before the reset is never carried out.

=======================
6 Requester obligations
=======================

The requester keeps the rules below.

1. A completion beat is presented no earlier than the cycle after the cycle in
   which its issue record was accepted.
2. Each accepted record receives exactly one beat. A stream whose head slot
   never receives its beat waits for it until a core reset.
3. A tag is issued again only after it has appeared on rel_tag. After a core
   reset every tag is free, but a tag whose completion was outstanding at the
   reset is issued again only once that completion has returned or can no
   longer return. The old completion has returned when it was accepted at
   the completion port in the same cycle as the new record or earlier.
4. Records whose data must stay in order carry tags of one slice and the same
   tenant and stream bit. The tenant is below TENANTS.
5. rel_tag is taken in every cycle in which a lane is valid.
6. On the ring, the system waits for each response before the next request.
   It treats an access answered with error = 1 as one that may or may not
   have been performed, and repeats it.
7. core_rst_n stays low for at least four rising edges of core_clk, and
   ring_rst_n for at least three of ring_clk.

The outcome of a beat or record that breaks rules 1 to 4 is given in
section 8.2.

=====================
7 Reset of one domain
=====================

Each clock domain can be reset while the other runs. Edge F is the first edge
of the domain's clock at which its synchronizer samples the reset pin low,
and edge R the first at which it samples it high again. The top's logic is in
reset at edges F+2 to R+1, and each slice's at edges F+4 to R+3: the slice
takes core_rst from a stage register beside it and registers it again in its
own reset stage. The top's logic that takes slice pulses (release merge, issue
credits, counters and the top's ring node) is in reset at edges F+2 to R+3.
The synchronized reset also
cuts cpl_ready, iss_ready and ring_in_ready directly, so no transfer is taken
at edge F+2.

7.1 Core reset
--------------

The core ports behave as below during and after a core reset.

=================== ================================= ===================================
Port                During the reset                  After the reset
=================== ================================= ===================================
cpl_ready           0 from the cycle after edge F+1   1 from the cycle after edge R+5,
                                                      first transfer at edge R+6
iss_ready           0 from the cycle after edge F+1   1 from the cycle after edge R+5,
                                                      first transfer at edge R+6
rel_valid           0 from the cycle after edge F+2   0 until a slot is released
egr_valid[k]        0 from the cycle after edge F+4   0 until a chunk is granted
egr_stream[k]       0 from the cycle after edge F+4   0 until the slice's first chunk
                                                      after the reset
egr_last[k]         0 from the cycle after edge F+4   0 until the slice's first chunk
                                                      after the reset
cpl_valid,          ignored from edge F+2             sampled at edge R+6 and later
iss_valid
egr_ready           ignored from edge F+4             used again from edge R+4
ring ports          unaffected                        unaffected
=================== ================================= ===================================

egr_data, egr_tenant and egr_bytes are not reset and are defined only while
egr_valid is 1.

Beats and records that were accepted by edge F+1 and not yet sent are
discarded by the reset, and every tag is free after it. A chunk transferred on
an egress port by edge F+4 is a correct chunk of its stream. After the reset
every counter reads 0, every weight field 3 and every credit count is full.

A ring access to a node whose core side is in reset is answered with
error = 1. The node sees the reset through its core-ready level, which falls
at edge F+2 in the top (F+4 in a slice) and reaches the ring side within three
ring_clk edges. After the reset it rises at the first core edge out of reset
at which the node's request is low, and again reaches the ring side within
three ring_clk edges. An access that reaches its node four or more ring_clk
cycles after edge R+4 is served normally. ring_in_ready keeps its normal
behaviour throughout, so an access offered in the first cycle after the reset
is accepted and answered, with error = 1 when it reaches its node too early.
An access in progress at edge F+2 receives either its normal response or
error = 1, and the reset then sets the register that it touched to its reset
value. A request raised before the reset is never carried out afterwards.
After a reset shorter than about three ring cycles, an access whose request
is raised as the reset ends can be carried out and still be answered with
error = 1 (section 5.3).

7.2 Ring reset
--------------

The ring ports behave as below during and after a ring reset, with F and R
counted in ring_clk edges.

=================== ================================= ===================================
Port                During the reset                  After the reset
=================== ================================= ===================================
ring_in_ready       0 from the cycle after edge F+1   1 from the cycle after edge R+2,
                                                      first transfer at edge R+3
ring_out_valid      0 from the cycle after edge F+1   0 until a response is ready
ring_in_valid       ignored from edge F+2             sampled at edge R+3 and later
core ports          unaffected                        unaffected
=================== ================================= ===================================

An access in flight at the reset is lost and no response is sent. A write in
flight may or may not have taken effect. The core side of any handshake
returns to idle, weights and counters keep their values, and traffic
continues.

======================
8 Order and collisions
======================

8.1 Order
---------

The chunks of one stream leave on their slice's egress port in the order in
which their records were accepted, and the chunks of a slot in the order 0 to
n-1. A slot is sent only after its beat has arrived, so a stream waits for its
head. Between two reloads of the deficits, every tenant that stays eligible
receives exactly its weight in chunks and no tenant receives more, and the two
streams of a tenant alternate while both are eligible. Deficits are reloaded
only in a cycle that grants a chunk. After a core reset the first grant
reloads them, tenant 0 has first priority and stream 0 goes first. Apart from these rules
the order between streams, and between slices, is free.

Each slice's tags are released in the order in which the last chunks of their
slots were granted. The order between slices is free, apart from the merge's
rotating priority, which starts after the last slice served (lane 1's slice
when both lanes carry a tag) and at slice 0 after a core reset. A tag appears
on rel_tag at most 310 core cycles after its slot's last chunk was granted,
and so at most 310 cycles after that chunk left the egress port. At most
73 earlier tags of the slice wait ahead of it, 65 under the grant loop's
release count of the 66-entry release queue and 8 in the top's FIFO. While
they wait in the top's FIFO, the merge serves the slice at least once in
every four cycles, which gives 1 + 4 x 73 = 293 cycles after the grant.
The queue keeps its backlog in rows of the stream table and sends from a
row of four slots in flops. Loading the next row leaves it at most two
cycles without a slot to send for every four sent, so the top's FIFO can
run empty only while the merge serves the slice faster than once in four
cycles. The derivation does not count such cycles, and the bound of 310
leaves 17 cycles above 293 for them. The testbench checks the bound on
every tag of every run; the most it has seen is 290 cycles
(+test=backpressure, every slice's queue held full).

A counter read includes every event that reached its counting point more
than two core cycles before the core side makes the access, and no event
after it. The access follows the request flit by a
number of ring and core cycles that is not specified.

8.2 Collisions
--------------

Where two requests meet on one address or resource, the outcome is as
follows. The last column names the testbench run (+test=NAME) or protocol
model (make model, with its seeded faults) that covers the case, or says
that none does.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Outcome
     - Covered by
   * - Beat in the same cycle as its record, or before it
     - Dropped and counted as a dropped beat. The record's stream then
       waits for a beat that does not come.
     - +test=errors (beats for tags not issued); messages model (fault
       early_completion)
   * - Second beat for one record, including one that arrives while the
       first waits in the write buffer
     - Dropped and counted, because the arrival flag is set when the first
       beat is accepted. The first beat's data is sent.
     - +test=errors (duplicate beats); pipeline model (fault
       duplicate_accepted)
   * - Record for a slot that is still issued
     - Dropped and counted (iss_drop), with its credit returned at once.
       The earlier record stays in force, and a beat sent for the new
       record is taken as the earlier record's completion.
     - +test=errors (duplicate record); not in the models
   * - Record with tenant TENANTS or more
     - Dropped and counted. A beat for its tag is dropped.
     - +test=errors (tenants beyond the slice size)
   * - Beat written in the cycle in which its record links the slot
     - The slot counts as arrived, and the stream becomes ready when the
       slot is its head.
     - pipeline model (fault ready_same_cycle)
   * - Issue and completion of one slot, the beat before the link
     - The beat is stored and the slot is ready from its link.
     - messages model (completion before its record is linked)
   * - Link write and head-next refill read on the link table
     - The refill read goes first, and the link stage waits one cycle for
       every refill read, even with a record for an empty stream. No record
       is lost or reordered.
     - pipeline_4slot model (fault no_refill_stall); +test=bursts
   * - Bank write and bank read
     - The read goes first while the write buffer is empty, and the write
       goes first when it is full. A beat in the slice's input register,
       even one that will be dropped, can hold back the next bank read by
       one cycle. A first chunk held in the bypass register is sent in
       either case.
     - pipeline model (faults grant_when_full, bank_read_at_grant);
       +test=bursts
   * - Stream-table row for back-to-back records
     - A record of the same tenant takes the row from the previous record's
       write, and any other record reads after that write. Every record
       sees the row as left by all earlier records of its slice.
     - pipeline model (fault no_forwarding); +test=bursts (alternating
       tenants)
   * - Head advance and link write in one cycle
     - A slot linked behind the released head becomes the new head. A slot
       linked behind the new head becomes its next slot.
     - pipeline models (faults release_link, new_head_link); +test=ordering
   * - Two beats for waiting heads in close succession
     - The bypass register keeps the older until its chunk is granted. A
       capture is made only into a free bypass register, and not while a
       bypass grant is in the grant register. The newer head's first chunk
       is read from its bank, later but in order.
     - pipeline model (faults bypass_replaced, bypass_capture_during_read);
       +test=bursts, +test=ordering
   * - Release of a tag and the last chunk of its slot
     - The release can appear on rel_tag before the last chunk has left the
       egress port. The chunk still carries the released slot's data.
     - messages model (tag reissued while its last chunk is queued)
   * - Release of a tag and its reissue
     - A record for the tag may be accepted from the cycle after the tag
       appears on rel_tag.
     - messages model (fault reuse_before_return); +test=workload,
       +test=random (tags reused after their release)
   * - egr_ready held at 0
     - The chunk stays on the port with egr_valid at 1. The slice grants at
       most four chunks beyond the one held on the port, five in all, and
       none is lost or repeated.
     - +test=backpressure
   * - Release queue of a slice full
     - The slice grants no slot's last chunk until a slot leaves its release
       queue for the top's FIFO. Other chunks continue. The queue sends a
       slot only while the top's FIFO of the slice has room.
     - +test=backpressure
   * - Issue FIFO of a slice near full
     - iss_ready is 0 for every slice. No record is accepted without a
       credit.
     - +test=bursts (records into one slice in every cycle)
   * - Ring access during a core reset
     - Answered with error = 1 and no effect (section 7.1), except for the
       short-reset case of section 5.3, where the access can take effect.
     - +test=core_reset (accesses during the reset, 3-cycle resets at ten
       points of an access)
   * - Request flit with response = 1 offered on ring_in
     - Goes round the ring and returns on ring_out unchanged.
     - none
   * - Ring access during a ring reset
     - Lost without a response (section 7.2).
     - +test=ring_reset (a reset at each of 48 ring cycles of an access)
   * - Request flit while the master holds an access
     - ring_in_ready stays 0 until the response has been taken.
     - +test=registers holds a response on ring_out_ready; a flit offered
       meanwhile is not aimed at
   * - Counter read while the counter increments
     - The low-half read returns the counter's value at the access and
       loads the high half of the same value. An increment at the same edge
       shows in the next read. A high-half read returns the high half
       loaded by the last low-half read of any counter.
     - none: the bench reads counters after traffic
   * - Weight write while the tenant is being granted
     - The tenant's deficit is unchanged, and the new weight is used from
       the next reload, which happens only in a granting cycle. A write at
       the edge of a reload is used from the reload after it.
     - +test=random writes weights during traffic and checks order only;
       +test=registers writes with the egress held
   * - Releases of several slices in one cycle
     - Two tags leave, lane 0 first, by the rotating priority of section
       8.1. The others wait in their slices' release queues and the top's
       FIFOs, and a slice whose queue is full grants no last chunk until an
       entry is free. Each tag appears on one lane once.
     - +test=workload (drain at full tenancy), +test=backpressure (every
       slice's release queue held full);
       the bench checks that lane 1 is never valid alone and that every tag
       is released once
   * - Record dropped in a cycle in which a record would leave the issue
       FIFO
     - The FIFO holds its record for that cycle, so one iss_credit pulse
       per cycle returns both credits in turn.
     - +test=errors (credits survive a run of dropped records)
   * - Issue credit taken and returned for one slice in one cycle
     - Both count, and iss_ready is loaded from the count after the take
       and the return.
     - +test=bursts
   * - Flit offered to a slice's ring node while it holds one
     - ring_in_ready of that node is 0 until the held flit has been sent,
       so the flit waits in the node before it.
     - slice sign-off bench ciu_slice_ring_tb (flits back to back with the
       output held)
   * - Low-half read of one counter, then high-half read of another
     - The high-half read returns the holding register, which holds the
       high half of the first counter.
     - +test=registers (holding register after another counter)
   * - Core reset and ring reset together
     - Each domain behaves as in section 7 for its own reset. An access in
       flight is lost without a response.
     - +test=random (ring resets during traffic); the two resets together
       are not aimed at
