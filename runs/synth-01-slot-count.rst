synth-01: first synthesis and the slot count
============================================

The first full-size synthesis ran on the RTL of commit 464cb7b with
``SLOTS`` = 8, through ``make synth`` (slow corner, 6.25 ns, wire estimates
from the technology LEF). The sizing rule of the specification takes the
count at this synthesis and sets ``SLOTS`` to come nearest 100,000 cells.
We count cells as the sign-off's size check does, with buffers and tie
cells left out.

=====================  =========  ============  =========
unit                   all cells  logic cells   registers
=====================  =========  ============  =========
slots (8)              115,151    108,436       24,424
scheduler              8,064      7,617         1,488
top-level glue         6,170      5,788         0
fail store             4,287      3,794         688
result buffer          1,636      1,465         302
ingest                 1,356      1,232         266
crossbar               610        594           208
core, APB, MBIST,      961        932           324
crossings, resets
total                  138,239    129,864       27,702
=====================  =========  ============  =========

A slot came out at 13,554 logic cells against the plan's 11,500, mostly in
its 64-record cache (2,365 flops and the shared comparators). Everything
else comes to 21,428 logic cells, of which the crossbar grows by about 74
cells a slot. The logic-cell total for each allowed slot count is then:

=======  ============  ===================
SLOTS    logic cells   distance to 100,000
=======  ============  ===================
5        89,200        10,800
6        102,800       2,800
7        116,300       16,300
=======  ============  ===================

``SLOTS`` is therefore 6, which gives 16 SRAMs and a throughput goal of one
die every 80 x 8 / 6 = 106.7 cycles with all slots busy. Counting buffers
too would have picked 5 (94,900 cells against 109,200), which is why the
counting rule is written down here.

The synthesis at ``SLOTS`` = 6 (commit after this record, same script) gave
103,277 cells, 97,277 logic cells and 21,348 registers. Its estimate missed
the clock by 0.82 ns, on the slots' search step, which is the next RTL
change. At 8 slots the worst path had been the scheduler's budget
arithmetic (-1.05 ns), and the synthesis tool then relaxed the whole clock,
so the 8-slot netlist's placed timing (WNS -3.21 ns) says little about the
design.

Not run here: placement at 6 slots, which follows in its own record.
