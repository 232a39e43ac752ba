release-08: the release bars and the views of release 2.0
=========================================================

On run release-07's build (a clean checkout of commit 8fd3eaa), with
signoff/pending and runs/signoff.csv as at that commit::

    signoff run signoff/gilia_ras8.toml --release -j 4 --out build/signoff-release-ras8

It started at 15:58 UTC, after the sign-off and own checks of
``gilia_ras8`` and beside that run's two test-mode variants and the views
below. At 18:18 UTC it had passed 27 checks and was still running its
mutants check; the goals and record checks come after them.
Its last lines then::

    PASS  drc          3 of 3 items passed, 5140 s
    PASS  power        4 of 4 items passed, 5213 s
    PASS  routing      6 of 6 items passed, 6504 s
    PASS  ir           2 of 2 items passed, 7227 s
    PASS  gatesim      24 of 24 items passed, 7999 s

The checks passed were lock, design, size, structure, antenna, grid,
bench, placement, equiv, crossings, parasitics, electrical, corners,
slack, coverage, exceptions, clocks, constrained, sdc, rtl, lvs, macros,
drc, power, routing, ir and gatesim. It ran slower than the sign-off of run
release-07 (ir at 7,227 s against 3,692 s), sharing the machine with the
variants, the views and, from 17:19, a CI run. Its verdict is not known
here: release 2.0 is tagged only when it passes.

Views
-----

On the same build, beside it, ``make ras8-handoff THREADS=4``, ``make
check-handoff-ras8`` and ``make check-views-ras8 THREADS=4`` (15:34 to
16:28 UTC) built the views of ``gilia_ras8`` from its final layout into
``build/gilia_ras8/handoff`` and closed with::

    16 passed, 0 failed
    func-slow: 702 agree, 4 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 702 agree, 4 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 702 agree, 4 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 712 agree, 0 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 712 agree, 0 pessimistic, 2 bounded, 0 differ, 0 missing
    views: 3564 passed, 0 failed

Not run
-------

* ``make check-selftest`` on this build.
* The kit's extra DRC rules and density, left out at this size as in
  every release; the SRAMs are black boxes to DRC and LVS.
