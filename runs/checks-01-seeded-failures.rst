checks-01: the own checks on seeded faults
==========================================

Every check that the project writes must be seen to fail once on a bad
input. ``make check-selftest THREADS=4`` ran on commit 2ae92fe, on the final
layout of route-05's flow inputs (every stage kept), and took 4 min 53 s.
For each case it builds a bad input from the final layout's files in
``build/gilia_ras/selftest/<case>``, runs the check's own make target with
the input variable pointed at it, and counts the case only if the target
fails and prints the line that names the fault. The reports of every case,
the equivalence proof's work folder among them, go to the case's folder, so
the results of the flow are not touched. For example, the case
route-unconstrained ran::

    make check-route ROUTE_LAYOUT=build/gilia_ras/selftest/route-unconstrained/6_final.odb \
      ROUTE_SDC=build/gilia_ras/selftest/route-unconstrained/func.sdc \
      CHECKS_DIR=build/gilia_ras/selftest/route-unconstrained/checks \
      EQUIVALENCE_WORK=build/gilia_ras/selftest/route-unconstrained/equivalence

The route gate writes its list of unconstrained endpoints beside the layout,
so the database is linked into the case's folder. ``SELFTEST_CASES`` runs
some of the cases only, by name or by check. The run closed with
``selftest: 29 passed, 0 failed``.

Commit d1e889e adds three cases for the route gate's placement, supply grid
and unrouted-net figures, which need an edited database rather than an
edited text file. ``make selftest-layout`` has the layout tool read the
final database, make one named change with odb calls
(scripts/selftest_edit_layout.tcl) and write the copy into the case's
folder as ``6_final.odb``, in about a second. The case then runs
check-route with ``ROUTE_LAYOUT`` pointed at the copy. The three cases ran
alone first, and then the whole ``make check-selftest THREADS=4`` ran once
on commit d1e889e, on the same kept layout (``make final`` kept every
stage). It took 4 min 50 s and closed with ``selftest: 32 passed, 0
failed``. The 29 older cases printed the lines below again, in times
within 2 s of the first run except equivalence-inverted (99 s against
121 s). The good layout passed ``make check-route`` on that commit with
the figures given further down.

Seeded faults
-------------

Each check has one case with a missing input as well (the variable pointed
at a file that does not exist), which costs under a second except where
noted.

.. list-table::
   :header-rows: 1

   * - case
     - make target and variable
     - bad input
     - time
     - line printed
   * - floorplan-pin
     - check-floorplan, PLACED_DEF
     - placed DEF with ``rec_valid`` moved from the west edge to the
       middle of the north edge
     - 1 s
     - ``FAIL  pin_sides: 224 pins, off their edge: rec_valid on north``
   * - floorplan-halo
     - check-floorplan, PLACED_DEF
     - placed DEF with slot 0's stack SRAM 15 um further south
     - 1 s
     - ``FAIL  macro_halo: 140 cells within 20.0 um of a macro, such as
       control_tree_113 near g_slot\[0\].u_slot.u_stack.g_256x32.u_macro``
   * - floorplan-layers
     - check-floorplan, FLOORPLAN_CONFIG
     - flow settings with ``MAX_ROUTING_LAYER = TopMetal1``
     - 1 s
     - ``FAIL  routing_layers: flow settings MIN_ROUTING_LAYER Metal2
       MAX_ROUTING_LAYER TopMetal1, signals on Metal1 to Metal5``
   * - floorplan-missing
     - check-floorplan, PLACED_DEF
     - no file
     - 0 s
     - ``check_floorplan: cannot read '.../floorplan-missing/missing'``
   * - route-unconstrained
     - check-route, ROUTE_SDC
     - functional SDC without the two output delays of ``bist_done`` and
       ``bist_fail``
     - 5 s
     - ``unconstrained: bist_done``, ``unconstrained: bist_fail``,
       ``FAIL route_unconstrained: 2 unconstrained endpoints``
   * - route-period
     - check-route, ROUTE_SDC
     - functional SDC with the ``clk`` period cut from 6.25 to 5.50 ns
     - 4 s
     - ``FAIL route_setup_slow: setup WNS -0.622 ns at slow``
   * - route-violation
     - check-route, ROUTE_DRC_REPORT
     - the router's empty report with one short added
     - 5 s
     - ``FAIL route_drc: 1 router violations``
   * - route-placement
     - check-route, ROUTE_LAYOUT
     - final database with the first clock trunk buffer
       (``clock_trunk_1``) half a site (0.24 um) east
     - 6 s
     - ``[WARNING DPL-0006] Site aligned check failed (1).``, ``FAIL
       route_placement: check_placement DPL-0033``
   * - route-grid
     - check-route, ROUTE_LAYOUT
     - final database without the 8 vias that join the lowest VDD rail on
       Metal1, from (608.64, 14.90) to (1262.88, 15.34) um, to the grid
     - 7 s
     - ``Cut off from the main part of net VDD: 1 part(s) with 322 cell
       and 0 block pins``, ``FAIL route_grid_VDD: check_power_grid VDD
       PSM-0069``
   * - route-unrouted
     - check-route, ROUTE_LAYOUT
     - final database with the wire of net ``rec_valid`` destroyed
     - 6 s
     - ``FAIL route_unrouted: 1 signal nets without wires``
   * - route-missing
     - check-route, ROUTE_LAYOUT
     - no file
     - 0 s
     - ``ERROR: LAYOUT is not set or not readable``
   * - gating-bypassed
     - check-gating, GATING_NETLIST
     - final netlist with each of the 450 clock gates replaced by a
       buffer from its ``CLK`` to its ``GCLK``
     - 9 s
     - ``22952 flops, 0 clock gates``, ``FAIL gated flops 0.00% < 90.0%``
   * - gating-open
     - check-gating, GATING_NETLIST
     - final netlist with every clock gate's enable tied high
     - 9 s
     - ``450 clock gates (450 tied open)``, ``FAIL gated flops 0.00% <
       90.0%``
   * - gating-missing
     - check-gating, GATING_NETLIST
     - no file
     - 0 s
     - ``ERROR: [Errno 2] No such file or directory: ...``
   * - hold-delay
     - check-hold-buffers, HOLD_LAYOUT
     - final DEF with 3,000 data buffers (``rebuffer*``, ``sg13g2_buf_1``)
       made ``sg13g2_dlygate4sd3_1``
     - 2 s
     - ``FAIL hold buffers take 2.604% of the cell area, more than 2.0%``
       (4,535 counted)
   * - hold-missing
     - check-hold-buffers, HOLD_LAYOUT
     - no file
     - 0 s
     - ``ERROR: cannot read '.../hold-missing/missing'``
   * - clock-trunk
     - check-clock-tree, CLOCK_TREE_LAYOUT
     - final DEF with the first clock trunk buffer (``sg13g2_buf_16``)
       made ``sg13g2_dlygate4sd3_1``
     - 7 s
     - ``latest 3.885 ns``, ``FAIL slow clk: insertion 3.885 ns, more
       than 3.00 ns``
   * - clock-leaf
     - check-clock-tree, CLOCK_TREE_LAYOUT
     - final DEF with the leaf buffer of the latest ``clk`` flop made
       ``sg13g2_dlygate4sd3_1``
     - 5 s
     - ``FAIL slow clk: skew 1.026 ns, more than 0.60 ns``
   * - clock-flop-skew
     - check-clock-tree, CLOCK_TREE_LAYOUT
     - final DEF with the same leaf buffer one size smaller
       (``sg13g2_buf_2`` to ``sg13g2_buf_1``)
     - 5 s
     - ``FAIL slow clk: flop skew 0.371 ns, more than 0.35 ns`` (passed
       before commit 2ae92fe, below)
   * - clock-missing
     - check-clock-tree, CLOCK_TREE_LAYOUT
     - no file
     - 0 s
     - ``ERROR: cannot read '.../clock-missing/missing'``
   * - power-trunk
     - check-power, POWER_SPEF
     - nominal SPEF with 100 pF added at the driver of the first clock
       trunk net
     - 74 s
     - ``FAIL idle at 23.76% of full load, more than 15%``, ``FAIL quarter
       load at 52.65% of full load, more than 40%``
   * - power-missing
     - check-power, POWER_NETLIST
     - no file
     - 0 s
     - ``FAIL .../tools/gatesim.sh exited with 1``
   * - xcheck-reset
     - check-xcheck, XCHECK_NETLIST
     - final netlist with the reset of ``u_mbist.bist_done`` tied off
     - 2 s
     - ``xcheck rtl: pass``, ``pclk: unknown control output: ... bist_done
       x ...``, ``XCHECK FAIL: unknown control outputs in 654 clock
       cycles``, ``xcheck netlist: FAIL``
   * - xcheck-missing
     - check-xcheck, XCHECK_NETLIST
     - no file (the RTL run still passes first)
     - 1 s
     - ``xcheck netlist: FAIL``
   * - scan-input
     - check-scan, SCAN_NETLIST
     - final netlist with the scan input of the tenth flop of chain 5 tied
       low
     - 8 s
     - ``ERROR: chain 5: after 9 flops, g_slot[0].u_slot.u_cache.
       g_entry[0].stored_row[3]$_DFF_PN0_ leads to 0 scan stages``
   * - scan-enable
     - check-scan, SCAN_NETLIST
     - final netlist with the scan enable of the same flop tied low
     - 12 s
     - ``chain 5: scan_out x after 1523 shifts, expected 1``, ``chain  5:
       1523 flops, 64 bits compared, 64 errors``, ``SCAN FAIL: 1 of 16
       chains``, ``scan shift: FAIL``
   * - scan-record
     - check-scan, SCAN_RECORD
     - the flow's chain record with the ninth and tenth flops of chain 5
       swapped
     - 9 s
     - ``FAIL chain 5: the netlist holds 1523 flops, the record 1523 in
       another order``
   * - scan-missing
     - check-scan, SCAN_NETLIST
     - no file
     - 0 s
     - ``ERROR: [Errno 2] No such file or directory: ...``
   * - equivalence-inverted
     - equivalence, EQUIVALENCE_NETLIST
     - final netlist with ``u_apb_regs._222_`` made an AND2 from a NAND2
     - 121 s
     - ``FAIL equivalence_rtl: no proof (exit 1)``, the checker's verdict
       being not equivalent
   * - equivalence-missing
     - equivalence, EQUIVALENCE_NETLIST
     - no file, after the reference is written
     - 1 s
     - ``FAIL equivalence_rtl: no proof (exit 1)``
   * - handoff-lef
     - check-handoff, HANDOFF_DIR
     - the hand-off views with ``PIN irq`` cut from the LEF
     - 8 s
     - ``FAIL LEF``, ``LEF lacks port irq``
   * - handoff-missing
     - check-handoff, HANDOFF_DIR
     - an empty folder
     - 0 s
     - ``.../handoff-missing/missing/gilia_ras.v: missing``

The good layout
---------------

Each check ran once on the final layout through its make target, at the
default inputs, with the results below. All passed. ``make handoff`` built
the views in 36 s first.

=====================  ========  ==========================================================
target                 time      line printed
=====================  ========  ==========================================================
check-floorplan        1 s       ``12 passed, 0 failed``
check-route            5 s       ``ROUTE GATE PASS`` (setup +0.128 ns slow, hold +0.076 ns fast)
check-gating           8 s       ``PASS gated flops 99.59% >= 90.0%``
check-hold-buffers     1 s       ``PASS hold buffers take 0.727% of the cell area, at most 2.0%``
check-clock-tree       3 s       ``PASS slow: insertion at most 3.00 ns, skew at most 0.60 ns and
                                 flop skew at most 0.35 ns on every clock``, and the same at fast
check-power            71 s      ``PASS idle at 2.93% of full load``, ``PASS quarter load at
                                 39.72% of full load, at most 40%``
check-xcheck           1 s       ``xcheck rtl: pass``, ``xcheck netlist: pass``
check-scan             12 s      ``PASS 16 chains traced, 22952 scan flops on them``,
                                 ``scan shift: pass``
equivalence            16 s      exit 0 on the final netlist, the proof holding
check-handoff          6 s       ``12 passed, 0 failed``
=====================  ========  ==========================================================

The clock-tree time is from a run before commit 2ae92fe, and its line from
a second run after it, with the same figures.

Flop skew
---------

The clock-tree check printed the skew among flops but judged only
insertion and the skew over flops and SRAM pins. The specification leaves
the flops 0.35 ns (Insertion and skew) because the SRAM clocks are tapped
0.25 ns early and count in the 0.6 ns limit. A tree whose flops spread
further passed: route-04's did, at 0.373 ns, and so did the case
clock-flop-skew. Commit 2ae92fe adds the limit to the check, in a commit of
its own.

===================================  =====================  =====================
case clock-flop-skew, slow corner    before (1b0eaac)       after (2ae92fe)
===================================  =====================  =====================
insertion                            2.848 ns               2.848 ns
skew, flops and SRAM pins            0.517 ns               0.517 ns
skew among flops                     0.371 ns               0.371 ns
verdict                              ``PASS slow``          ``FAIL slow clk: flop
                                                            skew 0.371 ns``
===================================  =====================  =====================

Before the change the self-test printed ``FAIL clock-flop-skew:
check-clock-tree passed on the bad input in 5 s``. The final layout passes
both, with 0.346 ns among flops at the slow corner.

Not seen to fail
----------------

* The route gate's placement case moves a buffer off its site into free
  space, so only the site check fired. An overlap of two cells has no
  case; check_placement should end in the same DPL-0033 failure for it,
  by reasoning, not seen. The grid case breaks VDD only. VSS is judged by the same loop of the gate
  and has no case of its own, and neither has a macro's supply pin.
* Each case of the edited database keeps a 263 MB copy in its folder
  until the next run of that case.
* The gate's placement and grid lines give only the message code of the
  failed command (``DPL-0033``, ``PSM-0069``). The cells and shapes at
  fault are in the lines that the tool printed above them.
* The floorplan check's outline, utilization, macro orientation and scan
  chain figures, the hand-off check's Liberty, SPEF, SDC and GDS readers,
  the power check's annotation share and the equivalence script's stop on
  an unexpected x (exit 4) have no case.
* A cut chain stops the scan check in the tracing, before the shift
  simulation. Only the case scan-enable exercises the shift itself.
* The hold-buffer check counts cells named ``hold<N>`` and every delay
  cell. A hold repair that used plain buffers under other names would not
  be counted, so the check leans on the repair's naming (by reasoning, not
  seen).
* ``equivalence`` and ``check-route`` report a failure as OPEN, with exit
  0, when signoff/pending lists its key. None of the seeded keys is listed
  now, and a later row for one of them would show as a failed case.
* The equivalence script empties its work folder's inputs before a run, so
  a proof of another netlist into the default ``EQUIVALENCE_WORK``
  overwrites the last proof's files. The self-test sets its own folder.
* The power check's quarter ratio has 0.28 points in hand: 50 pF on the
  trunk, in a trial before the 100 pF of the case, failed the quarter ratio
  (46.96%) and left idle passing at 14.60%.
