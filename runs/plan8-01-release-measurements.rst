plan8-01: release 1.2's clock levels and drop map for the derivative's plan
===========================================================================

The derivative's plan (Gilia-RAS design, section Derivative gilia_ras8)
scales release 1.2's clock tree and static drop to eight slots. Both were
measured on release 1.2's final layout as rebuilt from a clean checkout of
commit c7fd56c (final DEF sha256 43a61162..., byte for byte route-11's,
run rebuild-01).

plan8-clock
-----------

``scripts/clock_levels.tcl`` (written for this run) reads the final DEF,
the slow-corner SPEF and Liberty and the functional constraints, walks
``clk`` from its port through buffers and clock gates, and reports each
level's delay on the way to the latest and the earliest flop. It gave the
check's own figures back, 2.968 ns of insertion and 0.350 ns of flop skew,
and split the latest insertion into 0.050 ns of root, 0.535 ns of fixed
trunk, 0.937 ns of the tree builder's trunk, 0.261 ns at the unit gate and
1.184 ns of leaf buffers. The plan's Clock tree section gives the table.
The same session timed the request and return paths between slot 2 and
bank 6 with ``report_checks`` (+1.44, +2.03 and +0.61 ns); that query was
typed in the session and is not kept.

plan8-ir
--------

``signoff run signoff/gilia_ras_eco1.toml --only power,ir`` on the same
build::

  PASS  power        4 of 4 items passed, 575 s
  PASS  ir           2 of 2 items passed, 1000 s

It gave 112.23 mW and 1.3077% on VDD (1.292% on VSS), as route-10 did,
and its drop map and tap currents are what the plan's Power grid and taps
section reads. The derivative's own run (ras8-02) then measured 145.21 mW
and 1.833% with the quarter-point taps, against the plan's estimate of 142
mW and 1.62 to 1.66%.
