ras8-09 to ras8-12: the derivative laid out again with the crossing repair, and bank regions
=============================================================================================

The crossing repair (run cross-01) changes the RTL of both levels, so
release 2.0's layout had to be made again. Each run below is ``make ras8``
at 8 threads in a clean checkout on this machine, about ten minutes from
the patched sources to GDS. As a reference, ``make ras8`` in a checkout of
commit 63cd48e (rebuild-04) gave release 2.0's final DEF byte for byte
(sha256 15d12b0e...), so the flow repeats here, and its figures below are
release 2.0's layout.

ras8-09 (commit dc5c8fc, the first version of the repair) routed with 0
violations and met setup and hold on the route gate, but its clock tree
failed at the slow corner: 3.144 ns of insertion, 0.829 ns of skew and
0.594 ns among the flops, against 3.0, 0.6 and 0.35 ns. ras8-10 (commit
4c24941, the repair as released) gave 2.948 ns, 0.588 ns and 0.444 ns, so
it still failed the flops' share.

What the trees showed
---------------------

The latest flops were in the banks' gated trees in every run (bank 3's
``read_data_valid``, bank 6's ``pending_valid``, bank 1's
``compare_expect``). At the clock-tree stage, with placement parasitics,
the latest flop lay at 2.714 ns in release 2.0's layout, 2.735 ns in
ras8-09 and 2.737 ns in ras8-10, so the trees were alike as built. Routed,
release 2.0 added 0.09 ns, ras8-10 0.21 ns and ras8-09 0.41 ns, in step
with the global route's overflow (1,562, 3,858 and 2,340 edges, with the
tightest gcells at 123%, 140% and 132%, all at the east end of the channel
of banks 0 and 1). The bank trees also spanned far: in ras8-10, each
bank's roughly 500 cells had their median at x = 630 to 760 um, at the
east end of the 784 um SRAMs, and 40 to 55% of them stood outside the
bank pair's height, some over 1 mm away. They
are the arbiters and request registers (``issued_grant``,
``u_arbiter.last``, ``grant_slot``, ``pending_slot``,
``memory_address``), which take requests from every slot and so were
drawn toward the middle of the slot array. Each bank's gate then sat
between its SRAM and those cells, and its tree had to cover both. Finding
G4 had named a region per bank channel as the fix for the congestion at
the same spot (run ras8-07).

The fix
-------

``flow/ras8_floorplan.tcl`` now makes one inclusive region for each
facing pair of banks, from the banks' west edge to the slot array, at
the pair's height. Only the banks' own cells must stay inside it, so the
crossbar keeps the strip (commit 939a0f6, ras8-11).

=========================  ===========  ===========  ===========  ===========
figure                     release 2.0  ras8-09      ras8-10      ras8-11
=========================  ===========  ===========  ===========  ===========
commit                     63cd48e      dc5c8fc      4c24941      939a0f6
bank regions               no           no           no           yes
placed setup WNS (ns)      -            -            -0.03        -0.41
latest flop at CTS (ns)    2.714        2.735        2.737        2.745
insertion, slow (ns)       2.806        3.144        2.948        2.856
skew, slow (ns)            0.462        0.829        0.588        0.492
flop skew, slow (ns)       0.291        0.594        0.444        0.309
global route overflow      1,562        2,340        3,858        6,656
tightest gcells            123%         132%         140%         111%
route gate setup, slow     +0.095       -            -            +0.129
route gate hold, fast      +0.045       -            -            +0.086
router violations          0            0            0            0
=========================  ===========  ===========  ===========  ===========

The regions took the tightest spot from 140% to 111% of what detailed
routing can fill and spread the overflow out: more edges are over, by
less (7 and 10 tracks at worst against 12 and 13). The arbiters now stand
near their banks, so the request paths from the slots are longer, and
the placed setup slack fell to -0.41 ns. The timing ECO recovered it,
and the routed slack came out better than release 2.0's. Every own check
passed on ras8-11 (``make ras8-checks``).

ras8-12: drivers over their capacitance limit
---------------------------------------------

The sign-off of ras8-11 then failed its electrical check, the one check
that the route gate does not make::

    FAIL  electrical   15 of 19 items passed, 524 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer1435/X 339.2 fF (at most 300), rebuffer62623/X 315.9 fF (at most 300)

The four drivers (two rebuffers, ``g_slot[0].u_slot.u_search.context_q[79]``
and ``u_fail_store.g_bank[1].u_bank.u_sram.read_data[51]``) were over
already on the flow's own extraction of the routed layout, which takes the
slow corner's capacitance as the sign-off does. The timing ECO
(``flow/eco.tcl``, commit 76dfb0d) now counts such drivers and, when there
are any, repairs them with a 10% margin before its timing repair. On
ras8-12 it found the 4, and none were left on the final extraction; the
route gate read setup +0.139 ns at slow and hold +0.088 ns at fast, with
0 router violations. On the release's layout the count is 0, the stage
runs as before, and route-13's final DEF came out byte for byte again
(f3b1b499...). ras8-12's final DEF has sha256
f0cdd6212c0ef2e2fdf44f6f9b03039421909666dc7d9e5ba1ac68a9812552b9.

Not done
--------

The global route of ras8-11 is more widely over than release 2.0's
(6,656 edges), although detailed routing ends with no violation. A region
whose east edge stops short of the slot array, or taller channels, were
not tried.
