release-07: the one-piece sign-off of release 2.0
=================================================

In a clean checkout of commit 8fd3eaa on a new machine, with an empty
build folder (a link to the machine's cache)::

    make signoff SIGNOFF_ARGS=--record THREADS=4

The run started at 10:42 UTC, with nothing large beside it but
``make ras8`` in a working clone (runs ras8-07 and ras8-08) and, from
15:34, the views and the release bars of run release-08, and ended at 17:16 UTC
with exit status 0. It rebuilt all three layouts from the sources:

===================  ==================================================================  =====================
layout               final DEF sha256                                                    the same as
===================  ==================================================================  =====================
``gilia_ras``        d115fdf7...                                                         release 1.1
``gilia_ras_eco1``   43a61162...                                                         release 1.2
``gilia_ras8``       15d12b0eeacd326363a6bd40257fe9a27b2fb414d9be8ff60fd55fa5ca1fab0c    run ras8-06
===================  ==================================================================  =====================

The sign-off's verdicts::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gilia_ras_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gilia_ras8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable with ``--record``, which writes the figures
instead of comparing them; runs/signoff.csv came out unchanged, byte for
byte, so every recorded figure repeated. At ``gilia_ras8`` the slowest
checks were drc (4,024 s from the start), lvs (3,867 s) and ir (3,692 s)::

    PASS  slack        42 of 42 items passed, 1237 s
    PASS  gatesim      24 of 24 items passed, 2362 s
    PASS  power        4 of 4 items passed, 2447 s
    PASS  ir           2 of 2 items passed, 3692 s
    PASS  lvs          12 of 12 items passed, 3867 s
    PASS  drc          3 of 3 items passed, 4024 s
    PASS  goals        7 of 7 items passed, 0 s

The mutant check's survivors were 10 and 25 at ``gilia_ras8`` (28 of 30,
20 of 20 in control) and 102 and 107 among the ECO's. All nine own checks
passed on each of the three layouts (check-floorplan, check-route,
check-gating, check-hold-buffers, check-clock-tree, check-power,
check-xcheck, check-scan, check-taps). The test-mode variants:

=========================  ===========  ===================  =========================
variant                    power (mW)   drop                 verdict
=========================  ===========  ===================  =========================
``gilia_ras_eco1-mbist``   98.18        1.00%                PARTIAL, 2 passed
``gilia_ras_eco1-shift``   89.85        1.08%                PARTIAL, 2 passed
``gilia_ras8-mbist``       115.0         1.07% / 1.06%                PARTIAL, 2 passed
``gilia_ras8-shift``       108.86        1.08% / 1.10%                PARTIAL, 2 passed
=========================  ===========  ===================  =========================

The variants run only ``power`` and ``ir``, so PARTIAL with both passed
is their full result. The ECO's drops are the sign-off's figure, the
worse of the two supplies; the derivative's give VDD and VSS from the ir
logs.

Figures of ``gilia_ras8``
-------------------------

The layout is run ras8-06's byte for byte, and so is every figure read:
setup +0.095 ns (func, slow), hold +0.045 ns (func, fast) and +0.163 ns
at slow; full-load power 145.59 mW and drop 1.49%; 30.95 cycles a die
at 8 slots; coverage 99.60% of lines and 99.21% of branches; clock
insertion 2.806 ns, skew 0.462 ns and flop skew 0.291 ns at slow, 1.213,
0.201 and 0.130 ns at fast; 99.67% of flops gated; hold buffers 0.503%
of cell area (1,423); idle 2.47% and quarter load 30.61% of full load.

Not run
-------

* The kit's extra DRC rules and density, left out at this size as in
  every release; the SRAMs are black boxes to DRC and LVS.
* ``make check-selftest`` on this build.
