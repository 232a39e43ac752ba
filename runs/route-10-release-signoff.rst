route-10: clean checkout of 222bcb0, both layouts signed off
============================================================

A fresh clone of commit 222bcb0 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record THREADS=4``. It rebuilt release 1.1's
layout (final DEF sha256 d115fdf7..., byte for byte route-08's and
route-09's), built the ECO with the other nets held (eco1-11's method;
final DEF sha256 43a61162..., the same as the working build's), and ran
the whole sign-off and every own check on both::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gilia_ras_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

All nine own checks passed on each layout. The ECO's sign-off figures:
setup +0.048 ns (slow), hold +0.054 ns (fast), full-load power
112.23 mW, cells added 375, removed 215, moved 0, nets rerouted 857
against the goal of 900. runs/signoff.csv is this run's record.

Not run in this session: ``signoff run signoff/gilia_ras_eco1.toml
--release`` on this build, and the hand-off views and their checks from
this layout (started in the working build, not finished when the session
ended).
