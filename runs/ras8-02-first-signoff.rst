ras8-02: the derivative's first whole sign-off
===============================================

``make signoff-ras8 SIGNOFF_ARGS=--record`` ran on the routed layout of
run ras8-01 (commit 8dadaec, final DEF sha256 df5b70f0...): the whole
``signoff run signoff/gilia_ras8.toml``, every own check on the
derivative's files, and the MBIST and scan shift variants. Nothing else
large ran beside it. The whole sign-off took 33 minutes.

Verdict
-------

::

  FAIL  ir           0 of 2 items passed, 1689 s
        fail drop/VDD: 1.8332 % (at most 1.6), 22 mV at clkbuf_6_15__f__07472_ (3210.31, 861.562)
        fail drop/VSS: 1.7644 % (at most 1.6), 21.2 mV at g_slot[3].u_slot.u_packet.result_word[2]$_DFFE_PP0P_ (3155.42, 1198.61)
  SIGNOFF FAIL gilia_ras8 (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (42 items), corners, clocks,
electrical, drc (0 violations), lvs, antenna, grid, routing, equiv, rtl,
gatesim (24 items, the SRAM access assertions among them on both
netlists), crossings, coverage and mutants, and the goals
(``bench_slots`` = 8, ``die_interval_at_8_slots`` = 30.95 against 80).
The record check wrote the run's 25 figures to runs/signoff.csv.

=================================  ==============
figure                             gilia_ras8
=================================  ==============
setup slack, slow, func            +0.016 ns
hold slack, worst (shift, fast)    +0.052 ns
hold slack, fast, func             +0.085 ns
cells as the sign-off counts       128,089
standard-cell area                 3.321 mm2
die                                3,238.56 x 2,169.72 um
power at full load                 145.21 mW
static drop, VDD / VSS             1.833% / 1.764%
clock latency (sign-off)           2.807 ns
port skew                          0.175 ns
wire length                        13,068 mm
=================================  ==============

Own checks
----------

::

  PASS check-floorplan (gilia_ras8)
  PASS check-route (gilia_ras8)
  PASS check-gating (gilia_ras8)
  PASS check-hold-buffers (gilia_ras8)
  FAIL check-clock-tree (gilia_ras8)
  PASS check-power (gilia_ras8)
  PASS check-xcheck (gilia_ras8)
  PASS check-scan (gilia_ras8)
  PASS check-taps (gilia_ras8)

The clock-tree check fails at the slow corner::

  slow clk: 29529 flops, 18 SRAM clock pins, parasitics SPEF slow.spef
    SRAMs from 2.528 to 2.881 ns
  FAIL slow clk: insertion 3.131 ns, more than 3.00 ns
  FAIL slow clk: skew 0.603 ns, more than 0.60 ns
  FIGURE flop_skew_clk_slow_ns 0.340

At the fast corner insertion is 1.325 ns and skew 0.220 ns. Idle power is
2.11% of full load and quarter load 30.30% (check-power).

Diagnosis
---------

Both misses are the ones that the derivative's plan predicted for the
release's scripts on a larger die (Derivative gilia_ras8, sections Power
grid and taps and Clock tree). The drop is worst at the east edge, beyond
the east taps, which stay at three quarters of the core width, at
145.21 mW against release 1.2's 112.23 mW; the plan's estimate was 1.62 to
1.66%. The tree is release 1.1's, with the clock entering west of slot 0's
stack, and its latest flops are 3.131 ns from the port against release
1.2's 2.968 ns; the earliest clock pin is an SRAM's, held early on
purpose, which makes the 0.603 ns of skew (review finding G1). Neither is
fixed in this job: the moved taps, the moved clock entry and the fixed
quarter buffers are the derivative's closure, and both misses stand in
signoff/pending with these figures.

The MBIST and scan shift variants are recorded in ras8-03.
