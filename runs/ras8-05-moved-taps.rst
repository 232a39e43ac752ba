ras8-05: the derivative with its new clock tree and the taps moved east
=======================================================================

The first closure pass of ``gilia_ras8``: the renamed top module, the
clock entry between stacks 0 and 1 with the tree builder's settings of
ras8-04, the skew budget of the SRAM taps, and the four diagonal taps
moved to 0.35 and 0.85 of the core's width. ``make ras8`` and then
``make signoff-ras8`` ran in a clean clone of commit d5af541 with an empty
build folder (8 threads); the later commits of that morning changed
documents only.

Flow
----

The global route was 1,153 edges short (``Total`` column of the final
congestion report), against 1,146 in ras8-01, with the tightest spot
again at the east end of the channel of banks 0 and 1, (806.4, 1,339.2)
to (835.2, 1,368.0) um, at 118% of what detailed routing can fill, and
0.4% of the die above 100%. Detailed routing ended with 0 violations and 0
antenna faults. The post-CTS step kept or tapped every SRAM clock within
its tolerance and its budget (no FLW-922 warning; the latest flop was at
2.635 ns at that stage). The route gate passed with setup +0.110 ns and
hold +0.198 ns at slow, and setup +2.365 ns and hold +0.065 ns at fast.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 649 s
  OPEN  ir           0 of 2 items passed, 1797 s
        fail drop/VDD: 1.6418 % (at most 1.6), 19.7 mV at clkbuf_leaf_2_u_ingest__0003_ (253.42, 189.491)
        fail drop/VSS: 1.7053 % (at most 1.6), 20.5 mV at ANTENNA_13 (298.8, 192.78)
  FAIL  record       24 of 27 items passed, 0 s
  SIGNOFF FAIL gilia_ras8 (not signed off): 28 passed; failed: record; open: ir

The record item fails because the layout changed and the run did not
renew runs/signoff.csv (no ``--record``): wire length, excepted endpoints
and the new ``outline_aspect`` figure. The figures were setup +0.110 ns
and hold +0.064 ns, 144.37 mW, 141,800 cells synthesized, 12.52 m of
wire. Every own check passed on the same layout:

===========================  ==============================================
check                        result
===========================  ==============================================
floorplan                    13 of 13, clock_entry with clk at x = 1,695.36
route                        0 violations, setup +0.110 ns, hold +0.065 ns
gating                       99.67% of flops behind a gate
hold buffers                 0.485% of cell area (1,324 buffers)
clock tree                   slow 2.654 ns, skew 0.473 ns, flops 0.276 ns;
                             fast 1.161 ns, 0.233 ns, 0.141 ns
power                        idle 2.00%, quarter load 30.36% of full load
xcheck, scan, taps           pass
===========================  ==============================================

So the clock tree closed: the release's tree had 3.131 ns and 0.603 ns on
this die (ras8-02).

Drop
----

The moved taps took the full-load drop from 1.833% / 1.764% (ras8-02,
quarter-point taps, 145.21 mW) to 1.642% / 1.705% at 144.37 mW, still
over the 1.6% share. The map (worst drop of each 400 x 360 um tile)
changed its shape: the east edge, which held the worst points before,
now sits at 14 to 16 mV, and the worst points moved to the south-west
corner over the ingest strip and the context table, 19.7 mV on VDD. Even
the points next to a tap are 6.5 to 7 mV down, and the far points of
every region 14 to 20 mV. The drop therefore comes mostly from spreading
the current sideways, through the Metal5 straps and the Metal1 rails,
between the upright TopMetal1 straps.

The test modes show the cost of the move. MBIST, whose current sits in
the SRAMs and therefore largely in the bank column, drops 2.073% on VDD
and 2.185% on VSS at 114.28 mW, with the worst point again in the
south-west corner, against 1.14% with the quarter-point taps (ras8-03).
The west third of the die sits at 21 to 25 mV in that mode, the east at 9
to 14 mV.

A trial on the same layout with the diagonal taps at 0.3 and 0.8 of the
width (sign-off ``--only power,ir`` with a changed copy of the
configuration) gave 1.68% on VDD and 1.59% on VSS at full load, so the
taps' position moves the drop between the regions without lowering it.

Next
----

Attempt 2 is the planned denser Metal5 spreading grid, with the diagonal
taps set so that the bank column is fed for MBIST as well as the slot
array at full load (ras8-06).

The 'tool:' row ``gilia_ras8-*:ir:pending/*`` is stale: the MBIST run
notes that nothing fails under it, since the variants now miss on their
own figures.

Checks seen to fail on the derivative
-------------------------------------

The two own checks that changed for the derivative were run once on a
bad input of the derivative's own placed layout (commit 032b54c's flow):

* ``check_floorplan.tcl`` with ``CLOCK_ENTRY=between_stacks`` on a copy of
  the placed DEF with ``clk`` moved to the old rule's x = 1,196.6 um::

    FAIL  clock_entry: clk at x = 1196.60, rst_n at x = 1705.44: clk not between the keep-outs of the first two north stacks

  and with ``clk`` at x = 1,400 um, over stack 0's keep-out::

    FAIL  clock_entry: clk at x = 1400.00, rst_n at x = 1705.44: clk over the keep-out of g_slot\[0\].u_slot.u_stack.g_256x32.u_macro, clk not between the keep-outs of the first two north stacks

* ``power_taps.py --check`` with the derivative's tap points against the
  configuration's old quarter-point taps, which it refused eight times,
  for example::

    FAIL VDD tap 1 at (817.48, 538.1) is not the planned crossing (1119.88, 538.1) of point (0.35, 0.25)

The clock-tree check itself did not change; it failed on the derivative
in ras8-02 (3.131 ns, 0.603 ns). ``make check-selftest`` gained two
release cases for the new items, which failed as expected on release
1.1's rebuilt layout.
