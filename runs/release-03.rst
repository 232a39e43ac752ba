release-03: the release bars on release 1.2's build, and its views
==================================================================

On route-09's build (a clean checkout of commit 360d616, the ECO's final
DEF sha256 419e335a...), with signoff/pending at commit a8a24f9::

    signoff run signoff/gilia_ras_eco1.toml --release -j 8 --out build/signoff-release-eco1

It took 30 minutes and ended::

    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1015 (at most 900) [open: the ECO rerouted 1,015 nets against its goal of at most 900 (run route-09); ...]
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL gilia_ras_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every check passed but the ECO's goal on rerouted nets, which
signoff/pending lists and which the release bars do not allow open. The
record check found route-09's 28 figures of ``gilia_ras_eco1`` within 2%.
So release 1.2 does not pass ``--release``; runs route-09 and eco1-stage
give the cause, and eco1-08 the one further attempt.

Views
-----

In the working build, whose ECO layout is the same file as route-09's
(equal sha256), at commit c10672b::

    make handoff check-handoff
    16 passed, 0 failed
    make check-views
    func-slow: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    views: 3564 passed, 0 failed

The views are built from the ECO's final layout into
``build/gilia_ras_eco1/handoff``. Register arrivals, from sign-off-style
timing (``arrivals_*.log``): mean ``clk`` arrival 2.635 ns slow, 1.681 ns
typical and 1.130 ns fast, ``pclk`` 1.080, 0.687 and 0.465 ns, within
3 ps of release 1.1's.

Not run
-------

* ``make check-selftest`` for release 1.2.
* The kit's extra DRC rules and density, left out at this size as in every
  release.
