route-12 and route-13: release 1.3 laid out by the release's own flow
=====================================================================

Release 1.2 was an ECO on release 1.1's routed database. The crossing
repair (run cross-01) moves about a hundred registers to another reset
and changes the logic around three crossings. The ECO's planner finds
changed endpoints by comparing next-state values and does not look at
reset wiring, so it was not tried for this change. Instead the release's
level
``gilia_ras`` now lays out the patched sources (release 1.1's ``rtl/`` and
``tb/`` with ``eco/eco1.patch`` and ``eco/eco2.patch``) with the release's
own flow and settings, unchanged (commit d7bd2ff). The ECO stage, its
level ``gilia_ras_eco1`` and their scripts stay in the tree and build at
commit 63cd48e.

Each run is ``make final`` at 4 threads in a clean checkout, about ten
minutes on this machine.

========================  ==================  ==================
figure                    route-12            route-13
========================  ==================  ==================
commit                    dc5c8fc             4c24941
cells after synthesis     110,817             108,787
ECO stage start, setup    -0.174 ns (slow)    -0.335 ns (slow)
route gate setup, slow    +0.052 ns           +0.062 ns
route gate hold, fast     +0.050 ns           +0.069 ns
router violations         0                   0
global route overflow     579 edges           1,211 edges
insertion, slow           2.957 ns            2.842 ns
skew, slow                0.542 ns            0.460 ns
flop skew, slow           0.359 ns            0.261 ns
========================  ==================  ==================

route-12 failed the clock-tree check on the flops' share of the skew
(0.359 ns against 0.35 ns), with its latest flop in bank 1's MBIST compare
logic. The RTL changed again before any fix of the layout was tried, and
route-13, on the repair as released, passed every own check with margin,
so the release's floorplan keeps no bank regions (run ras8-09 gives the
derivative's). route-13's final DEF has sha256
f3b1b499ef1ea4e634c75374be342cb846350dd1f58cb4489fded13967588d01, and run
release-09 signs it off.

A whole ``make signoff`` on commit 251fbf2 (route-12's layout inputs) was
started and stopped after 20 of the release's checks had passed
(bench, equiv, crossings with the new reasons, slack, coverage among
them), when the RTL changed again.
