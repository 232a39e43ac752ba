release-01: release 1.0 of route-07's layout
============================================

Release 1.0 is the build of commit 58c35a1 that run route-07 made from a
clean checkout. On that same build, after route-07's recorded sign-off,
the sign-off ran with its release bars, ``signoff run
signoff/gilia_ras.toml --release -j 8`` into its own output folder, in 29
minutes::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gilia_ras: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv as
route-07 wrote it, and all 26 lay within 2%. Every other check passed with
the figures of route-07.

What the release leaves out
---------------------------

The sign-off's DRC check printed these notes, and they hold for the
release::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

So the GDS is clean under the kit's main rules, and its extra rules,
metal and active density, and the SRAMs' own layouts were not checked.
The checks frozen, rebuilt, levels and faults do not apply to a flat block
with no ECO, no committed view and no seeded fault in its configuration.

Views built from the same layout
--------------------------------

In route-07's build, ``make handoff check-handoff`` built all 15 views and
closed with ``16 passed, 0 failed``, and ``make check-selftest`` closed
with ``selftest: 40 passed, 0 failed``.
