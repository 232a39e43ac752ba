eco1-review: review of the MBIST group change
=============================================

Before the patch was written into the layout, the change was given to a
reviewer with no part in it, with only the specification, the interface,
a description of the change and its RTL patch. The reviewer's task was to
break it at mode changes and limits. The findings are rows E1 to E12 of
the design review (doc/design_review.rst).

What was run
------------

The reviewer applied the patch to a copy of the RTL and ran a Verilator
bench of its own, with a memory model that can flip one bit of a chosen
read of a chosen memory and a latch model of the clock gate cell. The
project's testbench, simulator, equivalence check and sign-off were not
part of the review. Cases worked, each on the patched RTL:

* MBIST from idle by the pin: 5,144 cycles to ``bist_done``, every memory
  accessed 2,560 times, all in its own group's march;
* a start refused with the core busy (forced ``ingest_busy``): no memory
  clocked or enabled, and the next start passed;
* ``rst_n`` at ten points over the clear, both marches, the switch and the
  drain, with a fault already flagged: everything cleared, the next test
  passed;
* an APB read in each march, and a second start by pin and by CONTROL;
* every one of the eight state codes in scan shift: every slot and bank
  gate had its test enable high;
* a fault in each of the 16 memories on the first and the last read of
  its march, 48 runs, all reported; with the switch cut to two cycles the
  last-read faults of group 0 were missed, which shows that the case can
  fail.

Findings
--------

No functional fault. Two low findings: the plan still described release
1.1's MBIST (E1, fixed in the plan), and the groups differ by about 2 mW in
SRAM power (E2, no change). The review noted a CONTROL write made during
the drain, which starts a second test after the first ends, as release
1.1 does (E4), and left the timing of the new paths to the layout (E12).

After the review, the testbench part of the change, written from the
interface by another author, found one fault that the review had passed:
group 1's clock opened one cycle early, in the cycle of group 0's last
operation (E3, run eco1-bench). The review had counted the switch as
outside both marches.
