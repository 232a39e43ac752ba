route-09: release 1.2 from a clean checkout, both layouts through sign-off
==========================================================================

Release 1.2 adds ECO 1 (MBIST over two groups of memories) to release
1.1's routed layout. The release run builds both from a clean checkout
and puts both through the whole sign-off: release 1.1's layout, which
``make`` must still rebuild byte for byte, and the ECO's layout made from
it.

What was run
------------

A clone of commit 360d616, with ``build/`` a new, empty cache folder::

    make signoff SIGNOFF_ARGS=--record

It took 73.8 minutes at the default 4 threads, from 06:20 to 07:34. The
flow rebuilt release 1.1's layout in 9 minutes, and its final DEF
(sha256 d115fdf7...9202) equals route-08's and route-07's byte for byte.
Then, in one run:

::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan ... PASS check-taps          (all nine own checks, release 1.1's layout)

    PASS  frozen       7 of 7 items passed, 854 s
            note: placement: frozen.except allows 215 changes
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1015 (at most 900)
    SIGNOFF FAIL gilia_ras_eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    PASS check-route (eco1) ... PASS check-taps (eco1)  (seven of the nine)
    FAIL check-floorplan (eco1)
    FAIL check-xcheck (eco1)

The ECO's final DEF (sha256 419e335a...) is the one that the working
build made, where the test modes (runs eco1-mbist and eco1-shift), the
hand-off views and the view checks ran.

Two own checks failed on the ECO's layout for reasons in the checks, not
the layout. The floorplan check stopped on a routed DEF, since the layout
tool gives no shape list for a wire (it had only read placed DEFs), and
the four-state run waited at most 4,000 cycles for MBIST, which now takes
5,146. Commit 7f0e5c3 reads a routed segment's layer from the DEF text and
waits 6,000 cycles. At commit 4045c33 on the same build::

    make eco1-checks OWN_CHECKS="check-floorplan check-xcheck"
    PASS check-floorplan (eco1)
    PASS check-xcheck (eco1)

The new wire-layer reading was seen to fail on a copy of the ECO's final
DEF with one Metal5 segment moved to TopMetal1: ``FAIL signal_layers: 1
signal wire shapes above Metal5``. No self-test case holds that copy.

The goal that failed
--------------------

The ECO's goals were set from its plan before this run: at most 400
cells added, 215 removed, none moved and 900 nets rerouted. All hold but
the last. Comparing the nets of the start and final DEFs gives 375 new
nets (218 cone cells and 157 buffers), 215 removed nets (the outputs of
the removed cells), 228 nets whose pins changed and 200 whose wires alone
changed: 1,018, against the sign-off's 1,015. The plan's figure counted
only the 443 nets of the layout whose pins change and the 218 cone nets,
with 239 nets of room for the router's neighbours. The buffers' nets and
the removed nets were left out, though the sign-off counts both. The 200
neighbours include clock nets that the router rewired around the new
wires; the clock tree's cells, places and sinks are unchanged (frozen
``clock_tree`` passed).

A goal is not raised after its run, so the miss stands in signoff/pending
as ``gilia_ras_eco1:goals`` (commit a8a24f9), and ``gilia_ras_eco1`` now
reads OPEN. Fewer than 900 nets would need the new nets left unbuffered,
which missed setup in runs eco1-01 to eco1-04, or every other net held
while the new ones are routed, which was not tried.

Figures of the ECO's layout
---------------------------

=========================================  ================================
figure                                     route-09
=========================================  ================================
setup, func, slow / typical / fast         +0.054 / +1.791 / +2.347 ns
hold, func, fast / typical / slow          +0.054 / +0.133 / +0.190 ns
setup and hold, shift, slow                +3.220 / +0.190 ns
full-load power, typical                   112.19 mW
full-load drop, VDD / VSS                  1.308% / 1.292%
coverage, lines / branches                 99.60% / 99.34%
mutants, all / control                     29 of 30 / 16 of 20
equivalence to the patched synthesis       6 of 6 items
rtl check, registers                       22,969 proved
size                                       100,580 cells, buffers and ties
                                           aside
DRC, LVS                                   clean (main rules)
=========================================  ================================

runs/signoff.csv is this run's: the 26 rows of ``gilia_ras`` are the same
as route-08's, and ``gilia_ras_eco1`` gains its own.

Not checked
-----------

* The kit's extra DRC rules and density, as in every earlier release.
* ``make check-selftest`` was not run for release 1.2.
