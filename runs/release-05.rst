release-05: the release bars and the views on route-11's build
==============================================================

On route-11's build (a clean checkout of commit 2b083c8; release 1.1's
final DEF sha256 d115fdf7..., the ECO's 43a61162..., both byte for byte
route-10's), with signoff/pending and runs/signoff.csv as at that commit::

    signoff run signoff/gilia_ras_eco1.toml --release -j 8 --out build/signoff-release-eco1

It took 37 minutes and ended::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS gilia_ras_eco1: 31 passed; not applicable: rebuilt, levels, faults

as release-04 did on route-10's build: every check passed with the release
bars, the goals among them (857 nets rerouted against at most 900), and
the record check found route-11's figures within 2% of runs/signoff.csv.
The five surviving mutants of release 1.1 (run mutants-02) are listed by
name, the kit's extra DRC rules and density were left out as the sign-off
does at this size, and the SRAMs are black boxes to DRC and LVS.

Views
-----

On the same build, ``make handoff THREADS=4``, ``make check-handoff`` and
``make check-views THREADS=4`` (21 minutes) built the 15 views from the
ECO's final layout and closed with::

    16 passed, 0 failed
    func-slow: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 711 agree, 1 pessimistic, 2 bounded, 0 differ, 0 missing
    views: 3564 passed, 0 failed

Against release-04's views (the working build at commit a99d93f), the
DEF, LEF, netlist, five Liberty models, both SDC files and the scan view
have equal sha256. Each SPEF differs only in its ``*DATE`` line, and the
GDS only in its time stamps: read by the layout viewer's library, the two
GDS files hold the same 326 cells with the same shapes (a layout
comparison of both, ``LayoutDiff.compare``, reported them equal). The
figures of release-04's record therefore stand for these views.

Not run
-------

* ``make check-selftest`` on this build; it ran in release-04 on the same
  scripts and layouts.
* The kit's extra DRC rules and density, left out at this size as in every
  release.
