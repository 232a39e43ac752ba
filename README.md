# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level, `gilia_ras`, in IHP SG13G2 at
160 MHz, with SLOTS = 6 solver slots, about 100,000 cells and 16 SRAMs.

![Routed layout](doc/pictures/layout.png)

The final layout of release 1.2 (run eco1-11, rebuilt in route-10), drawn
by `make picture`: the eight fail-store banks in facing pairs on the west,
the crossbar strip, the 3 x 2 slot array with its stack SRAMs on the north
and south edges, and the result buffer at the east end of the middle band.

## Status

Release 1.2 is release 1.1's routed layout with one functional change made
by a scripted ECO: MBIST tests the memories in two groups of eight, and
the slots and banks of the group that waits take no clock. The ECO routes
its own nets with every other net held (runs eco1-09 to eco1-11). From a
clean checkout of commit 2b083c8, `make signoff SIGNOFF_ARGS=--record`
(run route-11, 94 minutes) rebuilt release 1.1's layout byte for byte and
ended with `SIGNOFF PASS gilia_ras: 29 passed` and `SIGNOFF PASS
gilia_ras_eco1: 30 passed`, with every own check passing on both layouts;
the ECO rerouted 857 nets against its goal of 900, and its MBIST variant
drops 1.00% on VDD and 0.98% on VSS at 98.19 mW, inside the 1.6% share.
On that build `signoff run signoff/gilia_ras_eco1.toml --release` ended
with `SIGNOFF PASS gilia_ras_eco1: 31 passed`, and the hand-off views
built there passed `make check-handoff` (16 passed) and `make check-views`
(3,564 passed) (run release-05). Both layouts are byte for byte those of
route-10 (commit 222bcb0), whose build passed the same (run release-04).

What is open:

* signoff/pending keeps the MBIST drop of release 1.1's layout
  (`gilia_ras-mbist:ir`, 1.82%), which `make` still builds.
* The clock tree's margins at the slow corner are thin: insertion
  2.968 ns against 3.0 ns and flop skew 0.350 ns against 0.35 ns
  (eco1-11).
* The eight-slot derivative `gilia_ras8` (derivative/, 18 SRAMs) has had
  its first full pass and its RTL freeze, and is not signed off. From a
  clean checkout of commit f46a6e0, `make signoff-ras8` ended `SIGNOFF OPEN
  gilia_ras8: 28 passed; open: ir`: the static drop is 1.83% on VDD and
  1.76% on VSS at 145.21 mW, and of the own checks only the clock tree
  fails (insertion 3.131 ns, skew 0.603 ns); setup +0.016 ns, hold
  +0.052 ns, 0 DRC. MBIST (1.14%) and scan shift (1.32%) stay within the
  share, but their runs fail on the sign-off's stale-row rule while the
  full-load row is open, a 'tool:' row in signoff/pending (runs ras8-01
  to ras8-03; picture in doc/pictures/layout_gilia_ras8.png). The whole
  `make signoff` did not run in one piece: on commit 2bdceb6 its release
  1.1 and ECO sign-offs passed again with every own check (29 and 30
  passed, ras8-03), and the ECO's test-mode variants last ran in
  route-11, on layouts that rebuild-01 shows unchanged.
* Five mutants survive on reasoning (run mutants-02), no ATPG was run, the
  kit's extra DRC rules and density were not run, and the SRAMs are black
  boxes to the decks.

The release history (1.0, 1.1 and 1.2, with their commits and runs) is in
doc/release_notes.rst. The testbench is frozen at release 1.1: `tb/` stays
as signed off then, and later test changes stand in `eco/` with the RTL
change, which the build applies to a copy.

## Targets

Every figure is from the ECO's final layout of release 1.2 (run eco1-11,
rebuilt byte for byte in runs route-10 and route-11): the sign-off of
`gilia_ras_eco1` in route-10, the own checks on the same layout, and the
test modes from runs eco1-mbist and eco1-shift on it (runs/eco1-modes.rst).
route-11 repeated every one of these figures exactly.
The runs are recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, every corner | no negative slack | +0.048 ns func slow, +1.801 ns typical, +2.354 ns fast; shift +3.220 ns slow | sign-off slack |
| hold, both modes, every corner | no negative slack | +0.054 ns fast, +0.132 ns typical, +0.183 ns slow (both modes) | sign-off slack |
| idle standard-cell power | at most 15% of full load | 2.31% (1.876 of 81.157 mW) | check-power |
| quarter-load power | at most 40% of full load | 38.39% (31.156 of 81.157 mW) | check-power |
| flops behind clock gates | at least 90% | 99.59% (22,858 of 22,952) | check-gating |
| no SRAM enabled without an access | asserted in the testbench | every enabled SRAM cycle is checked against its access; all 12 runs pass on the patched RTL and on both netlists | sign-off bench and gatesim |
| clock insertion delay | at most 3.0 ns | 2.968 ns slow, 1.227 ns fast | check-clock-tree |
| clock skew, flops and SRAM pins | at most 0.6 ns | 0.536 ns slow, 0.183 ns fast | check-clock-tree |
| clock skew among flops | at most 0.35 ns (the plan's share) | 0.350 ns slow, 0.134 ns fast | check-clock-tree |
| hold buffers | under 2% of cell area | 0.555% (1,165 buffers) | check-hold-buffers |
| static IR drop, full load | 1.6% (2% at 1.25 x) | 1.308% VDD, 1.292% VSS at 112.23 mW | sign-off ir |
| static IR drop, MBIST and scan shift | 1.6% | MBIST 1.001% VDD, 0.982% VSS; shift 1.084% VDD, 1.050% VSS | sign-off ir, variants gilia_ras_eco1-mbist and -shift |
| largest power of any mode | none | 112.23 mW at full load; MBIST 98.19 mW (213.08 mW in release 1.1), shift 89.85 mW, typical corner | sign-off power |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 27.14 (36.19 at 6 slots) | sign-off bench |
| routing | no overflow, no router violation | 0 violations | sign-off routing, check-route |
| DRC and LVS | clean | clean (main rules; the extra rules left out, density not checked) | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.60% lines, 99.34% branches | sign-off coverage |
| mutants | 85% of all, 70% in control | 29 of 30, 16 of 20; the five survivors of release 1.1 (run mutants-02) | sign-off mutants |
| equivalence to the patched RTL | proved | 22,969 registers, 72 outputs and 3,552 macro inputs against the patched synthesis and against the patched RTL | sign-off equiv, rtl |
| ECO goals | cells added at most 400, removed at most 215, moved 0, nets rerouted at most 900 | 375 added, 215 removed, 0 moved, 857 nets rerouted | sign-off frozen, goals |
| MBIST and scan on the final netlist | pass | the 12 runs pass on both netlists, MBIST among them; all 16 chains shift | sign-off gatesim, check-scan |

## Documents

| document | content |
|---|---|
| doc/plan.rst | the design specification: units, pipeline, floorplan, clocking, budgets, and the plan of the eight-slot derivative |
| doc/interface.rst | ports, record and result formats, the repair search, registers, resets |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/integration.rst | notes for chip integration, with the hand-off views |
| doc/release_notes.rst | the releases, newest first |
| runs/README.rst | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools behind each step, with versions |

## Building

The installed tools are listed in tools/README.rst. The sign-off command
`signoff` is needed too; it is the project's sign-off, and only its verdict
SIGNOFF PASS counts as signed off. `build/` holds every result and may be a
link to a cache folder. Each stage reruns only when the content of its
inputs changes.

| command | result |
|---|---|
| `make final` | release 1.1's layout, from synthesis to GDS |
| `make eco1` | the ECO's layout: the patched copy of the sources, its synthesis, the plan of cell edits, the edits on release 1.1's routed database and the final stages |
| `make signoff` | the whole sign-off and every own check on release 1.1's, the ECO's and the derivative's layouts, and the MBIST and scan shift variants of the ECO's and the derivative's; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make power-mbist-eco1`, `make power-shift-eco1` | the sign-off's power and ir checks with the MBIST or scan shift run as the workload |
| `make handoff`, `make check-handoff`, `make check-views` | the views for chip integration from the ECO's layout, and their checks |
| `make check-sram-faults`, `make check-sram-faults-eco1` | seeded RTL faults that the testbench must report, on the release's sources and on the ECO's copy |
| `make check-selftest` | every own check run on seeded faults that it must fail |
| `make ras8`, `make signoff-ras8` | the eight-slot derivative `gilia_ras8` from its patched copy of the sources to GDS, and its sign-off, own checks and test-mode variants (derivative/gilia_ras8.mk) |
| `make ci` | the test command below |

## Test command

CI runs `.ci/run`, which calls `make ci`. It runs two sides at once and
fails if either fails. The releases' side, on 7 threads: the sign-off's
function checks, the full-size flow of release 1.1 to GDS, the floorplan
check, the route gate, the early sign-off and the equivalence proof of its
final netlist, and then for the ECO the bench on the patched copy, the ECO
stage, the route gate on its layout and the equivalence proof of its
netlist against the patched RTL. The derivative's side (`make ci-ras8`),
on 8 threads: the function checks on its patched copy with coverage and
mutants, its full-size flow to GDS, the floorplan check, the route gate,
the early sign-off of its placed design and the equivalence proof of its
final netlist. In a fresh clone with an empty HOME it passed in 26.0
minutes on commit f46a6e0, and in 26.1 minutes on commit 142344d, before
the derivative's coverage and mutants joined it. The releases' side alone,
on 8 threads, passed in 24.6 minutes on commit b224707.
