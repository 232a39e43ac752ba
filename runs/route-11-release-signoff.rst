route-11: clean checkout of 2b083c8, both layouts and the test modes signed off
===============================================================================

A fresh clone of commit 2b083c8 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record THREADS=4``, which since that commit
also runs the ECO's MBIST and scan shift variants. It took 94 minutes
(16:25 to 17:59 on one machine, with nothing else running but, at the
start, the two variants of release-04). It rebuilt release 1.1's layout
(final DEF sha256 d115fdf7..., byte for byte route-08's to route-10's) and
the ECO (final DEF sha256 43a61162..., byte for byte route-10's and
eco1-11's), and ended::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan ... PASS check-taps              (all nine own checks)
    SIGNOFF PASS gilia_ras_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS check-floorplan (eco1) ... PASS check-taps (eco1)  (all nine own checks)
    SIGNOFF PARTIAL gilia_ras_eco1-mbist (not signed off): 2 passed; not run: ...
    SIGNOFF PARTIAL gilia_ras_eco1-shift (not signed off): 2 passed; not run: ...

The variants run only the power and ir checks, so their verdict is
PARTIAL by design; both checks passed::

    gilia_ras_eco1-mbist: power_mw=98.185; drop/VDD 1.0014 %, drop/VSS 0.98242 % (at most 1.6)
    gilia_ras_eco1-shift: power_mw=89.849; drop/VDD 1.0835 %, drop/VSS 1.0498 % (at most 1.6)

``--record`` wrote runs/signoff.csv with no change from route-10's. The
own checks' figures on the ECO's layout equal eco1-11's in the working
build line for line (28 figures, among them clock insertion 2.968 ns and
flop skew 0.350 ns at the slow corner, idle 2.31% and quarter 38.39% of
full load, gating 99.59% and hold buffers 0.555%).

So from one clean checkout ``make signoff`` now gives every figure of the
README's targets table for release 1.2, the MBIST drop among them.
