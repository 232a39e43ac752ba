route-08: the release 1.1 sign-off
==================================

A fresh clone of commit 4eccf49 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` at 4 threads. The flow rebuilt the
layout from synthesis, the sign-off ran every check, and the nine own
checks ran on the same final layout, check-taps among them. The whole run
took 31.2 minutes.

::

   PASS  ir           2 of 2 items passed, 1090 s
   PASS  lvs          12 of 12 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS check-floorplan
   PASS check-route
   PASS check-gating
   PASS check-hold-buffers
   PASS check-clock-tree
   PASS check-power
   PASS check-xcheck
   PASS check-scan
   PASS check-taps

The RTL and the layout scripts are release 1.0's, and the final DEF has
the same SHA-256 as route-07's (d115fdf7...9202), so the layout is release
1.0's. What differs is the sign-off configuration's taps, the bench's MBIST
window figures and the power check's propagated clocks. runs/signoff.csv
was renewed from this run and gained ``bench_mbist_start_ns`` and
``bench_mbist_end_ns``.

=============================  ========================  ========================
figure                         route-07 (58c35a1)        route-08 (4eccf49)
=============================  ========================  ========================
setup, func slow               +0.055 ns                 +0.055 ns
hold, fast                     +0.054 ns                 +0.054 ns
power, full load               112.00 mW                 112.00 mW
IR drop, VDD / VSS             1.318% / 1.300%           1.306% / 1.291%
clk insertion, slow            2.953 ns                  2.953 ns
clk flop skew, slow            0.344 ns                  0.344 ns
power check, full load cells   81.631 mW                 80.934 mW
idle / quarter ratio           2.31% / 38.36%            2.31% / 38.36%
coverage, lines / branches     99.49% / 99.21%           99.49% / 99.21%
mutants                        29 of 30, 16 of 20        29 of 30, 16 of 20
=============================  ========================  ========================

The drop changed with the taps (run taps-01) and the power check's cell
figures with its propagated clocks (run power-02). Everything else is the
same to the last digit.

Not run here: the MBIST and scan shift variants, whose figures come from
run modes-01 on route-07's build with the same DEF, and the kit's extra
DRC rules and density, which the sign-off leaves out at this size.
