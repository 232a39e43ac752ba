# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level, `gilia_ras`, in IHP SG13G2 at
160 MHz, with SLOTS = 6 solver slots, about 100,000 cells and 16 SRAMs.

![Routed layout](doc/pictures/layout.png)

The routed layout of run route-02 (commit d6fb0a0), drawn by `make picture`: the eight fail-store banks in facing pairs on the west, the crossbar strip, the 3 x 2 slot array with its stack SRAMs on the north and south edges, and the result buffer at the east end of the middle band.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints
and the flow are at full size; the layout reaches GDS, and a whole sign-off has run on it (runs/route-02-second-signoff.rst). What is
open stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 0373772, after the bench's runs reached 99.3%
of the RTL's lines and 99.1% of its branches (the sign-off's coverage
check on that commit). The outline was fixed with it, at 62% starting
utilization in a 3:2 rectangle as doc/plan.rst (Outline) derives it: the die
is 2,930.88 x 1,961.82 um and the core 2,910.72 x 1,939.14 um, inset by
10.08 um on the west and east and 11.34 um on the south and north. From
here on an RTL change needs a reason from a report, a review or a failing
test, recorded in runs/.

## Targets

Each figure names the run that made it; the runs are recorded in runs/.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, both modes, slow corner with OCV | no negative slack | func -0.194 ns on 3 endpoints (**miss**); shift met | route-03, e158358 |
| hold, both modes, slow and fast | no negative slack | met | route-03, e158358 |
| idle standard-cell power | at most 15% of full load | 3.7% (estimated wires) | trial tree database, cc9506d |
| quarter-load power | at most 40% of full load | 65.5% (**miss**, review A1) | trial tree database, cc9506d |
| flops behind clock gates | at least 90% | 99.6% | route-02, d6fb0a0 |
| no SRAM enabled without an access | asserted in the testbench | the SRAM models assert it; all 12 runs pass | bench, 9ae8a68 |
| clock insertion delay | at most 3.0 ns | 2.90 ns slow, 1.28 ns fast | route-02, d6fb0a0 |
| clock skew | at most 0.6 ns | 0.49 ns slow, 0.21 ns fast | route-02, d6fb0a0 |
| hold buffers | under 2% of cell area | 0.59% | route-02, d6fb0a0 |
| static IR drop | 2% at 1.25 x full load (1.6% at the workload) | 0.93% | route-02, d6fb0a0 |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 37.6 (50.18 at 6 slots, set by ingest; review A2) | route-02, d6fb0a0 |
| size | about 100,000 cells | 98,596 logic cells, 16 SRAMs | route-02, d6fb0a0 |
| utilization | 62% at the start | 62% start, 66.2% placed | route-02, d6fb0a0 |
| DRC and LVS | clean | clean (main rules; the extra rules left out) | route-02, d6fb0a0 |

The power figures come from `make check-power` on a trial database with
wires estimated from placement, not yet from the final layout. The full
load they divide by is the ingest-bound workload run, in which only about
3.6 of the 6 slots search; review finding A1 asks for a window in which
every slot searches, which is the next change to the testbench.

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
| `make cts`, `make global-route`, `make route`, `make final` | clock tree, routing, final DEF and GDS |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equivalence` | the netlist proved equal to the RTL |
| `make check-gating`, `check-hold-buffers`, `check-clock-tree`, `check-power`, `check-xcheck`, `check-scan` | the targets that the sign-off does not measure |
| `make picture` | the layout picture above |
| `make signoff` | the whole sign-off on the final layout |
| `make handoff`, `make check-handoff` | GDS, DEF, netlist, LEF, Liberty and SPEF at three corners and SDC of both modes for chip integration, and their agreement (Gilia-RAS integration notes, Hand-off views) |

Each stage reruns only when the content of its inputs changes.

## Test command

CI runs `make ci`: the sign-off's function checks (`--only
lock,design,bench,mutants`), the full-size flow as far as it goes, the
floorplan check, the early sign-off on the placed design and the
equivalence proof of the netlist.
