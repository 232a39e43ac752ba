route-07: the closing run, SIGNOFF PASS
=======================================

A clean clone of commit 58c35a1, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` at the Makefile's 4 threads:
synthesis to GDS, the whole sign-off in both modes at every corner, and
then every own check on the same final layout. It took 31 minutes, and
runs/signoff.csv is the file that it wrote::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan
    PASS check-route
    PASS check-gating
    PASS check-hold-buffers
    PASS check-clock-tree
    PASS check-power
    PASS check-xcheck
    PASS check-scan

The layout is that of power-01's layout B (RTL with the three clock gates)
with one change in the ECO stage, below. The final DEF is byte for byte
that of the trial build of commit ea03aaa, which has the same flow, and
of a first closing build of commit f050f82.

How it got there
----------------

The first whole sign-off of layout B, at commit 065a9e1, failed two checks
and passed the rest, the rtl check included::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rec_valid
    FAIL  record       23 of 25 items passed

Setup repair after the clock tree had hung the record gate's enable
(``u_ingest.u_record_gate.u_cell/GATE``) straight on the ``rec_valid``
port, past the port's buffer. The rec_valid net had one load in the placed
database and two from the tree stage on, and the design review's timing
case C10 had named that path. The fix at the cause was tried first. The
port nets were kept out of timing repair after the tree, and the rec_valid
port kept its buffer, but the changed repair moved the tree's wires enough
for ``check-clock-tree`` to fail at the slow corner::

    FAIL slow clk: flop skew 0.381 ns, more than 0.35 ns

That change was dropped. The ECO stage now moves any load that sits on an
input port beside the port's buffer to the buffer's output, and routes the
two nets again. It moved one pin::

    [INFO FLW-0935] ECO: u_ingest.u_record_gate.u_cell/GATE moved from input rec_valid behind rebuffer24629

The tree, slack and every other figure stayed as they were, and the
sign-off's electrical check passed 19 of 19. The record check failed only
because runs/signoff.csv still held route-05's figures (and lacked
``outline_aspect``), which this run's ``--record`` renewed.

A first closing build at commit f050f82 then failed bench, coverage,
mutants and gatesim on one run. Two testbench branches had been merged
without a bench run between them. The new MBIST starts around the core
reset ran tests that the new SRAM access checks took for store writes::

    fail run/test=mbist: BENCH FAIL: 15 errors, first: store writes: bank 7 write of word 0 with no accepted record to store

Commit 58c35a1 arms the SRAM checks for a test at each of those starts, as
the other MBIST starts do. Everything else in that run passed, with the
same figures as below.

Figures
-------

==========================================  ====================  ====================
figure                                      route-05 (8f630e7)    route-07 (58c35a1)
==========================================  ====================  ====================
setup slack, func, slow                     +0.128 ns             +0.055 ns
hold slack, func, fast                      +0.075 ns             +0.054 ns
setup slack, shift, slow                    +3.26 ns              +3.220 ns
clk insertion, slow / fast                  2.823 / 1.245 ns      2.953 / 1.227 ns
clk skew, slow / fast                       0.493 / 0.251 ns      0.520 / 0.189 ns
clk flop skew, slow / fast                  0.346 / 0.195 ns      0.344 / 0.139 ns
pclk insertion, slow / fast                 1.055 / 0.457 ns      1.157 / 0.504 ns
idle / full, standard cells                 2.93%                 2.31% (1.885 mW)
quarter / full, standard cells              39.72%                38.36% (31.313 of 81.631 mW)
sign-off power, full-load window            113.51 mW             112.00 mW
static IR drop VDD / VSS                    1.361% / 1.331%       1.318% / 1.300%
gated flops                                 99.59%                99.59%
hold buffers, share of cell area            0.727%                0.555% (1,165)
cells, buffers and ties aside               100,290               98,683
wire length                                 10.12 m               11.03 m
coverage, lines / branches                  99.26% / 99.07%       99.49% / 99.21%
mutants caught, all / control               27 of 30 / 16 of 20   29 of 30 / 16 of 20
DRC, LVS, antenna, router violations        clean, 0              clean, 0
==========================================  ====================  ====================

The route-05 column comes from its own record.
The rtl check proved 22,969 of 22,969 registers' next states equal to the
RTL, and gatesim passed all twelve runs on both netlists from three random
starts and from all ones, with the SRAM access checks of bench-01 active.
The mutant draw's survivors are 25, 90, 98, 101 and 106 (mutants-02). The
inverted ``port_busy`` of the context table (19), which survived in
power-01, is now caught by the SRAM checks' close bound in the quarter run.
The outline goals read 5,749,859 um2 of die and an aspect of 1.494.

Notes and weaknesses
--------------------

* The quarter ratio reads 38.36% on the same layout where power-01 read
  37.57%. The layout did not change, but the project's power check finds
  its load windows by running the testbench on the final netlist, and the
  testbench changes of bench-01 and mutants-02 moved the full-load window
  from 15,341 to 29,828 ns to 15,184 to 31,091 ns. The margin to 40% is
  1.64 points. The sign-off's own workload window, on the RTL, did not
  move.
* The clock tree meets its limits with little in hand at the slow corner:
  insertion 2.953 ns against 3.0 ns, and flop skew 0.344 ns against the
  0.35 ns that the specification gives the flops. The trial above shows
  that a change in repair alone can move flop skew past its limit, so any
  rebuild that changes the tree must be checked again.
* The sign-off ran the kit's main DRC rules. The extra rules were left out
  (``decks.extra_rules`` is false over 10,000 cells), density was not
  checked, and the SRAMs are black boxes in DRC.
* The sign-off's power (112.00 mW) and the project's check (86.21 mW for
  cells and SRAM estimate together) still differ, mostly in internal power,
  for reasons not traced. Glitch power is in neither.
