ras8-06: the derivative's drop, with a denser Metal5 grid
=========================================================

ras8-05 left the full-load drop of ``gilia_ras8`` at 1.642% on VDD and
1.705% on VSS, over the 1.6% share, and the taps moved east had pushed
MBIST to 2.07% and 2.18%. Its drop map showed that even the points beside
a tap sit 6.5 to 7 mV down and the far points of every region 14 to
20 mV, so most of the drop comes from carrying the current sideways
between the upright TopMetal1 straps. Only the Metal5 spreading straps
(2 um every 26 rows) and the Metal1 rails carry it that way. The MBIST map
had the west third of the die at 21 to 25 mV and the east at 9 to 14 mV,
because the SRAMs draw MBIST's current and the bank column lies west.

Trials
------

Each trial is the sign-off's ``--only power,ir`` on a routed layout of
the derivative, with the configuration's taps changed in a copy where
the table says so. The layouts came from ``make ras8`` in clones with
``SPREAD_PITCH`` (and later ``SPREAD_OFFSET``) set in the flow
configuration. Drops are VDD / VSS.

======================  =============  ===============  =================  ================
grid (Metal5 spread)    taps (west,    full load        MBIST              router check
                        east)
======================  =============  ===============  =================  ================
26 rows (ras8-05)       0.35, 0.85     1.64% / 1.71%    2.07% / 2.18%      clean
26 rows (ras8-05)       0.30, 0.80     1.68% / 1.59%    -                  clean
13 rows                 0.35, 0.85     1.47% / -        -                  1,401 shorts
12 rows                 0.25, 0.85     1.49% / 1.45%    1.09% / 1.05%      1,530 shorts
14 rows                 0.25, 0.85     1.48% / 1.48%    1.09% / -          2 cut shorts
14 rows, offset +4      0.25, 0.85     final run below                     clean
======================  =============  ===============  =================  ================

Full-load power was 144 to 145 mW and MBIST 114 mW in every trial. A
dash is a figure that was not read.

The 12- and 13-row grids shorted VSS to VDD on Metal5, 1,530 and 1,401
times. A spreading strap sits 0.9 um above a row edge, over the rail
there and that rail's via stacks up to TopMetal1. At 26 rows the VDD
straps lie over even rails and the VSS straps, 13 rows higher, over odd
ones, each over a rail of its own net. At 13 rows every other VDD strap,
and at 12 rows every VSS strap, lies over a rail of the other net. A pitch
must therefore be an even number of rows whose half is odd (10, 14, 18,
22 or 26), and we took 14 rows (52.92 um). The 12- and 13-row drop figures
are estimates on a faulty grid, kept because they showed what the denser
grid is worth.

At 14 rows with the release's offset the router found two Cut Short
faults on TopVia1 at (14.5 to 15.8, 1,013.1) um. The TopMetal1 strap over
the west corridor is cut into pieces beside the bank pairs, and one piece
ended under a Metal5 strap, where its end via and a rail's stack stood too
close. Of the strap positions 2 rows apart that keep the rule above, only
4 rows above the release's offset leaves every piece end at least 0.5 um
clear of a strap; 2 rows above moved the fault to (14.5, 1,338.2) um.

Decision
--------

The derivative's configuration sets ``SPREAD_PITCH`` = 52.92 um (14 rows)
and ``SPREAD_OFFSET`` = 38.69 um, and ``RAS8_TAP_POINTS`` puts the west
diagonal taps back at the quarter points and the east ones at 0.85 of the
width (x = 817.48 and 2,783.08 um on VDD, 779.68 and 2,745.28 um on VSS).
``flow/pdn.tcl`` takes both settings and keeps the release's grid when they
are not set (run rebuild-03).

Routing
-------

The denser grid takes Metal5 tracks. The global route of the final layout
was 1,562 edges short against 1,153 in ras8-05, with the tightest spot
still at the east end of the channel of banks 0 and 1, at 123%, and 0.2%
of the die above 100%. Detailed routing and the ECO stage ended with no
violation.

Closing run
-----------

``make ras8`` built the final layout in a clean clone of commit c4a5876
with an empty build folder (final DEF sha256
15d12b0eeacd326363a6bd40257fe9a27b2fb414d9be8ff60fd55fa5ca1fab0c). Its
first ``make signoff-ras8`` ended on the ir check's stale-row item alone,
because signoff/pending still held ``gilia_ras8:ir`` while both drops
passed (1.47% on VDD and 1.49% on VSS)::

  FAIL  ir           2 of 3 items passed, 1620 s
        fail pending/*: nothing fails under the pending row gilia_ras8:ir: remove the row

The clone had been brought to commit b0b6515, which removes the
derivative's rows from signoff/pending and changes nothing else, while
that run was under way, but the sign-off reads signoff/pending when it
starts. The run was stopped in its DRC and LVS, and ``make signoff-ras8
SIGNOFF_ARGS=--record`` ran again in the clone at b0b6515.
Every stage was kept, so the sign-off, the own checks and the variants
all ran on the same routed database::

  PASS  slack        42 of 42 items passed, 579 s
  PASS  ir           2 of 2 items passed, 1781 s
  PASS  lvs          12 of 12 items passed, 1913 s
  PASS  drc          3 of 3 items passed, 1998 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS gilia_ras8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check's survivors were 10 and 25 only. All nine own checks
passed on the same layout, and both test modes passed their power and ir
checks on it (``make power-mbist-ras8`` and ``make power-shift-ras8``,
which the same make ran)::

  SIGNOFF PARTIAL gilia_ras8-mbist (not signed off): 2 passed; not run: lock, design, ...
  SIGNOFF PARTIAL gilia_ras8-shift (not signed off): 2 passed; not run: lock, design, ...

The variants run only ``power`` and ``ir``, so PARTIAL with both passed
is their full result. The figures:

=====================  ===========================  ===========================
figure                 ras8-05                      ras8-06
=====================  ===========================  ===========================
setup, worst           +0.110 ns                    +0.095 ns
hold, worst            +0.064 ns                    +0.045 ns (fast corner)
full-load power        144.37 mW                    145.59 mW
drop, full load        1.642% / 1.705%              1.47% / 1.49%
drop, MBIST            2.073% / 2.185%              1.07% / 1.06%, 115.0 mW
drop, scan shift       1.17% / 1.21%                1.08% / 1.10%, 108.86 mW
clock, slow corner     2.654 ns, skew 0.473 ns,     2.806 ns, skew 0.462 ns,
                       flops 0.276 ns               flops 0.291 ns
clock, fast corner     1.161 ns, 0.233 ns           1.213 ns, 0.201 ns
idle, quarter load     2.00%, 30.36%                2.47%, 30.61%
hold buffers           0.485%                       0.503%
global route short     1,153 edges                  1,562 edges
router violations      0                            0
=====================  ===========================  ===========================

The hold slack of +0.045 ns at the fast corner misses the aim of +0.05 ns
by 5 ps; it was not worked on. The clock tree's insertion rose by 0.15 ns
from ras8-05 with the new grid and the repair around it, and stays under
3.0 ns.

On the same build, ``make ras8-handoff`` wrote the hand-off views, ``make
check-handoff-ras8`` passed 16 of 16 and ``make check-views-ras8`` passed
3,564 arcs with none differing.

Not run: the whole ``make signoff`` over all three levels, ``signoff run
--release`` on ``gilia_ras8``, and the kit's extra DRC rules and density.
