ras8-01: the derivative's first synthesis, placement and route
==============================================================

The eight-slot derivative ``gilia_ras8`` is release 1.2's RTL (rtl/ with
the ECO's patch) with ``SLOTS`` = 8, built by ``make ras8`` from its patched
copy in build/gilia_ras8 on 8 threads. The layout scripts are release 1.1's,
unchanged, and the outline comes from flow/outline.tcl at 62% starting
utilization and 3:2. This record covers commits 533fbc7 (first attempt) and
8dadaec (second).

Synthesis
---------

The first synthesis (commit 533fbc7, run ras8-synth-01) gave 142,114
instances, 29,640 of them registers, and by the synthesis estimate met
6.25 ns with 0.10 ns to spare. After the crossbar change below (commit
8dadaec) it gives 141,817 instances: 141,799 standard cells and the 18
SRAMs. The count by unit, from the instance names of the synthesized
netlist:

=====================  ===========  =========
unit                   cells        registers
=====================  ===========  =========
slots (8)              116,269      25,440
scheduler              8,133        1,637
top-level glue         6,582        0
fail store             4,418        1,336
crossbar               3,093        328
result buffer          1,390        304
ingest                 923          269
core and APB           711          192
MBIST                  190          44
crossings, resets      90           90
total                  141,799      29,640
=====================  ===========  =========

The sign-off's size check counts 128,089 of these ("the design has
128089 of the 282000 cells planned", run ras8-02), leaving out buffers
and tie cells as synth-01 describes, and reports ``synth_cells`` =
141,799. Either way the count
is within the estimate of about 141,000 and under the sign-off's fit of
about 150,000 cells in one level, so ``patience`` is 4 against the
release's 3 only for the larger size. The outline from this synthesis is a
die of 3,239.04 x 2,169.72 um (core 3,218.88 x 2,147.04 um), with cells of
3.02 mm2 counted with scan flops and 1.26 mm2 of SRAM.

Placement
---------

The floorplan script lays the slots out as a 4 x 2 array with no change.
Each slot region is 508 x 835 um and 65% full (FLW-0901), as in release
1.1. The placed design with scan flops, clock gates, 5% OCV and the setup
uncertainty has a worst setup slack of +0.18 ns and no negative slack
after the placement repair, so no path that eight slots bring needs an RTL
change at this stage. The floorplan check passes 12 of 12 items (16
chains of 1,968 or 1,969 flops besides the pclk chain of 111), and the
early sign-off of the placed DEF passes lock, exceptions, constrained and
sdc (run ras8-early).

First global route: 4,688 edges short
-------------------------------------

The global route after the clock tree (commit 533fbc7) left 4,688 edges
short of tracks against release 1.1's 671, 1.0% of the die above 100%, and
the tightest spot at (2,261, 1,181) um, at 117%::

  Metal2   509167   257273   50.53%   0 / 13 / 2416
  Metal3   892369   414346   46.43%   5 /  0 / 1202
  Metal4  1476630   619183   41.93%   0 /  4 / 649
  Metal5  1665166   516491   31.02%   3 /  0 / 421

A map of the routing guides showed the demand on Metal3 and Metal5 along
the middle band between the slot rows, east of slot 1. The nets crossing
(2,300..2,500, 1,000..1,200) um were mostly top-level nets between slot 2
or slot 6 and unnamed top-level cells, and those cells were inverter pairs
on the banks' read data. Tracing a slot's fetch register back showed why:
the synthesis had moved each slot's 8-to-1 return multiplexer out of the
crossbar into the slot's fetch unit, so the eight banks' read data, 512
wires, ran to all eight slot regions and along the whole band. With three
slot columns in release 1.1 this cost less than one column's width of the
band.

Fix and second global route
---------------------------

The derivative's patch puts ``keep_hierarchy`` on the crossbar module, so
the multiplexers stay in the crossbar (3,093 cells against 663 before)
and are placed beside the banks. Each slot then gets its own 64-bit return
bus, and the band east of a slot column carries only the buses of the
slots beyond it. The fetch keeps its five cycles.

========================  ==============  ==============
figure                    533fbc7         8dadaec
========================  ==============  ==============
overflow (edges)          4,688           1,146
die above 100%            1.0%            0.3%
tightest spot             117%            116%
setup WNS after the tree  -0.04 ns        -0.12 ns
========================  ==============  ==============

The remaining hot spots lie inside the slot regions and at the east end of
the channel between banks 0 and 1, which is how release 1.1's 671 edges
were spread before its detailed routing ended clean.

Route
-----

Detailed routing of 8dadaec ended with no violation and no antenna fault.
The flow's timing ECO, which extracts as the sign-off does, started from
-0.537 ns at the slow corner and 0.006 ns of hold at the fast corner and
inserted 109 hold buffers. The route gate on the final database then
passed (``make check-route`` with the derivative's files)::

  PASS route_drc: 0 router violations
  PASS route_unconstrained: 0 unconstrained endpoints
  PASS route_setup_slow: setup WNS 0.015 ns at slow
  PASS route_hold_slow: hold WNS 0.130 ns at slow
  PASS route_setup_fast: setup WNS 2.304 ns at fast
  PASS route_hold_fast: hold WNS 0.085 ns at fast
  ROUTE GATE PASS

The design area is 4.58 mm2 with the SRAMs, 3.32 mm2 of it standard cells.

Function
--------

The sign-off's function checks on the patched copy (run ras8-function,
``--only lock,design,bench,coverage,mutants``) passed: bench 16 of 16 with
``bench_slots`` = 8 and ``bench_die_interval_cycles`` = 30.95, against the
goal of 80 at 8 slots; line coverage 99.6%, branch coverage 99.2%; mutants
93.3% killed (control 90.0%). Four mutants survive and are listed, not
removed:

* 10: a cache entry gate's clock inverted at one gate of slot 6.
* 25: the MBIST start synchronizer's first stage never reset.
* 91: ``u_ingest.store_continue`` stuck at 1 in the continued estimate.
* 102: ``stack_read_data[4]`` inverted in slot 0's ``top_open_next``.

Survivors 25, 91 and 102 are, by file, line and change, three of the five
that mutants-02 could not reach from the ports on six slots. Survivor 10,
the inverted gate clock, is new in this draw. None of the four has a new
test yet.
