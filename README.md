# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level, `gilia_ras`, in IHP SG13G2 at
160 MHz, with SLOTS = 6 solver slots, about 100,000 cells and 16 SRAMs.

![Routed layout](doc/pictures/layout.png)

The routed layout of releases 1.0 and 1.1 (runs route-07 and route-08 built the same final DEF, byte for byte), drawn by `make picture`: the eight fail-store banks in facing pairs on the west, the crossbar strip, the 3 x 2 slot array with its stack SRAMs on the north and south edges, and the result buffer at the east end of the middle band.

## Status

The design is **signed off**. From a clean checkout of commit 4eccf49,
`make signoff SIGNOFF_ARGS=--record` (run route-08) ended with
`SIGNOFF PASS gilia_ras: 29 passed`, the locked outline goals among them,
and all nine own checks passed on the same final layout. Timing is closed
in both modes at every corner, and every target of the specification
below is met. signoff/pending holds one row, for the static drop of the
MBIST variant `gilia_ras-mbist`, which the plain sign-off does not run:
MBIST draws 213.08 mW and its drop is 1.82% on each rail, over the 1.6%
share (run modes-01). The thinnest margins are still the clock tree's at
the slow corner (insertion 2.953 ns against 3.0 ns, flop skew 0.344 ns
against 0.35 ns).

## Hand-off views

Every view is built by `make handoff` into `build/gilia_ras/handoff/` and
checked by `make check-handoff`, and every arc of the Liberty models agrees
with flat timing of the final layout under `make check-views` (run
views-01), provided the chip's timing gives the models the block's clock
uncertainty and derates (integration notes, Hand-off views):

| view | file |
|---|---|
| layout | `gilia_ras.gds` (the sign-off's GDS), `gilia_ras.def` |
| abstract | `gilia_ras.lef` |
| netlist | `gilia_ras.v` (final, with scan) |
| timing, functional | `gilia_ras_slow.lib`, `gilia_ras_typ.lib`, `gilia_ras_fast.lib` |
| timing, scan shift | `gilia_ras_shift_slow.lib`, `gilia_ras_shift_fast.lib` |
| parasitics | `gilia_ras_slow.spef`, `gilia_ras_typ.spef`, `gilia_ras_fast.spef` |
| constraints | `gilia_ras_func.sdc`, `gilia_ras_shift.sdc` |
| scan chains | `gilia_ras_scan.def` |

## RTL freeze

The RTL is frozen at commit 0373772, after the bench's runs reached 99.3%
of the RTL's lines and 99.1% of its branches (the sign-off's coverage
check on that commit; route-05 gives 99.26% and 99.07%). The outline was
fixed with it, at 62% starting utilization in a 3:2 rectangle as
Gilia-RAS design (section Outline) derives it: the die is 2,930.88 x 1,961.82 um and
the core 2,910.72 x 1,939.14 um, inset by 10.08 um on the west and east and
11.34 um on the south and north. From here on an RTL change needs a reason
from a report, a review or a failing test, recorded in runs/. Two have
been made: the slot search's state vector numbered from 0 (rtl-01) and
three clock gates for quarter-load power (power-01).

## Targets

Every figure is from run route-08 on commit 4eccf49, the release 1.1
sign-off: the whole sign-off and the own checks on one final layout, with
the extraction that the sign-off reads. The test modes' figures are from
run modes-01 on route-07's build, whose final DEF route-08 rebuilt byte
for byte. The runs are recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, every corner | no negative slack | +0.055 ns (func, slow); shift +3.220 ns | sign-off slack |
| hold, both modes, every corner | no negative slack | +0.054 ns (fast); +0.180 ns at slow | sign-off slack |
| idle standard-cell power | at most 15% of full load | 2.31% (1.867 of 80.934 mW) | check-power |
| quarter-load power | at most 40% of full load | 38.36% (31.047 of 80.934 mW), 1.64 points in hand | check-power |
| total power, full-load window | none | 112.00 mW, typical corner (the project's check gives 85.51 mW with the SRAMs; run power-02 traces the difference) | sign-off power |
| flops behind clock gates | at least 90% | 99.59% (22,858 of 22,952) | check-gating |
| no SRAM enabled without an access | asserted in the testbench | every enabled SRAM cycle is checked against the access that needs it (run bench-01); all 12 runs pass on the RTL and on both netlists | sign-off bench and gatesim |
| clock insertion delay | at most 3.0 ns | 2.953 ns slow, 1.227 ns fast | check-clock-tree |
| clock skew, flops and SRAM pins | at most 0.6 ns | 0.520 ns slow, 0.189 ns fast | check-clock-tree |
| clock skew among flops | at most 0.35 ns (the plan's share of the skew) | 0.344 ns slow, 0.139 ns fast | check-clock-tree |
| hold buffers | under 2% of cell area | 0.555% (1,165 buffers) | check-hold-buffers |
| static IR drop | 1.6% at the full-load workload (2% at 1.25 x) | 1.306% VDD, 1.291% VSS, from the taps of the strap plan | sign-off ir |
| static IR drop in MBIST and scan shift | 1.6% | MBIST 1.822% VDD, 1.817% VSS, **missed** (signoff/pending); shift 1.109%, 1.074% (run modes-01, taps of the strap plan) | sign-off ir, variants gilia_ras-mbist and gilia_ras-shift |
| largest power of any mode | none | 213.08 mW in MBIST, typical corner (run modes-01) | sign-off power, variant gilia_ras-mbist |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 27.14 (36.19 at 6 slots) | sign-off bench |
| size | about 100,000 cells | 98,683 cells without buffers and ties, 16 SRAMs | sign-off size |
| outline | die area 5,720,000 to 5,750,000 um2, aspect 1.485 to 1.515 | 5,749,859 um2, 1.494 | sign-off goals |
| utilization | 62% at the start | 61.8% start, 63.4% placed | check-floorplan |
| scan | 16 chains, clk chains within 5% | 15 x 1,523 flops on clk, 107 on pclk; all shift on the final netlist | check-floorplan, check-scan |
| routing | no overflow, no router violation | 0 edges short of tracks, 0 violations | flow log, check-route |
| DRC and LVS | clean | clean (main rules; the extra rules left out, density not checked) | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.49% lines, 99.21% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20; five survivors that by reasoning change no output, none proved, all five driven from the ports without effect (run mutants-02) | sign-off mutants |
| equivalence, final netlist to RTL | proved | 6 of 6 items, and the rtl check's 22,969 registers proved equal to the RTL | sign-off equiv, rtl |
| MBIST and scan on the final netlist | pass | the mbist runs pass in gatesim on both netlists; all 16 chains shift | sign-off gatesim, check-scan |
| supply taps | five per rail, under the chip's TopMetal2 straps | ten taps on TopMetal1 wires and TopMetal2 straps of their nets | check-taps |
| Liberty models against the layout | every arc within 10 ps or 2%, or on the safe side | 3,564 arcs of five models, none outside the rule (run route-08), once the chip applies the block's uncertainty and derates | check-views |

The power ratios divide standard-cell power from the testbench's idle and
quarter-load runs by that of the full-load window, in which every slot
searches, all on the final netlist with extracted parasitics. The quarter
ratio read 37.57% in run power-01 on the same layout, and moved with the
load windows of the testbench's netlist runs (record route-07). Since
commit a202c62 the check propagates the clocks through the tree, which
lowered each figure by up to 1% and left both ratios as they were (run
power-02).

## Documents

| document | content |
|---|---|
| doc/plan.rst | the design specification: units, pipeline, floorplan, clocking, budgets |
| doc/interface.rst | ports, record and result formats, the repair search, registers, resets |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/integration.rst | notes for chip integration |
| doc/release_notes.rst | the releases, newest first: commit, runs, what changed and why, and what stayed open |
| runs/README.rst | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools behind each step, with versions |

## Building

The installed tools are listed in tools/README.rst. The sign-off command
`signoff` is needed too; it is the project's sign-off, and only its verdict
SIGNOFF PASS counts as signed off. `build/` holds every result and may be a
link to a cache folder.

| command | result |
|---|---|
| `make synth` | the synthesized netlist |
| `make floorplan`, `make place` | floorplan with macros, grid and scan flops; placed design with stitched chains |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | clock tree, global and detailed routing, the ECO stage (setup and hold repaired against the sign-off's extraction of the routed layout), final DEF, GDS and SPEF |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-route` | the route gate on the final layout: placement, supplies, router violations, unrouted nets, unconstrained endpoints, setup and hold at both corners |
| `make equivalence` | the netlist proved equal to the RTL |
| `make check-gating`, `check-hold-buffers`, `check-clock-tree`, `check-power`, `check-xcheck`, `check-scan`, `check-taps` | the targets that the sign-off does not measure, and the supply taps of the sign-off configuration against the final layout and the chip's strap plan |
| `make power-mbist`, `make power-shift` | the sign-off's power and ir checks with the MBIST or the scan shift run as the workload, as the variants gilia_ras-mbist and gilia_ras-shift (run modes-01) |
| `make power-breakdown` | standard-cell power at idle, quarter and full load by unit and by clock tree, clock gates, registers and logic, from the activity that `check-power` left |
| `make picture`, `make congestion-map` | the layout picture above; the global-route congestion map of the clock-tree database (review R12) |
| `make signoff` | the whole sign-off on the final layout, then every own check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the test command below |
| `make handoff`, `make check-handoff` | GDS, DEF, netlist, LEF, Liberty and SPEF at three corners, SDC of both modes, Liberty of scan shift at the slow and fast corners and the scan chain view, for chip integration, and their agreement (Gilia-RAS integration notes, Hand-off views) |
| `make check-views` | every port arc of the five Liberty models against flat timing of the final DEF and extraction in the sign-off's timer, at the model's corner and mode (run views-01); `VIEWS` picks some |
| `make check-sram-faults` | the testbench's SRAM checks, each run on a seeded fault of a copy of the RTL that it must report (17 cases in about 70 s, runs bench-01 and eco1-bench) |
| `make check-sram-faults-eco1` | the same cases on the ECO 1 copy of `rtl/` and `tb/` that `make eco1-source` patches, with the variants and MBIST group cases of `tests/cases/sram_faults/eco1` (run eco1-bench) |
| `make check-selftest` | every own check above, the route gate and the hand-off check, each run on seeded faults of the final layout that it must fail (44 cases in run route-08, the taps and views cases among them); `SELFTEST_CASES` picks some |

Each stage reruns only when the content of its inputs changes.

## Test command

CI runs `.ci/run`, which calls `make ci`: the sign-off's function checks
(`--only lock,design,bench,coverage,mutants`; coverage from RTL freeze on), the full-size flow from synthesis
through detailed routing, the ECO stage and GDS, the floorplan check, the
route gate (`make check-route`, which fails on any router violation,
unrouted net, unconstrained endpoint or negative setup or hold slack at
either corner that signoff/pending does not list), the early sign-off on
the placed design and the equivalence proof of the final netlist. It takes
about 12 to 21 minutes on 8 threads in a fresh clone with an empty HOME
(passed on commits 400615f, 0dcd10d and e36fcbf, and in 15.1 minutes on
commit bcad202 and in 16.2 minutes on commit 2f27112, with coverage and
mutants).
