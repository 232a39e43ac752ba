Gilia-RAS release notes
=======================

Gilia-RAS is handed to the chip as one hard block in IHP SG13G2 at
160 MHz: ``gilia_ras8`` with eight solver slots from release 2.0, and
``gilia_ras`` with six before it. A release is the build of one commit from a clean
checkout, signed off by the project's sign-off command, and the releases
are given here newest first. Every figure names the run that made it, and
each run has its record in Runs.

Releases 2.1 and 1.3
--------------------

Releases 2.1 (``gilia_ras8``) and 1.3 (``gilia_ras``) repair the register
crossings between the core and the APB side around a reset of one
domain, and are otherwise releases 2.0's and 1.2's function. They are
the build of commit 8e72ab5: in run release-11, one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of that commit rebuilt both
layouts byte for byte, those signed off in runs release-09 and release-10,
and passed the release bars at both levels. Release 2.0 was never tagged.

In releases 1.2 and 2.0, a reset of one domain reset its side of each
handshake and the other side not, so a stale acknowledge could complete
the next word: core events and the settings were lost after a short core
reset, and with ``pclk`` faster than ``clk`` a core register read after an
APB reset could return the answer of an earlier read. The core's copy of
``SLOT_ENABLE`` and ``BUDGET`` returned to the reset values on a core
reset, so dies started on them until the APB side had sent its settings
again, a ``CONTROL`` request near a core reset could be dropped without an
error, and the held words were cleared by one domain's reset while the
other side could load them (run cross-01). For the chip, the changes are
these:

* The handshakes keep their state through a reset of one domain.
  ``rst_n`` and ``presetn`` must be low together at power-up and after
  scan test, and neither may be asserted while the other one's release
  passes its synchronizer (Gilia-RAS design, section Clock and reset
  logic).
* A core reset keeps the core's settings, settings written during it
  reach the core as they do outside it (Gilia-RAS interface, sections APB
  registers and Resets), and a ``CONTROL`` request made during it runs or
  is refused afterwards.
* A core register read waits at most 5 ``pclk`` plus 4 ``clk`` cycles,
  6 ``pclk`` cycles at the nominal clocks, one more than before, because
  the answer's flag is checked a cycle before it is used.
* ``pclk`` may stop between APB accesses.
* Both levels are laid out again. Release 1.3 is no longer an ECO on
  release 1.1's database but the release's own flow on the patched
  sources (run route-13), and release 2.1 holds each bank pair's logic to
  the pair's height (run ras8-09), which took its clock tree back within
  the limits. The ECO stage of release 1.2 runs at commit 63cd48e.
  Outlines, pins, grids, strap plans and taps are unchanged, and every
  view is new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 1.3
   * - sign-off with the release bars (release-11)
     - SIGNOFF PASS gilia_ras8: 30 passed
     - SIGNOFF PASS gilia_ras: 30 passed
   * - setup and hold, worst
     - +0.140 ns (func, slow); hold +0.088 ns (fast), removal +0.020 ns
       (shift, fast)
     - +0.064 ns (func, slow), +0.069 ns (fast)
   * - clock tree, slow corner
     - insertion 2.854 ns, skew 0.491 ns, flop skew 0.308 ns
     - insertion 2.842 ns, skew 0.460 ns, flop skew 0.261 ns
   * - full-load power and drop
     - 142.92 mW, 1.47% VDD / 1.48% VSS
     - 112.53 mW, 1.37% VDD / 1.35% VSS
   * - MBIST and scan shift, power and drop
     - MBIST 114.69 mW, 1.10% / 1.09%; shift 109.43 mW, 1.08% / 1.09%
     - MBIST 97.38 mW, 0.98% / 0.99%; shift 89.79 mW, 1.08% / 1.06%
   * - die interval at full load
     - 33.0 cycles at 8 slots
     - 36.67 cycles at 6 slots (27.50 at 8)
   * - mutants
     - 28 of 30, 20 of 20 in control (survivors 10 and 25)
     - 29 of 30, 16 of 20 in control (survivors 25; 90, 99, 102, 107)
   * - hand-off views
     - 16 and 3,572 checks passed
     - 16 and 3,572 checks passed

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from release 1.3's final layout (run route-13, final DEF
sha256 f3b1b499...): the sign-off of ``gilia_ras``, the own checks and the
MBIST and scan shift variants of run release-09.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - setup, both modes, every corner
     - no negative slack
     - +0.064 ns func slow, +1.802 ns typical, +2.330 ns fast; shift +3.213 ns slow
     - sign-off slack
   * - hold, both modes, every corner
     - no negative slack
     - +0.069 ns fast, +0.139 ns typical, +0.213 ns slow (both modes)
     - sign-off slack
   * - idle standard-cell power
     - at most 15% of full load
     - 2.02% (1.686 of 83.449 mW)
     - check-power
   * - quarter-load power
     - at most 40% of full load
     - 37.18% (31.028 of 83.449 mW)
     - check-power
   * - flops behind clock gates
     - at least 90%
     - 99.64% (22,859 of 22,941)
     - check-gating
   * - no SRAM enabled without an access
     - asserted in the testbench
     - every enabled SRAM cycle is checked against its access; the 12 runs pass on the patched RTL and on both netlists
     - sign-off bench and gatesim
   * - clock insertion delay
     - at most 3.0 ns
     - 2.842 ns slow, 1.234 ns fast
     - check-clock-tree
   * - clock skew, flops and SRAM pins
     - at most 0.6 ns
     - 0.460 ns slow, 0.208 ns fast
     - check-clock-tree
   * - clock skew among flops
     - at most 0.35 ns (the plan's share)
     - 0.261 ns slow, 0.136 ns fast
     - check-clock-tree
   * - hold buffers
     - under 2% of cell area
     - 0.615% (1,358 buffers)
     - check-hold-buffers
   * - static IR drop, full load
     - 1.6% (2% at 1.25 x)
     - 1.37% VDD, 1.35% VSS at 112.53 mW
     - sign-off ir
   * - static IR drop, MBIST and scan shift
     - 1.6%
     - MBIST 0.98% VDD, 0.99% VSS at 97.38 mW; shift 1.08% VDD, 1.06% VSS at 89.79 mW
     - sign-off ir, variants gilia_ras-mbist and -shift
   * - throughput, all slots busy
     - a die every 80 cycles at 8 slots
     - 27.50 (36.67 at 6 slots)
     - sign-off bench
   * - routing
     - no router violation
     - 0 violations; global route 1,211 edges over before detailed routing
     - sign-off routing, check-route
   * - DRC and LVS
     - clean
     - clean (main rules; the extra rules left out, density not checked)
     - sign-off drc, lvs
   * - coverage
     - 90% of lines and branches
     - 99.61% lines, 99.09% branches
     - sign-off coverage
   * - mutants
     - 85% of all, 70% in control
     - 29 of 30, 16 of 20; survivors 25 (all) and 90, 99, 102, 107 (control)
     - sign-off mutants
   * - equivalence to the patched RTL
     - proved
     - final netlist against the patched synthesis and against the patched RTL
     - sign-off equiv, rtl
   * - MBIST and scan on the final netlist
     - pass
     - the 12 runs pass on both netlists, MBIST among them; all 16 chains shift
     - sign-off gatesim, check-scan

Release 2.0
-----------

Release 2.0 was not tagged: the release bars of run release-08 had passed
27 checks and not ended, and releases 2.1 and 1.3 replaced it before they
were run again. It is ``gilia_ras8``, the block at the requirements' planned
size: eight solver slots, 18 SRAMs and an 8 x 8 crossbar. It is the build
of commit 8fd3eaa in run release-07, from a clean checkout, with the
release bars and the hand-off views of run release-08. Its function is
release 1.2's at ``SLOTS`` = 8, built from a patched copy of release 1.2's
sources (Gilia-RAS design, section Derivative gilia_ras8), and release 1.2
stays buildable beside it from the same commit.

For the chip, the changes from release 1.2 are these:

* The cell is named ``gilia_ras8`` in every view, so that a chip library
  can hold it beside ``gilia_ras``.
* The die is 3,238.56 x 2,169.72 um, 10% wider and taller than release
  1.2's 2,930.88 x 1,961.82 um.
* ``SLOT_ENABLE`` has eight bits, and MBIST tests two groups of nine
  memories, in 5,146 cycles as before.
* ``clk`` and ``rst_n`` enter on the north edge between the keep-outs of
  the stacks of slots 0 and 1, at x = 1,695.36 and 1,705.44 um. Every
  other pin keeps its layer and edge.
* The grid's Metal5 spreading straps run every 14 rows, and the east pair
  of the five supply taps on each rail stands at 0.85 of the core's width.
  The chip must place its TopMetal2 straps and TopVia2 at the ten
  crossings that Gilia-RAS integration notes, section Derivative
  gilia_ras8, gives.

=====================================  ===============================================================
figure                                 release 2.0
=====================================  ===============================================================
sign-off                               SIGNOFF PASS gilia_ras8: 29 passed (release-07); with the release bars 27 checks passed and mutants not ended (release-08)
setup and hold, worst                  setup +0.095 ns (func, slow), hold +0.045 ns (func, fast)
clock tree, slow corner                insertion 2.806 ns, skew 0.462 ns, flop skew 0.291 ns
full-load power and drop               145.59 mW, drop 1.47% VDD / 1.49% VSS
MBIST and scan shift, power and drop   MBIST 115.0 mW, 1.07% / 1.06%; scan shift 108.86 mW, 1.08% / 1.10%
die interval at full load              30.95 cycles at 8 slots, against 80 (sign-off bench)
hand-off views                         16 and 3,564 checks passed (make check-handoff-ras8, check-views-ras8; release-08)
=====================================  ===============================================================

The README gives every target of release 2.0 against its limit. What
stays open at this release is the hold slack's aim of +0.05 ns at the
fast corner (+0.045 ns, on an SRAM write-data pin; a larger hold margin
in the ECO stage gave +0.075 ns on the flow's extraction in trial run
ras8-08, not taken into this release), two surviving mutants of the
derivative's draw (10 and 25) that no test within the sign-off's rules
for a testbench sees, and a global route that is 1,562 edges short of
tracks before detailed routing, the tightest at the east end of the
channel of banks 0 and 1, where the placer put the arbitration logic of
banks 2 and 3 (run ras8-07); detailed routing still ends with no
violation.

Release 1.2
-----------

Release 1.2 is the build of commit 2b083c8 in run route-11, from a clean
checkout, with the release bars and the hand-off views of run
release-05. Its layouts are byte for byte those of route-10 (commit
222bcb0), whose build passed the same release bars and view checks (run
release-04).
It changes only how MBIST runs, and it is made as an ECO on the routed
layout of release 1.1.

In release 1.1, MBIST ran one March C- over all 16 SRAMs at once, and
``bist_active`` opened the unit clock gate of every slot and bank, so every
slot's flops took the clock though no slot searched. MBIST drew 213.08 mW,
105.51 mW of it in the SRAMs and 46.89 mW in the slots, and its static drop
of 1.82% on each rail missed the 1.6% share (run modes-01). That miss was
the one row of signoff/pending at release 1.1. Release 1.2 brings MBIST
power down by testing half of the memories at a time and stopping the
clock of the slots and banks that wait:

* MBIST runs March C- over two groups of eight memories, one group after
  the other. Group 0 holds banks 0, 2, 4 and 6, the stacks of slots 0, 2
  and 4, and the context table. Group 1 holds banks 1, 3, 5 and 7, the
  stacks of slots 1, 3 and 5, and the result buffer. Each group is spread
  over the die.
* The controller runs the first march on group 0, waits eight cycles in
  GROUP_SWITCH, runs the second march on group 1 (SECOND_MARCH) and then
  drains as before. The two new states take free codes of the 3-bit state
  register, so no flip-flop is added.
* The MBIST bus stays shared, and the read and write strobes are split by
  group at the top level with the new controller output ``bist_group``.
  The controller ORs all 16 sticky fail flags at the end of the drain as
  before.
* The new output ``bist_clock[1:0]`` takes the place of ``bist_active`` in
  the enable and the test enable of each slot's and each bank channel's
  unit clock gate, one bit for each group. The gates of the scheduler, the
  result buffer, ingest and the crossbar keep ``bist_active``.
* A test takes at most 2 x 10 x 256 + 40 cycles, about 32 us at 160 MHz,
  in place of about 16 us.

The ports, registers, ``STATUS`` and ``IRQ_STATUS`` bits, the start rule,
``rec_ready`` held low during MBIST, the ``bist_start`` synchronizer and
its rising-edge rule, the ``CONTROL`` start, ``bist_done`` and
``bist_fail``, and the reset behaviour are unchanged. Gilia-RAS interface
(section MBIST) and Gilia-RAS design (sections MBIST and Clock gating and
power) give the change in full.

By arithmetic on modes-01's breakdown, the SRAMs' access power halves
(about 53 mW less) and the slots of the group that waits take no clock
(about 23 mW less), run eco1-estimate. Run eco1-mbist measured more:
MBIST fell by 115 mW, the SRAMs by three quarters.

The change is made as an ECO so that release 1.1's placement, clock tree
and routing are kept wherever the new logic does not reach. The RTL and
testbench of release 1.1 stay as released, and the build applies the patch
in eco/ to a copy of both. ``make eco1`` synthesizes the patched copy,
edits the cells whose logic changed into release 1.1's final database
without adding or removing a flip-flop or a clock gate, places only the
new cells, reroutes only the nets that they touch, and then runs the
release's own timing ECO and final stages.

=====================================  ===============================================================
figure                                 release 1.2
=====================================  ===============================================================
MBIST power, typical corner            98.19 mW, against 213.08 mW at release 1.1 (run eco1-mbist)
MBIST static IR drop, VDD and VSS      1.00% and 0.98%, within the 1.6% share (run eco1-mbist)
scan shift power and drop              89.85 mW, 1.08% and 1.05% (run eco1-shift)
full-load power and drop               112.23 mW, 1.31% and 1.29% (run route-10)
cells of the ECO                       119 endpoints changed, 375 cells added, 215 removed, none
                                       moved, 857 nets rerouted (run route-10)
setup and hold, worst                  +0.048 ns (slow), +0.054 ns (fast) (run route-10)
clock tree, slow corner                insertion 2.968 ns, flop skew 0.350 ns (run eco1-11)
MBIST cycles, ``+test=mbist``          5,146, within 5,160 (route-10's bench check)
sign-off                               ``gilia_ras``: SIGNOFF PASS, 29 passed (release 1.1's layout);
                                       ``gilia_ras_eco1``: SIGNOFF PASS, 30 passed (runs route-10
                                       and route-11); ``--release``: SIGNOFF PASS, 31 passed (runs
                                       release-04 and release-05)
hand-off views                         16 passed; 3,564 arcs passed (runs release-04 and release-05)
=====================================  ===============================================================

The ECO stage took eleven runs. In eco1-01 to eco1-07 the router rerouted
the touched nets on the release's routed database: the first left setup
missed by up to 14 ns on the new paths into the unit gates and SRAM
enables, and one reused a net that random patterns could not tell apart
from the new one, which the equivalence check found. eco1-07's layout was
signed off in run route-09 but rerouted 1,015 nets against the goal of
900, and ``--release`` failed on that goal alone (run release-03). In
eco1-08 a do-not-touch flag on the other nets changed nothing. In
eco1-09 to eco1-11 the ECO's nets are routed with every other net held as
it was; eco1-09 met the goal, but its new wires took the tracks beside the
clock wires and the slow-corner insertion rose to 3.073 ns, and eco1-11
kept those tracks free (run eco1-stage). The review of the change
(eco1-review) found no functional fault; the testbench found the group 1
clock one cycle early (design review E3), which the patch fixes.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the ECO's final layout (run eco1-11, rebuilt byte for
byte in runs route-10 and route-11): the sign-off of ``gilia_ras_eco1`` in
route-10, the own checks on the same layout, and the test modes from runs
eco1-mbist and eco1-shift. route-11 repeated every one of these figures
exactly.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - setup, both modes, every corner
     - no negative slack
     - +0.048 ns func slow, +1.801 ns typical, +2.354 ns fast; shift +3.220 ns slow
     - sign-off slack
   * - hold, both modes, every corner
     - no negative slack
     - +0.054 ns fast, +0.132 ns typical, +0.183 ns slow (both modes)
     - sign-off slack
   * - idle standard-cell power
     - at most 15% of full load
     - 2.31% (1.876 of 81.157 mW)
     - check-power
   * - quarter-load power
     - at most 40% of full load
     - 38.39% (31.156 of 81.157 mW)
     - check-power
   * - flops behind clock gates
     - at least 90%
     - 99.59% (22,858 of 22,952)
     - check-gating
   * - no SRAM enabled without an access
     - asserted in the testbench
     - every enabled SRAM cycle is checked against its access; all 12 runs pass on the patched RTL and on both netlists
     - sign-off bench and gatesim
   * - clock insertion delay
     - at most 3.0 ns
     - 2.968 ns slow, 1.227 ns fast
     - check-clock-tree
   * - clock skew, flops and SRAM pins
     - at most 0.6 ns
     - 0.536 ns slow, 0.183 ns fast
     - check-clock-tree
   * - clock skew among flops
     - at most 0.35 ns (the plan's share)
     - 0.350 ns slow, 0.134 ns fast
     - check-clock-tree
   * - hold buffers
     - under 2% of cell area
     - 0.555% (1,165 buffers)
     - check-hold-buffers
   * - static IR drop, full load
     - 1.6% (2% at 1.25 x)
     - 1.308% VDD, 1.292% VSS at 112.23 mW
     - sign-off ir
   * - static IR drop, MBIST and scan shift
     - 1.6%
     - MBIST 1.001% VDD, 0.982% VSS; shift 1.084% VDD, 1.050% VSS
     - sign-off ir, variants gilia_ras_eco1-mbist and -shift
   * - largest power of any mode
     - none
     - 112.23 mW at full load; MBIST 98.19 mW (213.08 mW in release 1.1), shift 89.85 mW, typical corner
     - sign-off power
   * - throughput, all slots busy
     - a die every 80 cycles at 8 slots
     - 27.14 (36.19 at 6 slots)
     - sign-off bench
   * - routing
     - no overflow, no router violation
     - 0 violations
     - sign-off routing, check-route
   * - DRC and LVS
     - clean
     - clean (main rules; the extra rules left out, density not checked)
     - sign-off drc, lvs
   * - coverage
     - 90% of lines and branches
     - 99.60% lines, 99.34% branches
     - sign-off coverage
   * - mutants
     - 85% of all, 70% in control
     - 29 of 30, 16 of 20; the five survivors of release 1.1 (run mutants-02)
     - sign-off mutants
   * - equivalence to the patched RTL
     - proved
     - 22,969 registers, 72 outputs and 3,552 macro inputs against the patched synthesis and against the patched RTL
     - sign-off equiv, rtl
   * - ECO goals
     - cells added at most 400, removed at most 215, moved 0, nets rerouted at most 900
     - 375 added, 215 removed, 0 moved, 857 nets rerouted
     - sign-off frozen, goals
   * - MBIST and scan on the final netlist
     - pass
     - the 12 runs pass on both netlists, MBIST among them; all 16 chains shift
     - sign-off gatesim, check-scan

Open at release 1.2: release 1.1's layout, which ``make`` still builds,
keeps its MBIST drop row ``gilia_ras-mbist:ir``; the clock tree's
slow-corner margins are thin (insertion 2.968 ns against 3.0 ns, flop
skew 0.350 ns against the plan's 0.35 ns); and the weaknesses that
release 1.1 listed.

Release 1.1
-----------

Release 1.1 is the build of commit 4eccf49 that run route-08 made from a
clean checkout. Its RTL, layout scripts and final DEF are release 1.0's, so
the layout, netlist and timing are unchanged, and what changed is how the
block is fed, measured and described to the chip:

* Supply taps on a strap plan that the chip can build (run taps-01). The
  VDD and VSS taps of release 1.0 shared one height at each point, where
  two TopMetal2 straps can't both lie. The taps now lie where 10 um VDD and
  VSS straps, 10 um apart at three heights, cross a TopMetal1 strap of
  their own net, and ``make check-taps`` refuses a tap off a wire of its
  net. The full-load drop from them is 1.306% on VDD and 1.291% on VSS.
* Power and drop of MBIST and scan shift, measured by the sign-off's own
  power and ir checks with each test mode's bench run as the workload
  (``make power-mbist``, ``make power-shift``, run modes-01). MBIST draws
  213.08 mW, the most of any mode, and its drop of 1.82% misses the 1.6%
  share. It is listed in signoff/pending. Scan shift draws 94.05 mW and
  drops 1.11%.
* The gap between the project's power check (85.51 mW) and the sign-off's
  (112.00 mW) is traced (run power-02): the sign-off counts the scan
  flops' default internal power tables on top of their state tables. The
  chip should size its supply from the sign-off's figure. The project's
  check now propagates the clocks, and its ratios stay 2.31% and 38.36%.
* The Liberty models agree with flat timing of the final layout under
  ``make check-views``, every arc within 10 ps or 2% or on the side that
  asks more of the chip, once the chip's timing applies the block's
  uncertainty and 5% derates, which the integration notes now ask for (run
  views-01). The register arrival table now matches the sign-off's timing.
  The 32 to 90 ps that it lay early were the driving cell on the clock
  pins.

On route-08's build, ``signoff run signoff/gilia_ras.toml --release`` ended
with ``SIGNOFF PASS gilia_ras: 30 passed``, its record check finding all 28
figures within 2% of runs/signoff.csv (record release-02). It leaves out
what release 1.0 left out: the kit's extra DRC rules, density and the
SRAMs' own layouts. ``make handoff check-handoff check-views`` built every
view, byte for byte the same as release 1.0's, and ended with ``16 passed,
0 failed`` and ``views: 3564 passed, 0 failed``. ``make check-selftest``
ended with ``selftest: 44 passed, 0 failed``.

Open at release 1.1: MBIST's drop over its share, whose fix is less MBIST
power (two groups of eight memories, or the slots' clock gates kept shut
during MBIST), an RTL change to be made after release, or more vias at the
chip's strap crossings, which the sign-off has not measured. The
sign-off's power counts the flops' clock pins high, by reasoning in MBIST
and scan shift as well. The clock tree's small margins, five mutant
survivors that rest on reasoning, glitch power, ATPG, the extra DRC rules
and density, and the SRAMs' insides remain as in release 1.0.

Release 1.0
-----------

Release 1.0 is the build of commit 58c35a1 that the closing run route-07
made from a clean checkout, and every figure of its targets table came
from it. On that build, ``signoff run signoff/gilia_ras.toml --release``
ended with ``SIGNOFF PASS gilia_ras: 30 passed``, its record check finding
all 26 figures within 2% of runs/signoff.csv (record release-01). The
release leaves out what the sign-off leaves out at this size: the kit's
extra DRC rules, which are not run over 10,000 cells, the density rules,
and the SRAMs' own layouts, which DRC and LVS take as black boxes.

Closed: timing in both modes at every corner, every target of the
specification with its margin, the sign-off's rtl check on the final
netlist, SRAM access checks that a design fault breaks, coverage in CI and
the hand-off views (Gilia-RAS integration notes, Hand-off views).

Open at release 1.0, each with its reason in the records of route-07 and
mutants-02: the clock tree's small margins at the slow corner, five mutant
survivors that rest on reasoning, the gap between the project's power
check and the sign-off's, glitch and MBIST power not measured, taps that
two straps could not both reach, models never compared with the layout, no
ATPG run, and the extra DRC rules and density not run.
