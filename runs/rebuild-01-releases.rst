rebuild-01: releases 1.1 and 1.2 rebuilt beside the derivative
==============================================================

The derivative adds a flow configuration, make targets, a patch of its own
and a sign-off configuration, and changes the Makefile's recipes (the
configuration that the flow is given, the picture's file name, CI). None
of these is an input of a release stage, and the release's lists of stage
inputs are unchanged: ``FLOW_CONFIG`` defaults to release 1.1's
configuration, and the floorplan stage's list is the same for it.

To show that the builds are unchanged, ``make eco1 THREADS=4`` ran in
clean clones, each with an empty build folder on this machine: first on
commit c7fd56c, before any of the derivative's files, then on commit
dbb6059, after the derivative's first route and its changes to the
Makefile, and last on commit 2bdceb6, with the derivative frozen and in
CI. Each rebuilt release 1.1's and release 1.2's final DEFs byte for byte
as route-11 had them:

=================================  ==================  ==================  ==================
final DEF, sha256                  commit c7fd56c      commit dbb6059      commit 2bdceb6
=================================  ==================  ==================  ==================
release 1.1, build/gilia_ras       d115fdf7bed86b8c..  d115fdf7bed86b8c..  d115fdf7bed86b8c..
release 1.2, build/gilia_ras_eco1  43a61162fec53335..  43a61162fec53335..  43a61162fec53335..
=================================  ==================  ==================  ==================

The full hashes of each build are
d115fdf7bed86b8c40ba628ad560fe262eb38a14ed1a68ce8449e4449d989202 and
43a61162fec53335cfe0206ef69460919d8d168ba6dd382d2d7dadb4d814d581. The GDS
files differ between the two builds only as before, in their time stamps.
Each build took about 40 minutes on 4 threads.

Between dbb6059 and 2bdceb6 no file of the releases' stage inputs
changed. ``git diff dbb6059 2bdceb6`` over rtl/, tb/, eco/, constraints/,
tools/, scripts/ and flow/ shows only ``flow/gilia_ras8.mk``, the new
``scripts/clock_levels.tcl`` and tools/README.rst, none of which a release
stage reads.
