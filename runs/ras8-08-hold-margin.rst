ras8-08: a larger hold margin in the derivative's ECO stage (trial)
===================================================================

Run ras8-07 traced the derivative's worst hold slack, +0.045 ns at the
fast corner against the aim of +0.05 ns, to the ECO stage's hold margin
of 0.03 ns. This trial changed that margin to 0.06 ns in a working
copy of commit 7bf524b and reran ``make ras8 THREADS=8`` on ras8-07's
build, which redid only the ECO stage and the final stage. The change was::

    -set hold_margin 0.03
    +set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.06}]

The ECO stage found 13 hold endpoints under 0.06 ns, inserted 426 hold
buffers (100 at the margin of 0.03 ns), and routed 873 nets again with
no violation. A timing session per corner on the final database, with
the functional constraints and the flow's extraction (not the
sign-off's), gave:

==========================  ===================  ===================
figure                      ECO margin 0.03 ns   ECO margin 0.06 ns
                            (ras8-07)            (this trial)
==========================  ===================  ===================
setup, slow                 +0.095 ns            +0.094 ns
hold, fast                  +0.045 ns            +0.075 ns
hold buffers in the DEF     1,419                1,745
router violations           0                    0
==========================  ===================  ===================

The hold aim is met on the flow's extraction with setup unchanged, at
326 more buffers (under 0.2% of cell area more, against the limit of
2%). The sign-off did not run on this layout, and the change was not
committed: release 2.0 signs off the layout of commit 8fd3eaa, and this
change alters it. Taking it needs the margin in the derivative's flow
configuration, with 0.03 ns kept for releases 1.1 and 1.2 so that their
final DEFs stay byte for byte, and a whole sign-off of the derivative.
