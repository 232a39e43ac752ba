release-11: the release bars of commit 8e72ab5
==============================================

In a clean checkout of commit 8e72ab5 on this machine, with an empty build
folder (a link to the machine's cache)::

    make signoff SIGNOFF_ARGS=--release THREADS=4

Between commit 76dfb0d, which run release-10 signed off, and 8e72ab5 only
documents and run records changed, and runs/signoff.csv is release-10's.
The run started at 08:23 UTC, beside run views-02 in another checkout,
and rebuilt both layouts from the sources byte for byte:

=================  ==================================================================  ============
layout             final DEF sha256                                                    the same as
=================  ==================================================================  ============
``gilia_ras``      f3b1b499ef1ea4e634c75374be342cb846350dd1f58cb4489fded13967588d01    route-13
``gilia_ras8``     f0cdd6212c0ef2e2fdf44f6f9b03039421909666dc7d9e5ba1ac68a9812552b9    ras8-12
=================  ==================================================================  ============

Release 1.3's part ended at 09:37 UTC::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS gilia_ras: 30 passed; not applicable: frozen, rebuilt, levels, faults

with all nine own checks passing and both test-mode variants ending
PARTIAL with power and ir passed: MBIST 97.385 mW, drop 0.98483% on VDD
and 0.99425% on VSS; scan shift 89.79 mW, 1.0848% and 1.0627%, the
figures of release-10. The goals are a die every 27.503 cycles at eight
slots (at most 80), a die of 5.7499e+06 um2 and an aspect of 1.494, and
the record check found every figure equal to runs/signoff.csv.

The derivative's part::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS gilia_ras8: 30 passed; not applicable: frozen, rebuilt, levels, faults

with all nine own checks passing; the mutant check's survivors were 10
and 25 again. Its worst slack on the hold side is not a hold check but the
removal of ``presetn`` at the command crossing's word
(``u_command_crossing.destination_data[4]``) in shift at the fast corner,
+0.020 ns, as in release-10 (runs/signoff.csv holds 0.019632 as
``hold_slack_ns``); the worst hold check is +0.088 ns. Release 1.3's
removal there is +0.129 ns. Its goals are a die every 33 cycles, eight slots, a die of
7.0268e+06 um2 and an aspect of 1.4926.

Its test-mode variants ended PARTIAL with power and ir passed: MBIST
114.686 mW, drop 1.0975% on VDD and 1.0929% on VSS; scan shift
109.431 mW, 1.0779% and 1.0929%, the figures of release-09. The whole
run ended at 11:20 UTC with exit status 0, in 2 hours 57 minutes.

So both releases pass the release bars on the build of commit 8e72ab5:
release 1.3 is ``gilia_ras`` and release 2.1 ``gilia_ras8`` of that
commit. The commits after it change the self-test, the scan check's
message for a missing netlist, documents and records, and no stage input.

Not run
-------

* The hand-off views in this build; run views-02 built both levels' views
  on release-10's build, whose layouts are these byte for byte.
* The kit's extra DRC rules and density, as the sign-off leaves them out
  at this size; the SRAMs are black boxes to DRC and LVS.
