release-10: the one-piece sign-off of commit 76dfb0d
====================================================

In a clean checkout of commit 76dfb0d on this machine, with an empty build
folder (a link to the machine's cache)::

    make signoff SIGNOFF_ARGS=--record THREADS=4

The run started at 04:31 UTC, beside the derivative's test-mode variants
and hand-off views of run release-09 in another checkout. It rebuilt both
layouts from the sources, byte for byte those that release-09 signed off:

=================  ==================================================================  ============
layout             final DEF sha256                                                    the same as
=================  ==================================================================  ============
``gilia_ras``      f3b1b499ef1ea4e634c75374be342cb846350dd1f58cb4489fded13967588d01    route-13
``gilia_ras8``     f0cdd6212c0ef2e2fdf44f6f9b03039421909666dc7d9e5ba1ac68a9812552b9    ras8-12
=================  ==================================================================  ============

Release 1.3's part ended::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with all nine own checks passing and both test-mode variants ending
PARTIAL with power and ir passed, the same figures as release-09.

The derivative's part ended::

    SIGNOFF PASS gilia_ras8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with all nine own checks passing; the mutant check's survivors were 10
and 25 again. When this record was written, the derivative's MBIST
variant had passed its power check (1,013 s) and was in its ir check,
and the scan shift variant had not started. Both passed on the same
layout, byte for byte, in run release-09.

``record`` is not applicable with ``--record``, which writes the figures
instead of comparing them. runs/signoff.csv holds this run's figures for
``gilia_ras`` and ``gilia_ras8``; the rows of ``gilia_ras_eco1``, a level
that is no longer built, were taken out.

Not run
-------

* The release bars (``--release``) at either level.
* The kit's extra DRC rules and density; the SRAMs are black boxes to DRC
  and LVS.
