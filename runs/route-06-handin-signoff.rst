route-06: the whole sign-off repeated on the bench of mutants-01
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again on commit
5608cbb, which adds to route-05's commit the bench checks of mutants-01 and
documents; the RTL, the constraints and the flow are unchanged. Every stage
of the flow was kept by its content stamp, so the sign-off read route-05's
final layout. The verdict is again SIGNOFF OPEN with only the rtl check
open on its tool row, and runs/signoff.csv came out identical to route-05's
(the same 23 figures). The project's own checks passed with the same
figures.

Excerpt of the command's summary::

    PASS  lock, design, size, placement, bench, structure, grid, antenna,
          coverage, macros, equiv, parasitics, electrical, corners,
          crossings, slack, exceptions, sdc, constrained, clocks, mutants,
          gatesim, power, routing, ir, lvs, drc, goals
    OPEN  rtl: 3258 of 22914 registers' next states differ from the RTL
    SIGNOFF OPEN gilia_ras (not signed off): 28 passed; open: rtl

What differs from route-05 is the function checks' bench:

==========================  ===============  ===============
figure                      route-05         route-06
==========================  ===============  ===============
mutants, all modules        27 of 30         29 of 30
mutants, control logic      16 of 20         16 of 20
line coverage               99.26%           99.26%
branch coverage             99.07%           99.07%
==========================  ===============  ===============

The survivors are 24, 90, 97, 100 and 105, as in mutants-01.

After it, on commit 2ae92fe of the same layout, ``make check-clock-tree``
(which now also fails on flop skew over 0.35 ns) passed at both corners,
``make check-selftest THREADS=4`` ended "29 passed, 0 failed", and
``make handoff`` with ``make check-handoff`` built and passed all 12 views.
