# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level, `gilia_ras`, in IHP SG13G2 at
160 MHz, with SLOTS = 6 solver slots, about 100,000 cells and 16 SRAMs.

![Routed layout](doc/pictures/layout.png)

The routed layout of run route-05 (commit 8f630e7), drawn by `make picture`: the eight fail-store banks in facing pairs on the west, the crossbar strip, the 3 x 2 slot array with its stack SRAMs on the north and south edges, and the result buffer at the east end of the middle band.

## Status

The design is **not signed off**: the whole sign-off of route-05, and its
repeat route-06 on commit 5608cbb with the same figures, ends SIGNOFF OPEN,
with every check passing but one. That one, the sign-off's
rtl check, fails on a fault of the check itself (it numbers the bits of a
`typedef logic [12:1]` register from 0 where the RTL and both netlists
number them from 1); it stands open in `signoff/pending` with a reason that
starts with "tool:", and the equivalence proof of the final netlist against
the RTL (`make equivalence`, EQUIVALENT on route-05's netlist) stands in for
it. Timing is closed in both modes at every corner, and every target below
is met. The record of run route-05 in runs/ has the excerpts, the worst
paths and the weaknesses that remain.

## RTL freeze

The RTL is frozen at commit 0373772, after the bench's runs reached 99.3%
of the RTL's lines and 99.1% of its branches (the sign-off's coverage
check on that commit; route-05 gives 99.26% and 99.07%). The outline was
fixed with it, at 62% starting utilization in a 3:2 rectangle as
Gilia-RAS design (section Outline) derives it: the die is 2,930.88 x 1,961.82 um and
the core 2,910.72 x 1,939.14 um, inset by 10.08 um on the west and east and
11.34 um on the south and north. From here on an RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

## Targets

Every figure is from run route-05 on commit 8f630e7, the final layout with
the extraction that the sign-off reads, unless the row says otherwise. The
runs are recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, every corner | no negative slack | +0.128 ns (func, slow); shift +3.26 ns | sign-off slack |
| hold, both modes, every corner | no negative slack | +0.075 ns (fast); +0.146 ns at slow | sign-off slack |
| idle standard-cell power | at most 15% of full load | 2.27% (1.89 of 83.21 mW), run power-01 on commit de41455 (route-05: 2.93%) | check-power |
| quarter-load power | at most 40% of full load | 37.57% (31.26 of 83.21 mW), 2.43 points in hand, run power-01 on commit de41455 (route-05: 39.72%) | check-power |
| total power, full-load window | none | 113.51 mW, typical corner | sign-off power |
| flops behind clock gates | at least 90% | 99.59% | check-gating |
| no SRAM enabled without an access | asserted in the testbench | every enabled SRAM cycle is checked against the access that needs it; all 12 runs pass on the RTL, not yet run on the netlists | sign-off bench of run bench-01, commit 59d91ac |
| clock insertion delay | at most 3.0 ns | 2.823 ns slow, 1.245 ns fast | check-clock-tree |
| clock skew, flops and SRAM pins | at most 0.6 ns | 0.493 ns slow, 0.251 ns fast | check-clock-tree |
| clock skew among flops | at most 0.35 ns (the plan's share of the skew) | 0.346 ns slow, 0.195 ns fast | check-clock-tree |
| hold buffers | under 2% of cell area | 0.727% (1,535 buffers) | check-hold-buffers |
| static IR drop | 1.6% at the full-load workload (2% at 1.25 x) | 1.361% VDD, 1.331% VSS | sign-off ir |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 27.14 (36.19 at 6 slots) | sign-off bench |
| size | about 100,000 cells | 100,290 cells without buffers and ties, 16 SRAMs | sign-off size |
| utilization | 62% at the start | 62.0% start, 63.4% placed | check-floorplan |
| scan | 16 chains, clk chains within 5% | 15 x 1,523 flops on clk, 107 on pclk; all shift on the final netlist | check-floorplan, check-scan |
| routing | no overflow, no router violation | 0 edges short of tracks, 0 violations | flow log, check-route |
| DRC and LVS | clean | clean (main rules; the extra rules left out, density not checked) | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.26% lines, 99.07% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; six survivors that by reasoning change no output, none proved, five of them also driven from the ports without effect (run mutants-02) | make bench of run mutants-02, commit 8341f3a (route-06: 29 and 16) |
| equivalence, final netlist to RTL | proved | EQUIVALENT | make equivalence |

The power ratios divide standard-cell power from the testbench's idle and
quarter-load runs by that of the full-load window, in which every slot
searches, all on the final netlist with extracted parasitics.

## Documents

| document | content |
|---|---|
| doc/plan.rst | the design specification: units, pipeline, floorplan, clocking, budgets |
| doc/interface.rst | ports, record and result formats, the repair search, registers, resets |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/integration.rst | notes for chip integration |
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
| `make check-gating`, `check-hold-buffers`, `check-clock-tree`, `check-power`, `check-xcheck`, `check-scan` | the targets that the sign-off does not measure |
| `make power-breakdown` | standard-cell power at idle, quarter and full load by unit and by clock tree, clock gates, registers and logic, from the activity that `check-power` left |
| `make picture`, `make congestion-map` | the layout picture above; the global-route congestion map of the clock-tree database (review R12) |
| `make signoff` | the whole sign-off on the final layout, then every own check; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the test command below |
| `make handoff`, `make check-handoff` | GDS, DEF, netlist, LEF, Liberty and SPEF at three corners and SDC of both modes for chip integration, and their agreement (Gilia-RAS integration notes, Hand-off views) |
| `make check-sram-faults` | the testbench's SRAM checks, each run on a seeded fault of a copy of the RTL that it must report (15 cases in under a minute, run bench-01) |
| `make check-selftest` | every own check above and the route gate, each run on seeded faults of the final layout that it must fail (32 cases in about 5 minutes on 4 threads, run checks-01); `SELFTEST_CASES` picks some |

Each stage reruns only when the content of its inputs changes.

## Test command

CI runs `.ci/run`, which calls `make ci`: the sign-off's function checks
(`--only lock,design,bench,coverage,mutants`; coverage from RTL freeze on), the full-size flow from synthesis
through detailed routing, the ECO stage and GDS, the floorplan check, the
route gate (`make check-route`, which fails on any router violation,
unrouted net, unconstrained endpoint or negative setup or hold slack at
either corner that signoff/pending does not list), the early sign-off on
the placed design and the equivalence proof of the final netlist. It takes
about 12 to 21 minutes on 8 threads in a fresh clone with an empty HOME (passed on commits 400615f, 0dcd10d and e36fcbf).
