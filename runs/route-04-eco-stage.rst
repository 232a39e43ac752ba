route-04: the ECO stage and the sign-off's extraction
=====================================================

The flow ran from synthesis to GDS on the RTL of commit e3c68c5 (the slots'
result words merged without the owner select) with the new ECO stage, and
``make signoff`` ran the whole sign-off and every own check on commit
87c6f6d. The SRAM models in the working tree were being rewritten while it
ran (commit c8e3d56), so the bench-based checks of that sign-off (coverage,
mutants, gatesim, power, ir and the macro models) could not build their
benches and are not judged by this run. They passed on the same RTL in
separate runs (bench, coverage, mutants) and in route-05.

Cause of the earlier setup miss
-------------------------------

The flow's extraction is the layout tool's own, and it read the route-03
layout lighter than the sign-off did: the same clock trunk net had 724 ohm
there against 1,106 ohm in the sign-off's OpenRCX extraction, which also
reads the slow corner with 1.12 times the capacitance. On route-03 the flow
read setup +0.394 ns where the sign-off found -0.195 ns. The platform's RC
settings also gave each cut 2 ohm where the technology LEF gives 20. So:

* the flow's estimates now take the LEF's cut resistance (commit f19eacf);
* the ECO stage (commit e9cc8d7) extracts the routed DEF with OpenROAD and
  the platform's rules, scales the corners as the sign-off does, and
  repairs setup and hold against that. On the route-03 database it read
  -0.195 ns setup and +0.012 ns hold (fast), the sign-off's own figures,
  and repaired both in 2.4 minutes (10 cells resized, 168 hold buffers);
* the route gate and the clock-tree and power checks read the same
  extraction of the final layout.

An earlier form of the stage repaired by the layout tool's extraction. It
saw hold misses that the sign-off does not see (-0.529 ns at slow), bought
them with setup, and left -0.247 ns at sign-off on this RTL.

Sign-off and own checks
-----------------------

::

    PASS  lock, design, size, placement, bench, structure, grid, antenna,
          equiv, parasitics, crossings, electrical, corners, exceptions,
          clocks, constrained, sdc, routing, lvs, drc, goals
    FAIL  slack: only its pending row, which nothing fails any more
    OPEN  rtl: 3258 of 22914 registers' next states differ from the RTL
          note: 6 registers of the RTL have no partner:
          g_slot[2].u_slot.u_search.state[0], ...
          note: 6 registers of the final netlist have no partner:
          g_slot[0].u_slot.u_search.state[12], ...
    ERROR coverage, mutants, gatesim, power, ir, macros: the bench did not
          build (SRAM models being rewritten)

    PASS check-floorplan, check-route (setup +0.060 ns slow, hold
         +0.075 ns fast), check-gating (99.59%), check-hold-buffers
         (0.673%), check-xcheck, check-scan
    FAIL check-clock-tree: insertion 3.039 ns at the slow corner, more
         than 3.00 ns (flop skew 0.373 ns)
    FAIL check-power: quarter load at 44.23% of full load, more than 40%
         (idle 2.36%)

Diagnosis and fixes
-------------------

* rtl: the state register of the slot search is a ``typedef logic
  [12:1]``. Both netlists name its flops ``state[1]`` to ``state[12]``, and
  the check's reading of the RTL names them ``state[0]`` to ``state[11]``,
  so it pairs eleven of the twelve bits with the wrong flop and then finds
  every register that depends on them different. It is a fault of the
  check, listed as such in signoff/pending. The equivalence proof of the
  final netlist against the RTL stands in (commit 43af74e; 19 s). The
  earlier reading of this failure, that synthesis joins register copies,
  was wrong: synthesis keeps all 3,690 search flops.
* clock insertion: with the sign-off's extraction the tree reads 0.14 ns
  later than with the flow's (route-02: 2.90 ns). The builder's root buffer
  sat 166 um below the clk pin, which lies over slot 0's stack SRAM, and the
  way to the trunk took 0.37 ns. The pin now sits west of that SRAM and the
  trunk starts at it (commit dcc3477). A tighter bound on the builder's skew
  (0.25 ns) gave 3.261 ns and was dropped, as was a longer distance between
  tree buffers (3.971 ns).
* quarter-load power: the scheduler drew 8.5 mW at quarter load as at full
  load, because its 1,436 flops took the unit clock in every cycle (the
  synthesis infers no gates behind the unit gates). Its tables and each
  slot tracker are now gated by their own enables (commit 0373772).

==========================  =============  =============
item                        route-03       route-04
==========================  =============  =============
setup, slow (sign-off)      -0.194 ns      +0.062 ns
hold (sign-off)             met            +0.048 ns
clock insertion, slow       2.903 ns (*)   3.039 ns
flop skew, slow             0.337 ns (*)   0.373 ns
quarter / full load         65.5% (**)     44.23%
idle / full load            3.7% (**)      2.36%
==========================  =============  =============

(*) route-02, with the flow's extraction. (**) trial tree database with
estimated wires, and the ingest-bound workload window.
