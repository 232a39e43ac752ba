route-05: the whole sign-off recorded on the frozen RTL
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on commit 8f630e7 (the
RTL of the freeze, commit 0373772, with the clock pin moved west of slot 0's
stack SRAM) from an empty build folder: synthesis to GDS in 7.3 minutes,
then the whole sign-off in 25 minutes and the project's own checks after
it. The verdict is SIGNOFF OPEN: every check passes but rtl, whose only
failure is its row in signoff/pending (a fault of the check, below). The
figures are in runs/signoff.csv, written by that run.

An earlier run of the same flow inputs (commit 4a13c51) on another machine,
whose record did not survive that machine, gave the same setup, hold, power
and area figures at the same thread count.

Sign-off
--------

Excerpt of the command's summary::

    PASS  lock, design, size, placement, bench, structure, grid, antenna,
          macros, parasitics, electrical, equiv, coverage, corners, slack,
          crossings, exceptions, clocks, constrained, sdc, mutants, gatesim,
          power, routing, ir, lvs, drc, goals
    OPEN  rtl: 3258 of 22914 registers' next states differ from the RTL
          note: 6 registers of the RTL have no partner:
          g_slot[2].u_slot.u_search.state[0], ...
          note: 6 registers of the final netlist have no partner:
          g_slot[0].u_slot.u_search.state[12], ...
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN gilia_ras (not signed off): 28 passed; open: rtl

Worst paths, as the slack check gives them:

==============================  =========  ===============================================
item                            slack      path
==============================  =========  ===============================================
setup, func, slow               +0.128 ns  ``g_slot[3].u_slot.u_cache.key_region[2]`` to
                                           ``...u_cache.column_mask[25]``
hold, func, fast                +0.075 ns  ``g_slot[5].u_slot.u_search.stack_write_data[8]``
                                           to the stack SRAM's ``A_DIN[8]``
hold, func, slow                +0.146 ns  ``u_fail_store.g_bank[0].u_bank.memory_write_data[41]``
                                           to the bank SRAM's ``A_DIN[41]``
output setup, func, slow        +1.534 ns  ``u_result_buffer.res_data[27]`` to ``res_data[27]``
output hold, func, fast         +0.162 ns  ``u_apb_regs.prdata[31]`` to ``prdata[31]``
recovery, func, slow            +1.202 ns  ``u_core_reset_sync.stage2`` to a cache flop's reset
setup, shift, slow              +3.260 ns  ``bist_start`` to ``u_mbist.u_start_sync.stage1``
hold, shift, fast               +0.075 ns  the same path as in func
==============================  =========  ===============================================

Other figures of the run: 100,290 cells with buffers and ties aside
(110,602 synthesized), cell area 2.572 mm2, die 5.750 mm2, 10.1 m of wire,
113.51 mW total at the typical corner over the full-load window, static IR
drop 1.361% on VDD and 1.331% on VSS against 1.6%, coverage 99.26% of lines
and 99.07% of branches, mutants 27 of 30 and 16 of 20 in control logic
caught, and all 12 bench runs passing on the synthesized and the final
netlists from three random starts and from all ones (gatesim, the MBIST
runs among them). The mean ``clk`` arrival at the port registers is
2.556 ns slow, 1.640 ns typical and 1.112 ns fast, and the mean ``pclk``
arrival 0.984, 0.625 and 0.421 ns.

Own checks
----------

Each ran on the same final layout, its netlist and the extraction that the
sign-off reads::

    PASS check-floorplan     62.0% at the start, 63.4% placed (at most 68%);
                             15 clk chains of 1,523 flops and 1 pclk chain of 107
    PASS check-route         0 router violations, setup +0.128 ns slow,
                             hold +0.076 ns fast, 0 unconstrained endpoints
    PASS check-gating        22,858 of 22,952 flops behind clock gates, 99.59%
    PASS check-hold-buffers  1,535 buffers, 18,690 um2, 0.727% of cell area
    PASS check-clock-tree    clk: insertion 2.823 ns slow, 1.245 ns fast;
                             skew 0.493 / 0.251 ns; flop skew 0.346 / 0.195 ns
                             pclk: insertion 1.055 / 0.457 ns, skew 0.044 / 0.026 ns
    PASS check-power         standard cells: full load 84.26 mW, quarter
                             33.47 mW (39.72%), idle 2.47 mW (2.93%)
    PASS check-xcheck        no control output unknown after reset, RTL and
                             final netlist
    PASS check-scan          all 16 chains shift on the final netlist, 0 errors

The equivalence proof of the final netlist against the RTL (``make
equivalence`` on ``6_final.v``, with ``scan_en`` and ``test_mode`` at 0)
ended EQUIVALENT, exit 0, in about a minute. It stands in for the rtl check.

Global route on the clock-tree database: 40.18% of the routing resources
used, no edge short of tracks, 770 tracks over the adjusted capacity on 658
edges (each with free tracks left), the tightest spot at (2261, 835) um in
the slot array's east half at 112% of what detailed routing can fill, and
0.5% of the die above 100%. Detailed routing ended with no violation. The
congestion map in doc/pictures is drawn from the same database.

Open items and weaknesses
-------------------------

* rtl: the check reads the slot search's state register, a ``typedef logic
  [12:1]``, with its bits numbered 0 to 11, where both netlists number them
  1 to 12. It pairs eleven of the twelve bits with the wrong flop in each
  slot and then finds every register that depends on them different. The
  command of version 1.6d gives the same result as the one of route-04. It
  stays open in signoff/pending with a reason that starts with "tool:",
  and the equivalence proof stands in.
* Quarter-load power stands at 39.72% of full load against 40%: a margin
  of 0.28 points, which any change to the slot logic or the workload
  window can use up.
* Seven mutants survive: 14 and 90 (the ingest's store-time estimate), 24
  (the MBIST start synchronizer's first stage without reset), 29, 97 and
  100 (the slot search's column fit, stack top and row room) and 105 (a
  slot tracker's count of saved finishes). The bars pass. Run mutants-01
  later added bench checks that catch 14 and 29; the other five stand as
  survivors, with the reasons in its record.
* The kit's extra DRC rules were not run (``decks.extra_rules = false``;
  they run on one core, and route-01's whole sign-off was stopped in them
  after 40 minutes),
  and density was not checked. The SRAMs are black boxes in DRC and LVS.
* The power figures come from activity without cell delays, so glitch
  power is left out.
