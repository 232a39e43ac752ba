release-04: the release bars on route-10's build, and the views of release 1.2
==============================================================================

On route-10's build (a clean checkout of commit 222bcb0, the ECO's final
DEF sha256 43a61162..., the layout of run eco1-11), with signoff/pending
and runs/signoff.csv as at commit a99d93f (the same rows and figures as
route-10 recorded)::

    signoff run signoff/gilia_ras_eco1.toml --release -j 8 --out build/signoff-release-eco1

It took 32 minutes, beside the view checks below, and ended::

    PASS  mutants      2 of 2 items passed, 1932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS gilia_ras_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check passed with the release bars, the goals among them (857 nets
rerouted against at most 900), and the record check found route-10's 28
figures of ``gilia_ras_eco1`` within 2%. The release bars list
the five surviving mutants by name (25, 90, 99, 102 and 107 in this draw),
which are the survivors of release 1.1 that run mutants-02 gives with
their reasons. The kit's extra DRC rules and density were left out, as the
sign-off does for a release of over 10,000 cells, and the SRAMs are black
boxes to DRC and LVS.

Test modes
----------

On the same build, ``make power-mbist-eco1 THREADS=4`` and ``make
power-shift-eco1 THREADS=4`` (the variants ``gilia_ras_eco1-mbist`` and
``gilia_ras_eco1-shift``, 13 and 10 minutes side by side) gave the figures
of eco1-11's layout in the working build to the last digit::

    gilia_ras_eco1-mbist: power_mw=98.185; drop/VDD 1.0014 % (at most 1.6), drop/VSS 0.98242 %
    gilia_ras_eco1-shift: power_mw=89.849; drop/VDD 1.0835 % (at most 1.6), drop/VSS 1.0498 %
    SIGNOFF PARTIAL gilia_ras_eco1-mbist (not signed off): 2 passed; not run: ...
    SIGNOFF PARTIAL gilia_ras_eco1-shift (not signed off): 2 passed; not run: ...

So the MBIST drop is within the share on route-10's clean build too.
Commit 2b083c8 makes ``make signoff`` run both variants after the ECO's
sign-off and own checks.

Views
-----

In the working build at commit a99d93f, whose ECO layout is the same file
as route-10's (equal sha256), with the views that ``make handoff`` had
built from it::

    make check-handoff
    16 passed, 0 failed
    make check-views
    func-slow: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    views: 3564 passed, 0 failed

``make handoff`` then reported nothing to do, so the 15 views are those of
eco1-11's layout. The largest difference of an arc that agreed was 8 ps.
The pessimistic arcs are those of release-03: the single-cycle setup of
``scan_en`` against ``clk`` in the functional models (31.249 to 31.250 ns
more than the flat multicycle path), the hold of ``scan_en`` against
``pclk``, which flat timing waives, and the falling hold of ``res_ready``
(16 to 38 ps more).

Register arrivals, from sign-off-style timing (``arrivals_*.log``): mean
``clk`` arrival 2.636 ns slow, 1.682 ns typical and 1.130 ns fast, ``pclk``
1.080, 0.687 and 0.465 ns, within 1 ps of release-03's. The model
sessions' worst slacks were +0.048/+0.184 ns (func slow, setup/hold),
+1.625/+0.115 (typical), +2.323/+0.055 (fast), +3.258/+0.184 (shift slow)
and +3.558/+0.055 (shift fast).

Own checks on seeded faults
---------------------------

In the same working build, ``make check-selftest THREADS=4`` (commit
a99d93f) built each case's bad input, from release 1.1's final layout for
the layout checks and from the ECO's views for the hand-off cases, and
closed in 10 minutes with ``selftest: 44 passed, 0 failed``: every own
check failed on its seeded fault with the line that names it, as in
release-02.

Not run
-------

* The seeded faults of the layout checks on the ECO's layout; they were
  built from release 1.1's, whose files the checks read in the same way.
* The kit's extra DRC rules and density, left out at this size as in every
  release.
* ``--release`` on ``gilia_ras`` (release 1.1's layout); its whole sign-off
  passed in route-10, and release-02 gave its release bars.
