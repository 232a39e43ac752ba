release-02: release 1.1 of route-08's layout
============================================

Release 1.1 is the build of commit 4eccf49 that run route-08 made from a
clean checkout. On that same build, after route-08's recorded sign-off and
with runs/signoff.csv as route-08 wrote it (commit f0a4a4e), the sign-off
ran with its release bars, ``signoff run signoff/gilia_ras.toml --release
-j 8`` into its own output folder, in 28 minutes::

    PASS  ir           2 of 2 items passed, 1573 s
    PASS  mutants      2 of 2 items passed, 1668 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS gilia_ras: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 28 recorded figures lay within 2%. signoff/pending held its one row,
for the MBIST variant's drop (``gilia_ras-mbist:ir``), which names the
variant and not the plain run, and the release did not count it as open.
The MBIST miss stands all the same (run modes-01).

What the release leaves out
---------------------------

As in release 1.0, the DRC check printed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

So the GDS is clean under the kit's main rules, and its extra rules,
metal and active density, and the SRAMs' own layouts were not checked.
The release's power and drop are those of the full-load workload alone.
The test modes were measured by the variants of run modes-01, on a DEF
that equals this one byte for byte.

Views built from the same layout
--------------------------------

In route-08's build, ``make handoff check-handoff check-views`` built
every view, each equal byte for byte to release 1.0's, with the new
arrival logs, and closed with ``16 passed, 0 failed`` and ``views: 3564
passed, 0 failed`` (20 minutes, one view at a time). ``make
check-selftest`` closed with ``selftest: 44 passed, 0 failed`` in 9.5
minutes, the two taps cases and the two views cases among them.
