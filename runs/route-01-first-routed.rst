route-01: first routed layout and first whole sign-off
======================================================

The flow ran from synthesis to the final GDS on the RTL of commit cc9506d
with the flow of commit eebafa7 (``make final``, 8 threads), and then
``make signoff`` ran the whole sign-off on it. This was the first run
with the clock tree built from placed gates and a fixed trunk.

Layout figures
--------------

=====================================  ======================================
figure                                 value
=====================================  ======================================
cells at synthesis                     110,044 (22,952 registers)
outline                                die 2,927.52 x 1,961.82 um, core 62%
utilization placed                     64%
placed setup WNS, slow, ideal clocks   +0.18 ns, no failing endpoint
clock insertion, slow / fast           2.962 / 1.312 ns (limit 3.0)
clock skew, slow / fast                0.537 / 0.225 ns (limit 0.6)
flop-to-flop skew, slow / fast         0.274 / 0.137 ns
global-route overflow                  0 edges short of tracks; 282 edges
                                       over the adjusted capacity
router violations                      0
antenna violations                     0
routed setup WNS, slow / fast          +0.309 / +2.426 ns (flow SPEF)
routed hold WNS, slow / fast           +0.057 / -0.007 ns (flow SPEF)
hold buffers                           1,010 cells, 0.50% of cell area
flops behind clock gates               22,612 of 22,952, 98.5%
=====================================  ======================================

The clock figures come from ``make check-clock-tree``, hold buffers from
``make check-hold-buffers``, gating from ``make check-gating`` and the
routed slack from ``make check-route``, all on this layout. The worst
insertion is a bank's read-capture flop, which sits under two gates (the
bank's and its capture gate).

Sign-off
--------

The whole run was stopped after 40 minutes, in the kit's extra DRC rules,
which run on one core. Its lines, in order::

    PASS  lock, design, size (99,635 of 200,000 cells), placement, bench,
          grid, antenna, coverage, macros, corners, exceptions, clocks,
          sdc, constrained, routing, lvs
    ERROR rtl, structure, crossings, equiv, gatesim, power, ir
          yosys: Cannot add cell `\clock_trunk_1' because a signal with
          the same name was already created
    FAIL  parasitics: 4817 of 135893 loaded nets have no or partial
          parasitics: clock_trunk_1, ..., control_tree_1, ...
    FAIL  electrical: port_buffers: 8 ports meet logic with no buffer
          or pad between: scan_in[5], scan_in[6], ...
    FAIL  slack: setup/shift/slow_1p08V_125C: -8.5678 ns, scan_en to
          g_slot[2].u_slot.u_fetch.record_row[5]$_DFFE_PP0P_/SCE;
          22952 of 70220 endpoints miss
    FAIL  mutants: 21 of 30 caught over all modules (needs 26)

Functional setup and hold passed at every corner, but with the parasitics
of 4,817 nets missing, so those figures are not final.

Diagnosis and fixes
-------------------

* The trunk, control-tree and SRAM-tap buffers had nets of the same names
  as their cells. The netlist reader refuses that, which stopped every
  check that reads the final netlist, and extraction could not map those
  nets. The nets now have names of their own (commit 896347f).
* Scan inputs that drove nothing before stitching had no port buffer, and
  eight met a flop directly. The stitch now buffers them (commit 896347f).
* In shift mode ``scan_en`` was also timed against ``pclk``, and the
  one-period bound on crossings caught it. The bound now names registers
  only (commit b3fd667).
* Fast-corner hold missed by 7 ps with the flow's single extraction. It is
  left to the ECO stage and the sign-off's own extraction.
* The equivalence proof of this final netlist against the RTL ended
  without an answer twice (a free-register search, 3 and 25 minutes),
  while the synthesized netlist was proved in 26 s.

Not run here: DRC to its end, and the own power and scan checks on this
layout.
