ras8-07: the channel of banks 0 and 1 recounted, and the worst hold path
========================================================================

``make ras8 THREADS=8`` in a working clone of commit 8fd3eaa, with an
empty build folder, rebuilt the derivative in 39 minutes beside run
release-07. Its final DEF has sha256
15d12b0eeacd326363a6bd40257fe9a27b2fb414d9be8ff60fd55fa5ca1fab0c, run
ras8-06's byte for byte, so the figures below stand for release 2.0's
layout. The global route's log ends with 1,562 edges short (12 the worst
horizontal, 10 the worst vertical).

The channel's east end (finding G4)
-----------------------------------

The global route's congestion report puts its worst gcells, 10 to 11
tracks over, at x = 806 to 835 um and y = 1,332 to 1,411 um: the east
end of the channel between the SRAMs of banks 0 (y from 1,412 um, pins
facing south) and 1 (up to 1,330 um, pins facing north), where the channel
opens into the crossbar strip. ``scripts/cut_count.py`` reads the global
route's guides, the final DEF and the cell and SRAM LEFs, counts the nets
whose Metal3 or Metal5 guides cross an upright cut, and sorts each net by
the units at its two ends, following it through buffers and inverters.
At x = 817 um from y = 1,330 to 1,415 um::

    cut x = 817.0, y 1330.0 to 1415.0: 327 nets cross
      on Metal3: 180
      on Metal5: 158
        62  u_fail_store.g_bank[1] -> u_fail_store.g_bank[1]
        49  u_fail_store.g_bank[0] -> u_fail_store.g_bank[0]
        41  u_fail_store.g_bank[2] -> u_fail_store.g_bank[2]
        30  u_fail_store.g_bank[0] -> u_crossbar
        26  u_fail_store.g_bank[1] -> u_crossbar

(the first lines of 59; cuts at x = 810 and 832 um give 328 and 335
nets, in the same order). Banks 0 and 1 account for 111 nets inside
themselves and 56 read-data nets to the crossbar, which the channel is
there to carry. The 41 nets inside bank 2, and 6 inside bank 3, are not:
of each bank's 504 to 510 cells, 166 of bank 2's and 170 of bank 3's
(their arbiters, grant and request registers and the logic around them)
stand at the east end of the channel of banks 0 and 1 (x above 600 um,
y from 1,290 to 1,415 um), away from their own SRAMs at y = 1,085 and
886 um. Their nets to those SRAMs run through the channel's mouth.

So the overflow that remains has this cause: the placer draws the
arbitration logic of banks 2 and 3 north toward the crossbar strip's
entry, into the channel of banks 0 and 1. The fixes that follow from it,
not tried in this run, are a placement region that keeps each bank's
logic in its own channel's east end, and the bank column moved toward the
strip's mid-height as finding G4 proposes. Detailed routing ends with no
violation, as in ras8-06.

The worst hold path
-------------------

A timing session on the final database at the fast corner alone, with
the functional constraints and the flow's fast extraction, gives the
worst hold path of ``clk`` as the sign-off's +0.045 ns::

    u_fail_store.g_bank[0].u_bank.memory_write_data[60]$_DFF_PP0_/Q  1.273
    u_fail_store.g_bank[0].u_bank.u_sram._455_/X (sg13g2_a21o_1)        1.392
    hold61947/X (sg13g2_buf_1)                                          1.441
    ...u_sram.g_256x64.u_macro/A_DIN[60]                                1.442
    library hold time                                                   0.385
    slack                                                               0.045

The next three are A_DIN pins of banks 0 and 1 too, at +0.05 to
+0.06 ns. The SRAM's write-data hold time at the fast corner is 0.385 ns.
The flow repairs hold to 0.1 ns on the placement's estimates, but on the
routed parasitics the worst fast hold was +0.004 ns when the ECO stage
began (its log: ``ECO before: setup -0.022 ns (slow), hold 0.069 ns
(slow), 0.004 ns (fast)``). The ECO stage repairs hold to its margin of
0.03 ns (``flow/eco.tcl``); it inserted 100 hold buffers at 4 endpoints
and left the worst path at +0.045 ns. A larger margin for the derivative
is the fix at the cause; run ras8-08 tried it.
