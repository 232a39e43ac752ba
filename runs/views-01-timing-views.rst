views-01: timing views against the final layout
================================================

The five Liberty models of release 1.0 had never been compared with
timing of the layout they stand for, and the arrival table of the
integration notes lay 32 to 90 ps earlier than the sign-off's means. This
run compared them on a copy of route-07's build (the layout of commit
58c35a1, not changed), with the new ``make check-views`` and
``flow/handoff_arrivals.tcl`` of commit 288b4db. The final stage's SPEF
files that the check reads equal those of release-01's own extraction
(``signoff-release/parasitics``) apart from the ``*DATE`` line.

Cause
-----

The arrivals were not a timer difference. OpenROAD, the sign-off's timer,
on the final DEF and the constraints without ``set_driving_cell`` gives
2.542 and 0.997 ns at the slow corner, as the hand-off session did. With
the constraints whole it gives 2.632 and 1.080 ns, the sign-off's figures,
at each corner. The whole gap is the ``sg13g2_buf_2`` that the
constraints put in front of each clock pin, which the model sessions
leave out on purpose.

The models differed from flat timing in three ways, each the same on every
arc. Read at zero slew and the 20 fF of ``set_load``, every setup arc lay
190 ps and every hold arc 50 ps below flat timing, the clock uncertainty.
The clock-to-output and clock-tree arcs were nominal, 5% under the late
flat delays and 5% over the early ones, and each output's table counts
its load from the pin's own capacitance. Read bare, without these,
1,280 of the 1,432 arcs of func-slow and shift-slow failed. A chip timer
reading the slow model on a one-instance top (OpenSTA, with the block's
uncertainty, 0.95 and 1.05 cell derates and 20 fF) gave ``res_last`` 4.980 ns late and 4.313 ns
early, where flat timing gives 4.978 and 4.313, and the falling hold of
``rec_valid`` 1.924 ns against flat 1.925. So the models are right, but
only under conditions that the integration notes did not ask of the chip.

Fix
---

The model scripts are unchanged, and the rebuilt models equal release
1.0's byte for byte. The integration notes now ask the chip for the
block's clock uncertainty and derates and say how the output tables count
their load. The arrival table comes from a session of its own per corner
with the constraints whole (``logs/arrivals_CORNER.log``), and the model
sessions no longer print arrivals.

``make check-views`` reads each model as the chip's timer does and
compares every port arc with flat timing, with the rule of Checks of the
views in the integration notes: 10 ps or 2%, beyond which only the side
that asks more of the chip passes, and latency has no such side.

=========================================  ==========================  ==========================
figure                                     release 1.0                 views-01
=========================================  ==========================  ==========================
mean ``clk`` arrival, slow / typ / fast    2.542 / 1.624 / 1.095       2.632 / 1.679 / 1.129
mean ``pclk`` arrival, slow / typ / fast   0.997 / 0.635 / 0.433       1.080 / 0.687 / 0.465
``rec_`` registers, slow                   2.545                       2.635
arcs failing, func-slow and shift-slow     1,280 of 1,432 (bare)       0 of 1,426 (as the chip)
arcs failing, all five models              not compared                0 of 3,564
=========================================  ==========================  ==========================

``make check-views`` on the rebuilt models took 7.5 minutes, with two
views timed at once at 4 threads each. The target now times one view at a
time unless ``VIEWS_JOBS`` asks for more. The sign-off of route-07 gives the same means, 2.632, 1.679 and 1.129 ns
and 1.080, 0.687 and 0.465 ns. Lines from the check::

    OK   func-slow output max res_last clk rise: model 4.980, flat 4.978, difference +0.001 ns
    OK   func-slow hold rec_valid clk fall: model 1.924, flat 1.925, difference -0.000 ns
    OK   func-slow latency max clk clk rise: model 2.859, flat 2.858, difference +0.000 ns
    PESS func-slow setup scan_en clk rise: model 3.983, flat -27.267, difference +31.249 ns
    BOUND func-slow setup rst_n clk rise: model -1.074, flat timing bounds the path by set_max_delay without clock latency (1.051 as a check at the pin)
    func-slow: 701 agree, 5 pessimistic, 6 bounded, 0 differ, 0 missing
    views: 3564 passed, 0 failed

The self-test's views cases, run alone (``--case views``), ended with
``selftest: 2 passed, 0 failed``. In views-arc the slow model's rise setup
of ``rec_valid`` was 0.2 ns smaller, and only that arc failed::

    FAIL func-slow setup rec_valid clk rise: model -0.649, flat -0.449, difference -0.200 ns
    views: 711 passed, 1 failed

What failed or was not checked
------------------------------

* Six arcs of each functional model and two of each shift model are
  bounded in flat timing by ``set_max_delay -ignore_clock_latency`` and
  held in the model as clocked checks. They pass as bounded because the
  chip must time those inputs as asynchronous. ``rst_n`` at the slow
  corner may arrive 2.1 ns later by the model than by the block's bound.
* The tables were read at zero slew and 20 fF only. Pulse width and
  minimum period arcs were not compared. The chip timer's reading of a
  model was seen on the two arcs above, and the script converts the rest
  the same way.
* The comparison uses the same extraction as the models, so an error of
  extraction is common to both sides.
* The whole self-test and the sign-off were not run. ``make check-handoff``
  on the rebuilt views closed with ``16 passed, 0 failed``.
