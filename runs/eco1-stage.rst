eco1-stage: the functional ECO on release 1.1's routed layout
=============================================================

ECO 1 puts the MBIST group change (eco/eco1.patch, review eco1-review) into
release 1.1's final layout without a new placement or clock tree. Runs
eco1-01 to eco1-08 below routed the touched nets with every other net free
to move; eco1-09 to eco1-11, further down, hold the other nets. The stage
has three parts. ``scripts/eco_plan.py`` simulates release 1.1's final
netlist and the synthesis of the patched RTL with the same random values on
every register, clock gate, macro output and input, finds the endpoints
whose logic changed, copies their cones from the new netlist down to nets
that the layout already carries, and lists the cells of the release that
then drive nothing. ``flow/eco1.tcl`` makes those edits on the routed
database, places the new cells by their pins, repairs the new nets and
reroutes the touched ones. The release's timing ECO (``flow/eco.tcl``) and
final stages then run unchanged in the ECO's build folder. It took eight
runs to reach a layout that the timing check accepts as it stands and
that is proved equal to the patched RTL.

Runs
----

Setup and hold are the timing check's, at the start of the release's
timing ECO stage, with OpenROAD's extraction of the routed ECO layout.
Cells added count the cones and every buffer.

.. list-table::
   :header-rows: 1
   :widths: 9 11 40 12 10 18

   * - run
     - commit
     - change
     - setup (ns)
     - cells added
     - result
   * - eco1-01
     - ae66c95
     - cones copied, placed at the mean of their pins, no repair
     - -14.325
     - 180
     - the timing ECO added 211 buffers and resized 107 cells
   * - eco1-02
     - 75f37e9
     - reused nets chosen by distance; design-rule repair of the new nets,
       the release's nets held
     - -3.159
     - 301
     - timing ECO could not repair; 8 release cells shifted
   * - eco1-03
     - 51b7360
     - cones joined at the roots of buffer trees (-1.892 ns alone); new
       cells sized for setup; shifted release cells put back
     - -0.613
     - 299
     - no release cell moved; timing ECO could not repair
   * - eco1-04
     - 90ade5b
     - repair with 60% slew and load margins; each cone placed beside the
       pin it drives
     - -0.318
     - 324
     - timing ECO resized 8 cells and added 25 hold buffers
   * - eco1-05
     - f59f2f7
     - RTL fix of review E3; cones joined at the shallowest point of a
       tree, never at an input port ahead of its buffer
     - +0.053
     - 353
     - timing met with margin, layout kept
   * - eco1-06
     - f59f2f7
     - whole sign-off of eco1-05
     - -
     - 353
     - failed: equivalence (4 MBIST registers), parasitics (187 nets),
       power could not run
   * - eco1-07
     - 360d616
     - reused nets proved equal; new cells named without brackets
     - +0.054
     - 375
     - proved equal to the patched RTL; timing met, layout kept

The cause of each step, from the paths:

* eco1-01: the slot gates' new test enable hung on a leaf of the
  ``bist_active`` buffer tree (``control_tree_10``, a ``sg13g2_buf_1`` with
  24 loads) and on a ``sg13g2_nand2_1`` from synthesis that drove seven
  gates across the die, 1.01 pF with a 9.3 ns slew. Synthesis gave the
  cones its smallest cells, which no placement could know.
* eco1-02 and eco1-03: the worst paths still started deep in the
  ``bist_active`` tree, which reaches its leaves about 3 ns after the
  flop's clock, and the unit gates at the slot roots take their clock
  1.6 ns before the controller's flops. Setup repair on the placement's
  estimates shifted neighbours of upsized cells by 0.48 to 2.4 um; those
  release cells now go back to their places before the new cells are
  legalised.
* eco1-04: a cone placed at the plain mean of its pins sat between the
  controller and the memory, so its last gate drove a long wire into
  ``A_MEN``. Pins that a cone drives now weigh four times as much.
* eco1-05: the SRAM enables took their ``bist_active`` term from inverted
  leaves of the tree, since no root carries the complement. The plan now
  counts the buffer stages between a net and its tree's root and takes
  the shallowest net. One cone had been joined to the ``test_mode`` pin
  itself, which the timing ECO moved behind the port's buffer, so it ran
  its hold repair too.
* eco1-06: the sign-off's equivalence check found four registers of the
  MBIST controller (``bist_active``, ``state[0]``, ``step[6]``,
  ``step[7]``) whose next state differed from the patched synthesis, and
  the MBIST run on the ECO's netlist never started. The plan had reused a
  net of the release whose random values matched the new one, though it
  depends on 57 values against the new net's three: the idle check's wide
  AND reads as 0 in nearly every pattern. New cells named after synthesis
  names with brackets (``eco1_g_slot[0]...``) also read as bus bits in the
  DEF, so 187 nets had no parasitics. A reused net must now depend on
  exactly the same values and, up to 20 of them, agree on every
  combination; one net of 53 values was taken on the patterns alone.
  Endpoints that the patterns find unchanged are compared on every
  combination up to 16 values, which found six more changed endpoints.

The plan of eco1-07
-------------------

From ``build/gilia_ras_eco1/plan/report.txt``::

    boundary cells: 23426 in the new netlist, 23426 in the layout
    clock paths: every register keeps its gates and root
    endpoints compared: 50393; changed: 119, of which 6 were found by the exact comparison
    frozen except lists the 215 removed cells
    new cells: 218; removed cells: 215; constant inputs: 0
    nets touched: 443 of the layout and 218 new
    reused nets: 11 candidates refused as not exactly equal; 1 taken by the patterns alone, past 20 values

The changed endpoints are the ``A_MEN``, ``A_REN`` and ``A_WEN`` pins of
all 16 memories and the read-issue flop of each wrapper, the enable and
test enable of the six slot gates and eight bank gates, and registers of
the MBIST controller. No register, clock gate or macro was added or
removed, and every register keeps its clock gates and root, so the clock
tree and the scan chains are release 1.1's.

From the ECO stage's log (``5_4_eco1.log``) and the timing ECO's
(``5_4_eco.log``)::

    [INFO FLW-0946] ECO: 218 cells added, 215 removed, 119 endpoints moved, 215 nets emptied and removed
    [INFO FLW-0953] ECO: 5 cells of the release put back in their places
    [INFO FLW-0950] ECO: 375 cells added in all, 0 resized or moved
    [INFO FLW-0949] ECO: 603 nets to route again
    [INFO FLW-0930] ECO before: setup 0.054 ns (slow), hold 0.191 ns (slow), 0.054 ns (fast)
    [INFO FLW-0931] ECO: timing met with margin, the routed design is kept as it is

The router left no violation. ``make equivalence-eco1`` proved the final
netlist equal to the patched RTL, with ``scan_en`` and ``test_mode`` held
at 0.

After route-09 read 1,015 rerouted nets against the goal of 900 (see
route-09), one more run, eco1-08, held every net but the touched ones with
the database's do-not-touch flag while the touched nets were routed. The
router ended clean, and the final DEF was byte for byte route-09's
(sha256 419e335a...): the flag does not stop this router from rewiring a
neighbour, and the same 200 neighbours changed. The change was taken
back.

Holding the other nets: eco1-09 to eco1-11
-------------------------------------------

The edits and the placement of eco1-07 stay; only the routing changed
(commits 19da8e8 and 222bcb0). ``flow/eco1.tcl`` now stops after the
edits and the legalisation, and writes the edited design as DEF with the
list of the nets to route. ``scripts/eco_spots.py`` moves each new cell
whose site another net's Metal1 covers, or whose signal pins have no free
Metal2 column for a via, to the nearest open site, and lists the routed
nets within 0.6 um of the new pins. ``scripts/eco_route_split.py hold``
writes a scratch copy in which every other routed net is a special net
drawn with exactly its rectangles and vias, which the router keeps and
never moves; ``flow/eco1_route.tcl`` routes there; ``eco_route_split.py
splice`` takes the wiring of the ECO's nets and of the listed nets back
into the edited design, and ``flow/eco1_import.tcl`` reads it back. The
release's timing ECO now runs only on a miss (``flow/eco1_timing.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 9 11 40 12 10 18

   * - run
     - commit
     - change
     - setup (ns)
     - nets rerouted
     - result
   * - eco1-09
     - 19da8e8
     - other nets held as special nets; 89 new cells moved to open sites
       (at most 21.8 um); 356 nets near the new pins free to move
     - +0.040
     - 855 (sign-off)
     - sign-off: every check but the pending row passed, goal met; own
       check of the clock tree failed: insertion 3.073 ns, skew 0.628 ns,
       flop skew 0.440 ns at the slow corner
   * - eco1-10
     - (not committed)
     - the clock nets, 8,917 of them, left free to move
     - -0.020
     - 1,957 (DEF)
     - the router rewired 677 nets, and the timing ECO then added 158
       cells; taken back
   * - eco1-11
     - 222bcb0
     - layer blockages on the track beside each clock segment of 5 um
       or more on Metal3 to Metal5, cut back near other wires (54,374)
     - +0.048
     - 859 (DEF)
     - 0 router violations; clock insertion 2.968 ns; layout kept

Nets rerouted marked DEF are 375 new, 215 removed, the nets whose pins
changed and the nets whose wiring text changed, from a comparison of the
NETS sections of the final DEFs with release 1.1's; the sign-off's count
of eco1-09 was 2 below that comparison's 857.

The cause of each step:

* The first try of eco1-09 stopped in the router with no access point
  for 97 pins: new cells sat under other nets' Metal1, or under Metal2
  that left no via position over a pin. In eco1-07 the router had rewired
  those neighbours (94 of its 200 rewired nets lay within 3 um of a new
  cell; 77 more were beyond 10 um, on upper layers along the new long
  wires). ``eco_spots.py`` judged 89 of the 375 new cells shut in.
* Two more tries of eco1-09 stopped on the held copies: a special
  rectangle is kept as a path along its centre line, so a patch whose
  sides are both odd can't be read; grown by one unit it left 5,061
  off-grid and 9 minimum-width markers that no route could mend. Such a
  patch is now drawn as two overlapping rectangles one grid step shorter,
  or, one step wide, grown by a step into another shape of its net. All
  137,445 routed nets of route-09's ECO layout, held so, had the same
  bounding boxes as the original wires (a read-back in the router's
  database).
* eco1-09: with the clock nets held as special nets, their non-default
  spacing and the router's distance from clock wires were gone, and the
  new nets took the free tracks beside them. The extracted coupling on
  the clock nets rose from 3.37 pF (release 1.1; 3.66 pF in eco1-07) to
  5.15 pF, up to 55 fF on one trunk net, mostly to the repair buffers'
  nets of the new long wires, and the slow-corner insertion rose by
  0.11 ns. The timing ECO stage, with its 0.05 ns setup aim, would have
  added 38 hold buffers where nothing missed (setup +0.040 ns), so it now
  runs only on a miss.
* eco1-10: freed, the clock nets were rerouted wholesale.
* eco1-11: the blockages kept the tracks beside the clock wires free, and
  the coupling on the clock nets came back to 3.44 pF.

From eco1-11's logs::

    eco_spots: 375 new cells, 286 on open sites, 89 moved (largest move 21.8 um), 0 left shut; 356 nets near their pins left free to move
    eco_route_split hold: 603 nets to route, 356 routed nets free to move (0 of them by their use), 146452 held as special nets (9966 of them without wiring)
    eco_route_split hold: 54374 blockages beside clock wires, 993194 um long in all
    eco_route_split splice: wiring of 603 ECO nets and 356 free nets taken from .../5_3_eco1_routed.def; 41 free nets moved
    [INFO FLW-0970] ECO timing: setup 0.048 ns (slow), hold 0.184 ns (slow), 0.055 ns (fast)
    [INFO FLW-0972] ECO timing: no miss, the routed design is kept as it is

``eco_route_split.py`` was seen to fail on bad inputs: a net of the
ECO's list that still had wiring, a listed net missing from the DEF, a
scratch design with a new cell moved one site, and a list of nets that
did not match the routed design each ended with an error and exit 1.

The goals of the ECO's configuration (cells added at most 400, removed at
most 215, moved 0, nets rerouted at most 900) were set from this plan
before its sign-off, run eco1-signoff. The first goals, at commit ae66c95,
allowed 220 cells added: that plan had left out the buffering of the new
nets, which eco1-01 showed to be needed.

Not checked
-----------

* The random comparison can call a changed endpoint unchanged where it
  depends on more than 16 values and the difference is rare; only the
  equivalence proof of the whole netlist covers that.
* The placement's estimates drove the repair of the new cones; the routed
  timing was read only by the timing check and the sign-off.
* ``eco_spots.py`` models pin access (Metal1 spacing to the cell's
  shapes, one free Metal2 column over each pin); it is not the router's
  own, and the nets near the new pins are left free for what it misses.
  In the scratch copy the router doesn't see the held nets' non-default
  rules; the blockages stand in for them beside long clock wires only,
  and not on Metal2. The held copies were compared with the wires by
  bounding box, not shape by shape.
