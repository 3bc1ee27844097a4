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
=========================================== =============== ================ ========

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
