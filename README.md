# Gilia-RAS

Gilia-RAS is the repair-analysis scheduler of a DRAM tester's fail-processor
ASIC. It takes fault records for up to 256 dies from the fail-capture block,
stores them per die in an eight-bank fail store, and searches each repair
region of each die for the assignment of four spare rows and four spare
columns that uses the fewest spares. Results leave as packets toward the
host-link block. The block is one flat level in IHP SG13G2 at 160 MHz.
Its eight-slot build, `gilia_ras8`, has SLOTS = 8 solver slots, 141,817
cells as synthesized with its 18 SRAMs, and is the planned configuration of the requirements.
Release 1.2, `gilia_ras`, is the same function at six slots with 16 SRAMs,
and stays buildable beside it.

![Routed layout of gilia_ras8](doc/pictures/layout_gilia_ras8.png)

The final layout of `gilia_ras8` (release 2.0; run release-07, commit
8fd3eaa, whose final DEF is run ras8-06's byte for byte), drawn by
`make ras8-picture`: the eight fail-store banks in facing pairs on the
west, the crossbar strip, the 4 x 2 slot array with its stack SRAMs on the
north and south edges, the result buffer at the east end of the middle
band, and `clk` entering between the first two north stacks.

## Status

Release 2.0, `gilia_ras8`, is signed off at its level and not yet tagged: its release bars had not finished. In a clean checkout of commit
8fd3eaa, `make signoff SIGNOFF_ARGS=--record THREADS=4` (run release-07)
rebuilt all three layouts in one piece, release 1.1's and 1.2's final DEFs
byte for byte, and ended with `SIGNOFF PASS` at `gilia_ras` (29 passed), `gilia_ras_eco1` (30 passed)
and `gilia_ras8` (29 passed). Every own check passed on each
of the three routed databases, and the MBIST and scan shift variants of
the ECO's layout and of `gilia_ras8` passed their power and drop checks.
On that build, `signoff run signoff/gilia_ras8.toml --release` (run
release-08) had passed 27 checks with the release bars, among them slack, gatesim,
power, ir, routing, drc and lvs, when this was written at 18:18 UTC; its
mutants check had not ended, so it has no verdict here and
release 2.0 is tagged only when it passes. The hand-off views passed `make check-handoff-ras8`
(16 passed) and `make check-views-ras8` (3,564 passed) (run release-08).
doc/release_notes.rst gives release 2.0 and keeps release 1.2's figures.

What is open:

* Hold slack of `gilia_ras8` is +0.045 ns at the fast corner, 5 ps short
  of the +0.05 ns aim that release 1.2 met; it meets the requirement (no
  negative slack). The worst path ends on an SRAM write-data pin, whose
  hold time is 0.385 ns at that corner, and the ECO stage repairs hold
  only to 0.03 ns (run ras8-07). A margin of 0.06 ns there gave +0.075 ns
  on the flow's extraction with setup unchanged (trial run ras8-08); it
  is not in release 2.0, since it changes the signed-off layout.
* Mutants 10 and 25 of `gilia_ras8`'s draw survive. No check within the
  sign-off's rules for the testbench sees them: they change no port and no
  SRAM pin, and the sign-off refuses a bench that looks inside the design
  (run ras8-bench-02).
* The global route of `gilia_ras8` is 1,562 edges short before detailed
  routing, the tightest at the east end of the channel of banks 0 and 1
  (123%), against 1,153 with the sparser grid; detailed routing ends with
  no violation. The recount from the global route (run ras8-07, finding
  G4) found 327 nets across that spot, 47 of them inside banks 2 and 3,
  whose arbitration logic the placer put there; no placement region or
  taller channel was built.
* signoff/pending keeps release 1.1's MBIST drop (`gilia_ras-mbist:ir`,
  1.82%), which `make` still builds.
* Release 1.2's clock tree has thin margins at the slow corner (insertion
  2.968 ns, flop skew 0.350 ns, eco1-11).
* No ATPG was run, the kit's extra DRC rules and density were not run, and
  the SRAMs are black boxes to the decks.

## Targets of gilia_ras8

Every figure is from the routed database of run release-07 on commit
8fd3eaa (final DEF sha256 15d12b0e..., run ras8-06's byte for byte): the
sign-off of `gilia_ras8`, the own checks and the MBIST and scan shift
variants of the same `make signoff`. Release 1.2's figures are in
doc/release_notes.rst.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, every corner | no negative slack | +0.095 ns worst (func, slow); route gate +0.095 ns slow, +2.312 ns fast | sign-off slack, check-route |
| hold, both modes, every corner | no negative slack | +0.045 ns worst (fast); route gate +0.163 ns slow, +0.045 ns fast | sign-off slack, check-route |
| idle standard-cell power | at most 15% of full load | 2.47% (2.562 of 103.778 mW) | check-power |
| quarter-load power (2 of 8 slots) | at most 40% of full load | 30.61% (31.762 of 103.778 mW) | check-power |
| flops behind clock gates | at least 90% | 99.67% (29,542 of 29,640) | check-gating |
| no SRAM enabled without an access | asserted in the testbench | every enabled SRAM cycle is checked against its access; the 12 runs pass on the RTL and on both netlists | sign-off bench and gatesim |
| clock insertion delay | at most 3.0 ns | 2.806 ns slow, 1.213 ns fast | check-clock-tree |
| clock skew, flops and SRAM pins | at most 0.6 ns | 0.462 ns slow, 0.201 ns fast | check-clock-tree |
| clock skew among flops | at most 0.35 ns (the plan's share) | 0.291 ns slow, 0.130 ns fast | check-clock-tree |
| hold buffers | under 2% of cell area | 0.503% (1,423 buffers) | check-hold-buffers |
| static IR drop, full load | 1.6% (2% at 1.25 x) | 1.47% VDD, 1.49% VSS at 145.59 mW | sign-off ir |
| static IR drop, MBIST and scan shift | 1.6% | MBIST 1.07% VDD, 1.06% VSS at 115.0 mW; shift 1.08% VDD, 1.10% VSS at 108.86 mW | sign-off ir, variants gilia_ras8-mbist and -shift |
| throughput, all slots busy | a die every 80 cycles at 8 slots | 30.95 cycles (40 die intervals) | sign-off bench, goals |
| routing | no router violation | 0 violations; global route 1,562 edges short before detailed routing | sign-off routing, check-route |
| DRC and LVS | clean | clean (main rules; the extra rules left out, density not checked) | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.60% lines, 99.21% branches | sign-off coverage |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20; survivors 10 and 25 (their tests: run ras8-bench-02) | sign-off mutants |
| equivalence to the RTL | proved | 29,659 registers, 72 outputs and 3,860 macro inputs against the synthesis, which is proved against the RTL | sign-off equiv, rtl |
| MBIST and scan on the final netlist | pass | the 12 runs pass on both netlists, MBIST among them; all 16 chains shift | sign-off gatesim, check-scan |
| outline | die 7,010,000 to 7,040,000 um2, aspect 1.485 to 1.515 | 7,026,768 um2, 1.4926 | sign-off goals |

## Documents

| document | content |
|---|---|
| doc/plan.rst | the design specification: units, pipeline, floorplan, clocking, budgets, and the eight-slot derivative |
| doc/interface.rst | ports, record and result formats, the repair search, registers, resets |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/integration.rst | notes for chip integration, with the hand-off views of both levels |
| doc/release_notes.rst | the releases, newest first, with release 1.2's targets |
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
| `make ras8`, `make signoff-ras8` | `gilia_ras8` from its patched copy of the sources to GDS, and its sign-off, own checks and test-mode variants (derivative/gilia_ras8.mk) |
| `make final` | release 1.1's layout, from synthesis to GDS |
| `make eco1` | the ECO's layout: the patched copy of the sources, its synthesis, the plan of cell edits, the edits on release 1.1's routed database and the final stages |
| `make signoff` | the whole sign-off and every own check on release 1.1's, the ECO's and the derivative's layouts, and the MBIST and scan shift variants of the ECO's and the derivative's; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make power-mbist-eco1`, `make power-shift-eco1` | the sign-off's power and ir checks with the MBIST or scan shift run as the workload |
| `make handoff`, `make check-handoff`, `make check-views` | the views for chip integration from the ECO's layout, and their checks |
| `make check-sram-faults`, `make check-sram-faults-eco1` | seeded RTL faults that the testbench must report, on the release's sources and on the ECO's copy |
| `make check-selftest` | every own check run on seeded faults that it must fail |
| `make ras8-handoff`, `make check-handoff-ras8`, `make check-views-ras8` | the derivative's views for chip integration in build/gilia_ras8/handoff, and the release's checks on them |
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
final netlist. A run of `.ci/run` in a fresh clone of commit 6b43f7e
with an empty HOME, started at 17:19 UTC beside the release bars of run
release-08, had not ended when this was written (it was in the ECO stage
and the derivative's early sign-off at 48 minutes, slowed by the
release bars beside it). Its earlier passes, 21.4 minutes for both sides
and 24.6 minutes for the releases' side alone, were timed on commits that
are not in this history (runs/README.rst), so CI's time on a commit of
this history is open.
