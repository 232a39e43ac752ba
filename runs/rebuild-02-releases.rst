rebuild-02: releases 1.1 and 1.2 rebuilt after the derivative's closure changes
===============================================================================

The derivative's closure changed four files that release stages read, so
every release stage ran again:

* ``tools/synth.tcl`` takes the top module's name as an argument (the
  derivative's top is now ``gilia_ras8``), with ``gilia_ras`` for the
  releases.
* ``tools/tools.mk`` holds the derivative's tree builder flags beside the
  releases' own, which are unchanged.
* ``flow/post_cts.tcl`` has the skew budget of the SRAM clock taps, which
  acts only where the flow sets ``CLOCK_SKEW_BUDGET``. The releases' flow
  sets none.
* The Makefile names the netlist and results by ``TOP``, and the
  derivative's floorplan hook joins its floorplan inputs; neither changes
  a release's input list.

``make eco1 THREADS=4`` ran in a clean clone of commit c95e878 with an
empty build folder. Both final DEFs came out byte for byte as route-11
and rebuild-01 have them:

=================================  ==================================================================
final DEF                          sha256
=================================  ==================================================================
release 1.1, build/gilia_ras       d115fdf7bed86b8c40ba628ad560fe262eb38a14ed1a68ce8449e4449d989202
release 1.2, build/gilia_ras_eco1  43a61162fec53335cfe0206ef69460919d8d168ba6dd382d2d7dadb4d814d581
=================================  ==================================================================

The synthesized netlists of both releases were also the same before and
after the top-module change (sha256 e012745d... for release 1.1 and
0a63dcb5... for release 1.2).

Two own checks changed with the closure and were run on the rebuilt
layouts. The taps check, which now also holds each tap to the planned
crossing of its point, passes on both (10 taps each). The floorplan check's
new clock_entry item passes on release 1.1's placed design with ``clk`` at
x = 1,230.72 um and ``rst_n`` at 1,240.80 um, clear of every keep-out, and
the whole check passes 13 of 13 items. No sign-off ran on these builds.
