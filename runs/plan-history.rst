plan-history: earlier figures of the design specification
==========================================================

Gilia-RAS design gives each measured figure from run route-05 (commit
8f630e7, the frozen RTL of commit 0373772) unless it names another run.
Its earlier versions also carried figures from before the freeze, most of
them from the synthesis, floorplan and bench runs on the RTL of commit
cc9506d, which route-01 laid out. They are collected here with the values
that replaced them. Nothing was run again for this record. The route-05
values come from its record and runs/signoff.csv, and the synthesis
estimate and the slot-region counts from the synthesis and floorplan logs
of route-05's build.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - figure
     - earlier value (source)
     - route-05
   * - synthesis
     - 110,044 cells with macros and buffers, 22,952 registers, 0.31 ns by
       layout estimate on the SRAM reads (commit cc9506d)
     - 110,602 standard cells and 16 SRAMs, 22,952 registers, 0.31 ns on
       the context table's read
   * - cells with scan flops, for the outline
     - 2.331 mm2 (floorplan run on the synthesis of commit cc9506d)
     - 2.339 mm2 (synthesis of commit 0373772)
   * - core and die
     - 2,907.36 x 1,939.14 um in 2,927.52 x 1,961.82 um
     - 2,910.72 x 1,939.14 um in 2,930.88 x 1,961.82 um
   * - slot columns
     - 577.6 um, stacks about 161 um apart
     - 578.7 um, stacks about 162 um apart
   * - slot region
     - 574.6 x 730.8 um (571.6 um in the middle column)
     - 575.7 x 730.8 um (572.7 um)
   * - slot region contents
     - about 15,360 cells and 0.280 mm2 with scan flops, 67% (floorplan
       run on commit cc9506d)
     - 15,007 to 15,119 cells and 0.277 mm2 as synthesized, 66%
   * - supply tap points, from the core's south-west corner
     - (1453.7, 969.6), (726.8, 484.8), (2180.5, 484.8), (726.8, 1454.4),
       (2180.5, 1454.4) um
     - (1455.4, 969.6), (727.7, 484.8), (2183.0, 484.8), (727.7, 1454.4),
       (2183.0, 1454.4) um
   * - flops outside clock gates
     - fewer than 100 by estimate, 340 on route-01, 94 on the synthesis of
       commit a4107cb
     - 94 (99.59% gated)
   * - ``clk`` pin
     - near the middle of the north edge, over slot 0's stack SRAM
     - x = 1,230.7 um, west of that SRAM
   * - clock insertion, slow
     - 2.4 ns aimed at, 2.962 ns on route-01 and 2.903 ns on route-02 (flow
       extraction), 3.039 ns on route-04
     - 2.823 ns
   * - skew among flops, slow
     - 0.274, 0.337 and 0.373 ns on the same runs
     - 0.346 ns
   * - hold buffers
     - 1,010 (0.50%) on route-01, 1,229 (0.59%) on route-02, 0.673% on
       route-04
     - 1,535 (0.727%)
   * - ``clk`` scan chains
     - about 1,500 flops each by estimate
     - 1,523 flops each
   * - MBIST test
     - 2,577 cycles (bench on commit cc9506d)
     - 2,577 cycles
   * - full-load die interval
     - 50.18 cycles, 37.6 at 8 slots, ingest-bound (bench on commit
       cc9506d), then 36.19 cycles with every slot searching (bench on
       commit e3c68c5)
     - 36.19 cycles, 27.1 at 8 slots, with every slot searching, and
       50.19 cycles where ingest is the limit
   * - quarter-load die interval
     - 97.79 cycles (bench on commit cc9506d)
     - 97.79 cycles
   * - congestion and IR drop
     - left to the first routed run
     - 40.18% of routing resources used with no edge short of tracks, and
       1.361% on VDD and 1.331% on VSS

The outline was first taken from the floorplan run on the synthesis of
commit cc9506d. The frozen RTL synthesizes to 0.008 mm2 more with scan
flops, so the core came out 3.36 um wider at the same height when the
outline was fixed with the freeze (commit 4a13c51). The floorplan gives the
extra width to the slot columns, which is why the slot columns, the slot
regions and the tap points moved while everything west of the slot array
and every height stayed.

The ``clk`` pin first sat near the middle of the north edge, over slot 0's
stack SRAM. On route-04, with the sign-off's extraction, the tree builder
put its root buffer 166 um below the pin, the way to the trunk took
0.37 ns and insertion read 3.039 ns at the slow corner, over the 3.0 ns
limit. Commit dcc3477 moved the pin west of the SRAM so that the trunk
starts at it. The specification has aimed at 2.4 ns of insertion since its
first version, and no routed tree has reached that.

Until commit 87c6f6d the workload run streamed dies at the rate that
ingest allows, and the specification said that ingest, not the slots, set
the full-load rate. Only about 3.6 of the six slots searched in that window
(Gilia-RAS design review, finding A1), so the power ratios and the IR drop
were read below full load. The run now fills the store with slot 0 alone
enabled and measures the window in which all six search.

The crossbar's pipeline flops first ran on the free clock, which left 340
flops ungated on route-01 against the estimate of fewer than 100. Commit
a4107cb put them behind one unit gate, and 94 flops have stayed ungated
since.

The specification also said that the MBIST run's power is computed and
compared with 1.25 times full load. No record shows that done, and the
section Power of Gilia-RAS integration notes says that it was not
measured. The specification now gives the rule and says that route-05 did
not measure it.

Not measured again for the frozen RTL:

* The unit cell counts are still those of synth-01 (``SLOTS`` = 8, commit
  464cb7b), and no run splits the frozen RTL's count by unit.
* The search counts under Throughput come from the stand-alone slot
  testbench on the slot RTL of commit cc9506d, before the match-and-mask
  change of commit a4107cb. No record gives them for the frozen RTL.
* The slot-region counts are the floorplan stage's, taken before the flow
  removes the synthesis buffers and swaps in the scan flops. The route-05
  record does not give them, and the placed density of each region was not
  measured.
* The tap points are computed from the frozen outline. The taps in the
  sign-off configuration are those points moved to the nearest strap of
  their net, as the Gilia-RAS integration notes give them.
