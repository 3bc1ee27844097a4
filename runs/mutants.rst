##########################
Run record: mutant checks
##########################

The sign-off mutant check (signoff run --only mutants, four threads) draws
30 mutants over all modules and 20 more in control logic, and the bench of
the level must catch 85% and 70% of them. Both levels are tested by the same
top-level bench; the slice's configuration adds a small bench of its ring
input (tb/ciu_slice_ring_tb.sv).

=========================================== =============== ================ ========
Bench                                       Slice           Top              Time
=========================================== =============== ================ ========
first passing bench (commit a505487)        28/30, 19/20    21/30, 12/20     7 and 31 min
with the tests below                        30/30, 20/20    27/30, 17/20     7 and 31 min
plus bypass reuse and edge-tenant checks    30/30, 20/20    28/30, 19/20     6 and 17 min
frozen RTL (commit 3c0c685)                 30/30, 19/20    28/30, 19/20     15 and 25 min
weight-table answers (commit 36a71b7 RTL)   30/30, 18/20 *  28/30, 19/20     16 and 30 min
=========================================== =============== ================ ========

\* 18 of 20 with the slice ring bench, 17 of 20 (85%) by the design's own
bench alone, as the run's notes below give.

The first top run failed its bars. Its survivors sat in one slice's
per-stream refill, deficit, stream-turn and ring logic, which the bench's
traffic reached in too few slices, and in bits of data that never toggled.
The bench then gained a readback of every weight of a slice, a check of
exact DWRR rounds on three slices, a sweep that makes every slot of every
stream a head and reaches the third slot of each stream by a refill read,
checks of every field of a ring response, a data pattern that toggles every
bit, and the slice ring bench, which holds ring_out_ready low while new
flits are offered. The slice's ring input register reloading every cycle
cannot be seen through ciu_top, where one flit at a time is on the ring;
the slice ring bench catches it.

The last row extended +test=ordering (the latency bound in every slice
after each stream has used the bypass register), +test=fairness (tenant 0
against tenant 47 in every slice) and +test=core_reset and +test=ring_reset.
Three top survivors remain, above the bars but listed here:

* Slice 3's ring_out_valid inverted and slice 4's ring node send stuck at 1
  matter only when a ring node's output is held back, which the top's ports
  never do while one access is outstanding. The slice ring bench holds it.
* Slice 0's check of the tail state of a next slot needs a link to land
  while a refill of that stream is in flight. It is believed to change no
  output, which has not been proved.

On the frozen RTL of commit 3c0c685 (signoff run --only
lock,design,bench,coverage,mutants, three and four threads, beside the
flow), the slice's control set has one survivor: the reset condition of the
new egress flag register (rtl/slice/ciu_egress.sv, egress_stream) stuck at
0. With the reset gone the flag is unknown until the first chunk loads it,
and the bench reads egr_stream only while egr_valid is 1, so no bench run
sees it. make check-xprop reads egr_stream after reset and should find
it unknown under this mutant; that has not been run. The bench has not yet been given a check of its
own for it. The top's three survivors are those listed above.

The whole sign-off run of the routed slice (S23, runs/ciu_slice_signoff.txt)
gave the same result: all mutants 100% and the
control set 90% by the design's own bench, the one survivor again the
egress flag's reset condition stuck at 0. No bench check for it was added
in this pass.

Weight-table answers and the last survivors
===========================================

The weight table's read data and error now load only on the synchronized
request (commit 36a71b7). The registers run now opens with every answer class
of the table on all eight slices, and checks both the error bit and the
returned data of each: a weight write and read in range, a write and a read of
the identification register, and accesses beyond the table (TENANTS,
TENANTS + k, 64 + t, 0x1000 + t and 0x1fff - k, where t is the tenant just
written). Reads carry request data, which only an error answer may return.
Success and error answers alternate, so an error bit left from the previous
access shows, and read-backs show that the refused writes changed no weight.
The run takes 50,664 core cycles, so its watchdog was raised from 56,000 to
80,000. The slice ring bench gained refused writes to addresses whose low
bits name a tenant, each followed by a read of that tenant.

The checks were run on copies of the RTL outside the repository. With
reg_error loaded with 0, the registers run stopped at slice 0's first refused
access, and the slice ring bench failed as well. With reg_error inverted, the
slice ring bench failed (the top bench was not rebuilt for that copy).

::

    BENCH FAIL test=registers cycle=456 time=536.370 ns: ring write hop 1 address 080 data 5a00: status 0 data 5a00, expected status 1 data 5a00
    BENCH FAIL ring cycle 95 time 476.370 ns: flit 9 out as 0c0809999, expected 0e0809999
    BENCH FAIL ring cycle 73 time 366.370 ns: flit 5 out as 0e0090025, expected 0c0090025

The bench before this change also failed on the copy with reg_error loaded
with 0, at the refused write of slice 3's identification register, so the
new checks widen existing ones to every class and slice.

The slice's run (signoff run signoff/ciu_slice.toml --only
lock,design,bench,coverage,mutants, three threads) printed the lines below.

::

    PASS  bench        16 of 16 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 981 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): rtl/slice/ciu_dwrr.sv:437: u_ring_node.reg_valid inverted as the condition of 'if (reg_valid) begin', in the logic of u_dwrr.reg_read_data
            note: survivor 101 (control): rtl/slice/ciu_egress.sv:171: u_cbuf.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_egress.egress_stream

The top's run, the same way, printed the lines below. Its survivors are the
three of the frozen RTL.

::

    PASS  bench        16 of 16 items passed, 685 s
    PASS  mutants      2 of 2 items passed, 1811 s
            note: survivor 7 (all): rtl/slice/ciu_slice.sv:383: u_slice3.ring_out_valid inverted in 'ring_out_valid <= node_out_valid;', in the logic of u_slice3.ring_out_valid
            note: survivor 19 (all): rtl/slice/ciu_ready_tracker.sv:291: 'next_state[s] == NEXT_TAIL' stuck at 1, in the logic of u_slice0.u_ready_tracker.next_state
            note: survivor 91 (control): rtl/slice/ciu_ring_node.sv:84: u_slice4.u_ring_node.send stuck at 1 in '~send', in the logic of u_slice4.u_ring_node.out_valid

Both runs ended SIGNOFF PARTIAL, because --only leaves the other checks out.

No test was written for the survivors below, for the reasons given.

* Weight-table read enable inverted (new with commit 36a71b7). The register
  then loads in every cycle except the one after reg_valid, and the ring node
  captures it one cycle later. It holds the value from the cycle before
  reg_valid, on the same address and weights, because the ring node holds
  the address from before its request crosses into the core, and no weight
  can change in that cycle. No port shows the difference. The slice ring
  bench passed with seeds 1 to 4 on a copy with both read registers' enable
  inverted. This has not been proved.
* Egress flag reset stuck at 0. The specification gives egr_stream only
  with a chunk, while egr_valid is 1 (Ports and Registers, sections 1 and
  4.3), and its core reset table (section 7.1) gives egr_valid and not the
  flags. Without its reset the flag keeps its last value after a core reset
  until the next chunk loads it, and egr_valid is 0 throughout. A bench
  check of its value there would be a rule that the specification does not
  make, so none was added. The project's four-state reset check sees it. On
  a copy of the RTL with the flag's reset line removed,
  checks/xprop/xprop.py for the slice printed ``egr_stream core 412 412 0
  FAIL`` and ``XPROP ciu_slice: FAIL``. The sign-off mutant check does not
  count that check.
* Slice 3's ring_out_valid inverted in its hold term and slice 4's node send
  stuck at 1 in out_valid's hold term change a slice's ring output only while
  ring_out_ready holds it back. In ciu_top that ready is the next node's
  ring_in_ready, which is 0 only in the cycle after the node takes a flit or
  while it holds one. The ring master takes one request at a time and keeps
  ring_in_ready at 0 until the response has been taken (section 5.1), so one
  flit is on the ring at a time and no slice's ring output is ever held back.
  No input at the top's ports can show either mutant. The slice ring bench,
  which holds ring_out_ready low behind back-to-back flits, failed on slice
  copies of both (``ring output changed while ring_out_ready was low`` and
  ``2 flits not returned, 1 not taken``), but a bench of the slice does not
  count at the top.
* Slice 0's tail-state check stuck at 1 lets a link to a stream whose next
  state is UNKNOWN set it to LINKED. UNKNOWN lasts two cycles after a head
  advance. In the first, the refill read holds the link table and the link
  stage waits, so no link lands. In the second, the refill data arrives with
  the link, and the refill rule also gives LINKED, because the refilled slot
  is either the tail that the link is written behind or already has a link of
  its own. By this argument the mutant changes no state that an output reads.
  It has not been proved. The ordering run already sweeps a link across the
  refill read of a head advance (link_at_grant, three slots queued).

Commit 8415e47's RTL
====================

The slice RTL of commit 8415e47 (the release-credit test as a register, a
buffer_valid copy per bank) was run through sign-off's function checks
(signoff run --only function, three threads for the top and two for the
slice, out folders outside the repository). Both levels pass their bars;
the bench reads 16 of 16 runs, coverage 3 of 3 (lines 100.0%, branches
99.2% by the design's own bench at the slice), latency 10 cycles.

The slice's two control survivors are the ones listed above: the weight
table's read enable inverted, and the egress flag's reset stuck at 0. At
the top the draw kept the three survivors above and added one:

* Slice 6's stream turn of tenant 29 inverted (rtl/slice/ciu_dwrr.sv,
  ``turn[t] <= ~turn[t]``), so that this one tenant's turn bit never
  changes and its second stream waits while its first is eligible. The
  bench's exact deficit rounds run on three slices and its fairness run on
  tenants 0 and 47 of every slice, so no run makes tenant 29 of slice 6
  keep both of its streams eligible and reads their order. A run that
  alternates two streams of every tenant in every slice would show it; it
  has not been written, the survivor is open, and the design stays as it
  is.

The stream_turns run (commit 57b44da)
=====================================

The bench's stream_turns run takes smoke's place in both design files
(commit 57b44da). It keeps both streams of every tenant in every slice
backlogged and checks that each tenant's grants alternate between them. On
a copy of the RTL in which only slice 6's tenant 29 never turns, every
other run passed and stream_turns failed:

::

    BENCH FAIL test=stream_turns cycle=2332 time=2742.432 ns: stream turn: grant 1 of slice 6 tenant 29 went to stream 0 with both streams backlogged, expected stream 1

CI on a clean clone of commit df3cd4e (make ci, empty HOME, four flow and
two sign-off threads) ran the mutant checks of both levels. Both met their
bars. The top kept the three survivors of the frozen RTL listed above, and
the stream turn survivor is gone. The slice kept its two (the weight
table's read enable, the egress flag's reset). The bench read 16 of 16 and
coverage 3 of 3 on both levels, latency 10 cycles.

The last survivors
==================

This pass answers the four survivors above without changing the RTL, the
draw or the run lists. Both design files keep their twelve runs. Bad copies
of the RTL were made outside the repository, with the change in slice 0
alone (a renamed copy of the slice module in ciu_top's u_slice0), and run
through the design and bench checks (three threads).

Egress flags after a core reset
-------------------------------

The egress flags are reset with egr_valid, and the core reset table now says
so: egr_stream and egr_last are 0 from the cycle after edge F+4 until the
slice's first chunk after the reset (Ports and Registers, section 7.1). The
bench checks both flags of every slice from the quiet window of each core
reset until that slice's next chunk. The core_reset run now drains a
two-chunk slot on stream 1 in every slice before its short resets, so every
flag is 1 when the first of them begins, and it fails unless each slice's
egr_stream was 1 at some reset. The run grew from 16,680 to 16,731 cycles.

A copy without egress_stream's reset, and one without egress_last's, each
failed core_reset, and the second also failed random with seed 2.

::

    BENCH FAIL test=core_reset cycle=4954 time=5825.904 ns: slice 0 egress flags after core reset: egr_stream 1 egr_last 0, expected 0 0
    BENCH FAIL test=core_reset cycle=1170 time=1375.920 ns: slice 0 egress flags after core reset: egr_stream 0 egr_last 1, expected 0 0
    BENCH FAIL test=random cycle=2553 time=3002.328 ns: slice 0 egress flags after core reset: egr_stream 0 egr_last 1, expected 0 0

In the slice's mutant run the flag starts at a random value, so the same
check stops the first run during the reset at the start:

::

    BENCH FAIL test=stream_turns cycle=6 time=7.056 ns: slice 0 egress flags after core reset: egr_stream 1 egr_last 0, expected 0 0

Weight-table read enable
------------------------

No port shows this mutant, so it was answered with a Yosys proof,
formal/weight_read.sby (Protocol models, section 10). One task proves, with both clocks, that the slice's
ring node raises reg_valid only after a cycle without it and out of core
reset, with the same address and write bit at both core edges of that
cycle. The other proves that ciu_dwrr with the read data's enable inverted
gives the design's reg_read_data in every cycle in which the node loads it,
and the same reg_error in every cycle, under those rules. Both returned
PASS with the abc pdr engine from a start of zeros, in under a second and
about five seconds.

::

    request: Proved output 3 in frame 15.  Property proved.  Time =     0.28 sec
             summary: engine_0 (abc pdr) returned PASS
    read:    Proved output 1 in frame 4.   Property proved.  Time =     2.16 sec
             summary: engine_0 (abc pdr) returned PASS

Dropping the reg_valid, reset or address assumption made the read task
fail within four cycles, and a ring clock free to change at every formal
step made the request task fail. The proof covers ring periods of 4.7 to
5.9 ns against the 1.176 ns core period, sampled at half core periods, and
not every phase relation of two asynchronous clocks. The sign-off check does
not read this proof, so the mutant stays on its list of survivors.

Tail-state check of the ready tracker
-------------------------------------

A copy with the check stuck at 1 in slice 0 passed all 16 bench runs,
including ordering's sweep of a link across the refill of a head advance
and stream_turns, which keeps both streams of every tenant backlogged. No
bench sequence that kills it was found. The pipeline model now checks the
argument above: a link lands on a stream whose next slot is unknown only in
the cycle in which its refill data returns, and the refilled slot is then
the link's tail or has a link of its own. Both pipeline runs passed with the
same state counts as before (288,422 and 750,857 states), and the fault
link_during_refill, which removes the refill stall and its own check, stops
its run with
"link on an unknown next slot without its refill data". The second half of
the check has not been seen to fail. This is a check of the model at three
and four slots, not of the RTL. A Yosys proof would need the slice's link
table, stream table, issue FIFO and grant loop together, and none was made,
so this survivor stays open.

Ring output hold terms
----------------------

The argument was checked against the RTL. Slice k's ring_out_ready is slice
k+1's registered ring_in_ready, which is 0 only in ring reset, in the cycle
after that node takes a flit, and while its input register holds a flit that
its node cannot take. The ring master sends one request and takes no other
until the response has been delivered (Ports and Registers, section 5.1), so
no node takes a flit while another is on the ring. Each slice registers
ring_rst once more, so the slices enter and leave ring reset one ring cycle
after the master and the top's node, all together. That cycle can hold back
slice 7's output, whose ready is the master's return_ready, but not the
outputs of slices 3 and 4, and the reset clears them at the next edge. No
sequence at the top's ports holds back either output, so both stay listed
as before.

Runs on this bench
------------------

The slice's sign-off function checks were run on the merged bench (signoff
run signoff/ciu_slice.toml --only lock,design,bench,mutants, three
threads, 17 minutes). The egress flag survivor is caught, and the weight
table's read enable is the one survivor left in the slice's draw:

::

    PASS  bench        16 of 16 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1062 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): rtl/slice/ciu_dwrr.sv:472: u_ring_node.reg_valid inverted as the condition of 'if (reg_valid) begin', in the logic of u_dwrr.reg_read_data

The top's run, the same way (27 minutes), kept the three survivors
discussed above:

::

    PASS  bench        16 of 16 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1636 s
            note: survivor 7 (all): rtl/slice/ciu_slice.sv:383: u_slice3.ring_out_valid inverted in 'ring_out_valid <= node_out_valid;', in the logic of u_slice3.ring_out_valid
            note: survivor 19 (all): rtl/slice/ciu_ready_tracker.sv:291: 'next_state[s] == NEXT_TAIL' stuck at 1, in the logic of u_slice0.u_ready_tracker.next_state
            note: survivor 91 (control): rtl/slice/ciu_ring_node.sv:84: u_slice4.u_ring_node.send stuck at 1 in '~send', in the logic of u_slice4.u_ring_node.out_valid
