# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level in IHP SG13G2 at 160 MHz.
Its eight-slot build, `gilia_ras8` (release 2.1), has SLOTS = 8 solver
slots and 141,668 cells as synthesized with its 18 SRAMs, and is the
planned configuration of the requirements. Release 1.3, `gilia_ras`, is
the same function at six slots, 108,787 cells with its 16 SRAMs, and stays
buildable beside it.

![Routed layout of gilia_ras8](doc/pictures/layout_gilia_ras8.png)

The final layout of `gilia_ras8` (release 2.1; run ras8-12, final DEF
f0cdd621...), drawn by `make ras8-picture`: the eight fail-store banks in
facing pairs on the west with their logic held to each pair's height, the
crossbar strip, the 4 x 2 slot array with its stack SRAMs on the north and
south edges, the result buffer at the east end of the middle band, and
`clk` entering between the first two north stacks.

## Status

Releases 2.1 and 1.3 repair the register crossings between the core and
the APB side around a reset of one domain (run cross-01): a reset of one
domain loses no event, setting or read answer, the core keeps its
settings through a core reset, `CONTROL` requests are kept through it,
and no held word changes while the other side may load it. They are the
build of commit 8e72ab5. In run release-11, `make signoff
SIGNOFF_ARGS=--release THREADS=4` in a clean checkout of that commit
rebuilt both layouts byte for byte (those of runs route-13 and ras8-12)
and ended with `SIGNOFF PASS gilia_ras: 30 passed` and `SIGNOFF PASS
gilia_ras8: 30 passed` with the release bars, every own check passing
at both levels, and the MBIST and scan shift variants of both passing
their power and drop checks. The hand-off views of both levels passed
their checks (16 and 3,572 passed at each level, run views-02), and so
did the self-test of every own check on release 1.3's build (46 passed).
doc/release_notes.rst gives both releases and keeps release 1.3's targets.

What is open:

* The crossings' reset `link_rst_n` is the OR of the two domains'
  resets, so the chip must keep to a reset sequence: both resets low
  together at power-up and after scan test, and neither asserted while
  the other's release passes its synchronizer (Gilia-RAS design, Clock
  and reset logic).
* Settings written after a `CONTROL` request in the same core reset take
  effect once the core has taken the request, up to 4 `clk` plus 4
  `pclk` cycles after the reset; a record accepted then gets the request
  refused and a die can start on the older settings (Gilia-RAS interface,
  Resets). No bench case tests it.
* The reset race of a core register answer (design review X5) rests on
  an argument (run cross-01); a simulation cannot show it, and the
  sign-off's crossing check takes the flag's crossing on its reason alone.
* The read case after an APB reset runs `pclk` at 2.5, 3.2 and 5.5 ns,
  faster than the 20 ns at which the APB logic is timed; it tests the
  crossing's logic only.
* Mutants 10 and 25 of `gilia_ras8`'s draw survive (run ras8-bench-02),
  and 25, 90, 99, 102 and 107 of release 1.3's, whose bench lacks the
  derivative's checks of context entries and stack headers.
* The global route of `gilia_ras8` is 6,656 edges over before detailed
  routing, spread wider than release 2.0's 1,562 but at most 111% at the
  tightest gcells against 123%; detailed routing ends with no violation
  (run ras8-09).
* `gilia_ras8`'s thinnest timing margin is the removal of `presetn` at
  the command crossing's word in scan shift at the fast corner, +0.020 ns
  (run release-11); its hold checks have +0.088 ns. Release 1.3's removal
  there is +0.129 ns.
* The self-test of the own checks runs on release 1.3's build only.
* No ATPG was run, the kit's extra DRC rules and density were not run,
  and the SRAMs are black boxes to the decks.

## Targets of gilia_ras8

Every figure is from the routed database of run ras8-12 (final DEF sha256
f0cdd621...): the sign-off of `gilia_ras8` in run release-09, the own
checks and the MBIST and scan shift variants on the same layout. Run
release-11 rebuilt that layout and repeated them with the release bars,
whose record check found every recorded figure as runs/signoff.csv holds
it. Release 1.3's figures are in doc/release_notes.rst.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, every corner | no negative slack | +0.140 ns func slow, +1.684 ns typical, +2.241 ns fast; shift +3.269 ns slow | sign-off slack |
| hold, both modes, every corner | no negative slack | +0.088 ns fast, +0.132 ns typical, +0.201 ns slow; removal +0.020 ns at the fast corner in shift (`presetn` to the command crossing's word) | sign-off slack |
| idle standard-cell power | at most 15% of full load | 1.98% (2.082 of 104.890 mW) | check-power |
| quarter-load power (2 of 8 slots) | at most 40% of full load | 30.41% (31.901 of 104.890 mW) | check-power |
| flops behind clock gates | at least 90% | 99.71% (29,543 of 29,629) | check-gating |
| no SRAM enabled without an access | asserted in the testbench | every enabled SRAM cycle is checked against its access; the 12 runs pass on the RTL and on both netlists | sign-off bench and gatesim |
| clock insertion delay | at most 3.0 ns | 2.854 ns slow, 1.230 ns fast | check-clock-tree |
| clock skew, flops and SRAM pins | at most 0.6 ns | 0.491 ns slow, 0.203 ns fast | check-clock-tree |
| clock skew among flops | at most 0.35 ns (the plan's share) | 0.308 ns slow, 0.118 ns fast | check-clock-tree |
| hold buffers | under 2% of cell area | 0.469% (1,258 buffers) | check-hold-buffers |
| static IR drop, full load | 1.6% (2% at 1.25 x) | 1.47% VDD, 1.48% VSS at 142.92 mW | sign-off ir |
| static IR drop, MBIST and scan shift | 1.6% | MBIST 1.10% VDD, 1.09% VSS at 114.69 mW; shift 1.08% VDD, 1.09% VSS at 109.43 mW | sign-off ir, variants gilia_ras8-mbist and -shift |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 33.0 cycles | sign-off bench, goals |
| routing | no router violation | 0 violations; global route 6,656 edges over before detailed routing | sign-off routing, check-route |
| DRC and LVS | clean | clean (main rules; the extra rules left out, density not checked) | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.61% lines, 99.22% branches | sign-off coverage |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20; survivors 10 and 25 (run ras8-bench-02) | sign-off mutants |
| equivalence to the RTL | proved | final netlist against the synthesis and against the patched RTL | sign-off equiv, rtl |
| MBIST and scan on the final netlist | pass | the 12 runs pass on both netlists, MBIST among them; all 16 chains shift | sign-off gatesim, check-scan |
| outline | die 7,010,000 to 7,040,000 um2, aspect 1.485 to 1.515 | 7,026,768 um2, 1.4926 | sign-off goals |

## Documents

| document | content |
|---|---|
| doc/plan.rst | the design specification: units, pipeline, floorplan, clocking, budgets, and the eight-slot derivative |
| doc/interface.rst | ports, record and result formats, the repair search, registers, resets |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/integration.rst | notes for chip integration, with the hand-off views of both levels |
| doc/release_notes.rst | the releases, newest first, with release 1.3's targets |
| runs/README.rst | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools behind each step, with versions |

## Building

The installed tools are listed in tools/README.rst. The sign-off command
`signoff` is needed too; it is the project's sign-off, and only its verdict
SIGNOFF PASS counts as signed off. `build/` holds every result and may be a
link to a cache folder. Each stage reruns only when the content of its
inputs changes. `rtl/` and `tb/` are release 1.1's, as frozen; every build
patches a copy. Release 1.2 was an ECO on release 1.1's routed database;
its stage (flow/eco1*.tcl, scripts/eco_plan.py, scripts/eco_route_split.py,
scripts/eco_spots.py and signoff/gilia_ras_eco1.toml) is outside the build
and CI and runs at commit 63cd48e.

| command | result |
|---|---|
| `make ras8`, `make signoff-ras8` | `gilia_ras8` from its patched copy of the sources to GDS, and its sign-off, own checks and test-mode variants (derivative/gilia_ras8.mk) |
| `make source` | the release's sources: a copy of `rtl/` and `tb/` with `eco/eco1.patch` and `eco/eco2.patch` applied, in build/gilia_ras/source |
| `make final` | the release's layout, from the synthesis of that copy to GDS |
| `make signoff` | the whole sign-off, every own check and the MBIST and scan shift variants on the release's and the derivative's layouts; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make power-mbist`, `make power-shift` | the sign-off's power and ir checks with the MBIST or scan shift run as the workload |
| `make handoff`, `make check-handoff`, `make check-views` | the views for chip integration from the release's layout, and their checks |
| `make check-sram-faults` | seeded RTL faults that the testbench must report, on the release's sources |
| `make check-selftest` | every own check run on seeded faults that it must fail |
| `make ras8-handoff`, `make check-handoff-ras8`, `make check-views-ras8` | the derivative's views for chip integration in build/gilia_ras8/handoff, and the release's checks on them |
| `make ci` | the test command below |

## Test command

CI runs `.ci/run`, which calls `make ci`. It runs two sides at once and
fails if either fails. The release's side, on 7 threads: the sign-off's
function checks with coverage and mutants on the release's patched
sources, its full-size flow to GDS, the floorplan check, the route gate,
the early sign-off of its placed design and the equivalence proof of its
final netlist. The derivative's side (`make ci-ras8`), on 8 threads: the
same on its own patched copy and layout. On commit 04eddb7 CI passed in
1,214 s. On commit 082fb21, `.ci/run` with an empty HOME passed on this
machine in 1,378 s, and its flows gave both final DEFs of run release-11
byte for byte.
