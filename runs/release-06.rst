release-06: the one-piece sign-off, cut off by a machine stop
=============================================================

In a clean checkout of commit 8fd3eaa, with an empty build folder::

    make signoff SIGNOFF_ARGS=--record THREADS=4

The run started at 07:49 UTC and had finished release 1.1's and the ECO's
levels when the machine was shut down at about 10:30, during the ECO's
MBIST variant. The build folder and the log were in the machine's cache
and were lost with it; the figures below were read from the log while the
run was going.

* Release 1.1: final DEF sha256 d115fdf7..., byte for byte release 1.1's,
  and ``SIGNOFF PASS gilia_ras: 29 passed``; all nine own checks passed.
* The ECO: final DEF sha256 43a61162..., byte for byte release 1.2's, and
  ``SIGNOFF PASS gilia_ras_eco1: 30 passed``; all nine own checks passed.
* Not reached: the ECO's MBIST and scan shift variants, and all of
  ``gilia_ras8``.

Run release-07 repeated the whole command on a new machine from the same
commit.
