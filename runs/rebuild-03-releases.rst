rebuild-03: releases 1.1 and 1.2 rebuilt after the derivative's grid change
===========================================================================

The derivative's denser Metal5 grid (run ras8-06) made ``flow/pdn.tcl``
take the spreading straps' pitch and offset from the configuration, with
the release's 26 rows and 23.57 um where none is set. ``flow/pdn.tcl`` is
a floorplan input of both releases, so every release stage ran again.

``make eco1 THREADS=4`` ran in a clean clone of commit c4a5876 with an
empty build folder. Both final DEFs came out byte for byte as in route-11,
rebuild-01 and rebuild-02:

=================================  ==================================================================
final DEF                          sha256
=================================  ==================================================================
release 1.1, build/gilia_ras       d115fdf7bed86b8c40ba628ad560fe262eb38a14ed1a68ce8449e4449d989202
release 1.2, build/gilia_ras_eco1  43a61162fec53335cfe0206ef69460919d8d168ba6dd382d2d7dadb4d814d581
=================================  ==================================================================

No check or sign-off ran on these builds.
