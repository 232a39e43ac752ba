Runs
====

One line for each run that decided something. WNS and TNS are setup at the
slow corner in ns, hold is the worst hold slack at the fast corner in ns,
overflow is the global-route edges short of tracks, DRC is the router's
violation count and area is standard-cell area in mm2. A dash means the
stage did not produce that figure. Slack marked (flow) comes from the
flow's own extraction and the route gate; the others from the sign-off.

The commits that runs ras8-04 to ras8-06, ras8-bench-02, rebuild-02 and
rebuild-03 name are not in this history: the files they held were
committed again, unchanged, as 122a7dd (the locked outline), 92a4ee9 (tools),
2a0b538 (flow, checks and the derivative's patch) and 8fd3eaa (documents
and records). Runs release-06 (cut off by a machine stop) and release-07
built the layouts again from 8fd3eaa.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-01
     - 464cb7b
     - synthesis, 8 slots
     - -1.05 (estimate)
     - -
     - -
     - -
     - -
     - 2.45
     - synth-01-slot-count.rst
   * - route-01
     - eebafa7
     - GDS, whole sign-off stopped in the extra DRC rules
     - +0.309 (flow)
     - 0
     - -0.007 (flow)
     - 0
     - 0
     - 2.55
     - route-01-first-routed.rst
   * - route-02
     - d6fb0a0
     - GDS, whole sign-off
     - -0.369
     - -1.907
     - +0.042 (flow)
     - 0
     - 0
     - 2.57
     - route-02-second-signoff.rst
   * - route-03
     - e158358
     - GDS, sign-off of the failed checks
     - -0.194
     - -0.277
     - +0.042 (flow)
     - 0
     - 0
     - -
     - route-03-setup-margin.rst
   * - route-04
     - 87c6f6d
     - GDS with the ECO stage, whole sign-off
     - +0.062
     - 0
     - +0.048
     - 0
     - 0
     - 2.57
     - route-04-eco-stage.rst
   * - route-05
     - 8f630e7
     - GDS, whole sign-off recorded (SIGNOFF OPEN: rtl, a tool row)
     - +0.128
     - 0
     - +0.075
     - 0
     - 0
     - 2.57
     - route-05-recorded-signoff.rst
   * - mutants-01
     - 4ec9a65
     - bench, coverage and mutant checks
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-01-survivors.rst
   * - checks-01
     - 2ae92fe
     - own checks on seeded faults
     - -
     - -
     - -
     - -
     - -
     - -
     - checks-01-seeded-failures.rst
   * - route-06
     - 5608cbb
     - whole sign-off repeated on route-05's layout (SIGNOFF OPEN: rtl, a tool row)
     - +0.128
     - 0
     - +0.075
     - 0
     - 0
     - 2.57
     - route-06-handin-signoff.rst
   * - rtl-01
     - a13c828
     - GDS at 8 threads, sign-off's rtl check alone on the final netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - rtl-01-state-numbering.rst
   * - power-01
     - de41455
     - GDS twice, power breakdown and three RTL gates; own checks, slack and clocks (quarter load 37.57%)
     - +0.055
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - power-01-quarter-breakdown.rst
   * - bench-01
     - 59d91ac
     - bench, coverage and mutant checks with SRAM access checks; 15 seeded RTL faults
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-01-sram-checks.rst
   * - mutants-02
     - 8341f3a
     - bench, coverage and mutant checks, with the survivors probed from the ports
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-02-directed-checks.rst
   * - route-07
     - 58c35a1
     - GDS from a clean checkout, whole sign-off recorded (SIGNOFF PASS) and every own check
     - +0.055
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - route-07-closing-signoff.rst
   * - release-01
     - 58c35a1
     - sign-off with the release bars on route-07's build (SIGNOFF PASS)
     - +0.055
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - release-01.rst
   * - taps-01
     - 12217b7
     - power and ir on route-07's layout from taps on a TopMetal2 strap plan (drop 1.306% VDD, 1.291% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
     - taps-01-strap-plan.rst
   * - power-02
     - a202c62
     - power check against the sign-off's power on route-07's layout, with the clocks propagated (quarter load 38.36%)
     - -
     - -
     - -
     - -
     - -
     - -
     - power-02-signoff-gap.rst
   * - modes-01
     - 3a1f1b2
     - power and ir of MBIST and scan shift on route-07's layout as sign-off variants (MBIST 213.08 mW, drop 1.82% on both rails, missed; shift 94.05 mW, 1.11%)
     - -
     - -
     - -
     - -
     - -
     - -
     - modes-01-test-mode-power.rst
   * - views-01
     - 288b4db
     - Liberty models of route-07's layout against flat timing of it (check-views), arrivals with the driving cells
     - -
     - -
     - -
     - -
     - -
     - -
     - views-01-timing-views.rst
   * - route-08
     - 4eccf49
     - GDS from a clean checkout, whole sign-off recorded (SIGNOFF PASS) and every own check; release 1.1
     - +0.055
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - route-08-release-signoff.rst
   * - release-02
     - f0a4a4e
     - sign-off with the release bars on route-08's build (SIGNOFF PASS); release 1.1
     - +0.055
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - release-02.rst
   * - eco1-bench
     - 8d99be9
     - bench of ECO 1's patched copy with the MBIST group checks: 10 of 12 runs pass, both MBIST runs fail on a group 1 clock edge in group 0's last march cycle; coverage and mutants could not run
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1-bench.rst
   * - eco1-estimate
     - d7e0e15
     - estimate of the MBIST group change's saving from modes-01's breakdown (about 130 mW, drop 1.1 to 1.4%); nothing run
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1-estimate.rst
   * - eco1-review
     - ae66c95
     - review of the MBIST group change at mode changes and limits (E1 to E12): no functional fault
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1-review.rst
   * - eco1-01 to eco1-08
     - ae66c95 to 360d616
     - functional ECO on release 1.1's routed database; eco1-01 to eco1-04 missed setup (-14.3 to -0.32 ns), eco1-06 failed equivalence; eco1-07 proved equal, timing met with no repair; eco1-08 held the other nets while routing and gave eco1-07's layout again
     - +0.054 (flow)
     - 0
     - +0.054 (flow)
     - 0
     - 0
     - 2.57
     - eco1-stage.rst
   * - eco1-09 to eco1-11
     - 19da8e8 to 222bcb0
     - the ECO's nets routed with every other net held as a special net; eco1-09 met the goal (855 nets rerouted, sign-off) but its clock insertion rose to 3.073 ns, eco1-10 freed the clock nets and rewired 677 nets, eco1-11 blocked the tracks beside long clock wires: insertion 2.968 ns, timing met with no repair
     - +0.048 (flow)
     - 0
     - +0.055 (flow)
     - 0
     - 0
     - 2.57
     - eco1-stage.rst
   * - eco1-mbist, eco1-shift
     - c10672b, 222bcb0
     - power and ir of MBIST and scan shift on the ECO's layout, first on eco1-07's and again on eco1-11's (MBIST 98.19 mW, drop 1.00% VDD, 0.98% VSS; shift 89.85 mW, 1.08% VDD, 1.05% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1-modes.rst
   * - route-09
     - 360d616
     - clean checkout, release 1.1 rebuilt byte for byte and the ECO on it, whole sign-off of both recorded (SIGNOFF PASS at gilia_ras; gilia_ras_eco1 passed 29 checks and missed its goal nets_rerouted, 1,015 against 900) and every own check; release 1.2 until route-10
     - +0.054
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - route-09-release-signoff.rst
   * - release-03
     - a8a24f9
     - sign-off of gilia_ras_eco1 with the release bars on route-09's build (SIGNOFF FAIL on the goal nets_rerouted alone, 30 passed, record 28 of 28), and the hand-off views with their checks (16 and 3,564 passed); release 1.2 until route-10
     - +0.054
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - release-03.rst
   * - route-10
     - 222bcb0
     - clean checkout, release 1.1 rebuilt byte for byte and the ECO with the other nets held, whole sign-off of both recorded (SIGNOFF PASS at gilia_ras and at gilia_ras_eco1, 857 nets rerouted against 900) and every own check; release 1.2
     - +0.048
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - route-10-release-signoff.rst
   * - release-04
     - a99d93f
     - sign-off of gilia_ras_eco1 with the release bars on route-10's build (SIGNOFF PASS, 31 passed, record 28 of 28), and the hand-off views of that layout with their checks (16 and 3,564 passed); release 1.2
     - +0.048
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - release-04.rst
   * - route-11
     - 2b083c8
     - clean checkout, make signoff now with the ECO's MBIST and shift variants: SIGNOFF PASS at gilia_ras and gilia_ras_eco1, both layouts byte for byte route-10's, every own check, MBIST drop 1.00%/0.98%; release 1.2
     - +0.048
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - route-11-release-signoff.rst
   * - release-05
     - 2b083c8
     - sign-off of gilia_ras_eco1 with the release bars on route-11's build (SIGNOFF PASS, 31 passed, record 28 of 28), and the hand-off views built there with their checks (16 and 3,564 passed, the views equal to release-04's); release 1.2
     - +0.048
     - 0
     - +0.054
     - 0
     - 0
     - 2.57
     - release-05.rst
   * - plan8-01
     - c7fd56c
     - release 1.2's clock levels (insertion 2.968 ns split by level) and drop map (1.308% / 1.292%) for the derivative's plan
     - -
     - -
     - -
     - -
     - -
     - -
     - plan8-01-release-measurements.rst
   * - rebuild-01
     - 2bdceb6
     - make eco1 in clean clones of c7fd56c, dbb6059 and 2bdceb6: release 1.1's and 1.2's final DEFs byte for byte route-11's
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-01-releases.rst
   * - ras8-01
     - 533fbc7
     - gilia_ras8, global route after the clock tree; return multiplexers moved into the slots by synthesis
     - -0.04 (flow)
     - -
     - -
     - 4,688
     - -
     - -
     - ras8-01-first-route.rst
   * - ras8-01
     - 8dadaec
     - gilia_ras8, GDS; crossbar kept whole by synthesis, route gate passed
     - +0.015 (flow)
     - 0
     - +0.085 (flow)
     - 1,146
     - 0
     - 3.32
     - ras8-01-first-route.rst
   * - ras8-02
     - 8dadaec
     - gilia_ras8, whole sign-off: SIGNOFF FAIL, 28 passed, ir failed (1.833% / 1.764%); own checks all pass but the clock tree (insertion 3.131 ns, skew 0.603 ns)
     - +0.016
     - 0
     - +0.052
     - 1,146
     - 0
     - 3.32
     - ras8-02-first-signoff.rst
   * - ras8-03
     - f46a6e0
     - gilia_ras8 from a clean checkout, make signoff-ras8: SIGNOFF OPEN, 28 passed, ir open; MBIST 1.14% and shift 1.32% drops within the share, their runs failing only on the stale-row item; release 1.1's and the ECO's sign-offs on 2bdceb6 SIGNOFF PASS, 29 and 30 passed
     - +0.016
     - 0
     - +0.052
     - 1,146
     - 0
     - 3.32
     - ras8-03-clean-signoff.rst
   * - ras8-04
     - e8b7378 (sources), 032b54c (settings)
     - gilia_ras8 clock-tree stage, seven trials of entry, quarter level and builder settings on one placement; latest flop 3.046 ns with the release's tree, 2.646 ns with the moved entry, clusters up to 150 um and no sg13g2_buf_2
     - +0.33 (flow, placement parasitics)
     - -
     - -
     - -
     - -
     - -
     - ras8-04-clock-tree.rst
   * - ras8-bench-02
     - e208796
     - gilia_ras8, bench, coverage and mutant checks with checks of context entries and stack headers: 28 of 30 and 20 of 20 mutants caught, survivors 10 and 25; result link 67.21% busy in the full-load window
     - -
     - -
     - -
     - -
     - -
     - -
     - ras8-bench-02-survivors.rst
   * - ras8-05
     - d5af541
     - gilia_ras8 to GDS with the new tree and the taps at 0.35 and 0.85, make signoff-ras8 from a clean clone: SIGNOFF FAIL, 28 passed, record failed (not renewed), ir open at 1.642% VDD / 1.705% VSS; every own check passes, clock tree 2.654 ns and 0.473 ns at slow; MBIST drop 2.07% / 2.18%, scan shift 1.17%
     - +0.110
     - 0
     - +0.064
     - 1,153
     - 0
     - 3.29
     - ras8-05-moved-taps.rst
   * - rebuild-02
     - c95e878
     - make eco1 in a clean clone after the top-module argument, the skew budget and the derivative's tree flags: release 1.1's and 1.2's final DEFs byte for byte route-11's
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-02-releases.rst
   * - rebuild-03
     - c4a5876
     - make eco1 in a clean clone after the grid settings became configurable: both final DEFs byte for byte route-11's
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-03-releases.rst
   * - ras8-06
     - c4a5876 (layout), b0b6515 (sign-off)
     - gilia_ras8 with Metal5 spreading straps every 14 rows and the west taps at the quarter points, make ras8 then make signoff-ras8 SIGNOFF_ARGS=--record in a clean clone: SIGNOFF PASS, 29 passed; every own check passes; drop 1.47% / 1.49% full load, 1.07% / 1.06% MBIST, 1.08% / 1.10% shift; clock 2.806 ns, skew 0.462 ns at slow; hand-off views 16 and 3,564 passed
     - +0.095
     - 0
     - +0.045
     - 1,562
     - 0
     - 3.30
     - ras8-06-denser-grid.rst
   * - ras8-07
     - 8fd3eaa
     - gilia_ras8 rebuilt with make ras8 in a working clone (final DEF ras8-06's byte for byte); nets across the east end of the channel of banks 0 and 1 counted from the global route (327, of which 47 belong to banks 2 and 3, whose arbitration logic sits there), and the worst hold path read (SRAM write-data hold, +0.045 ns, left by the ECO's 0.03 ns margin)
     - -
     - -
     - +0.045 (fast)
     - 1,562
     - 0
     - 3.30
     - ras8-07-channel-count.rst
   * - ras8-08
     - 7bf524b, with the ECO's hold margin at 0.06 ns (not committed)
     - trial on ras8-07's build, ECO and final stages only: hold +0.075 ns at fast on the flow's extraction (from +0.045), setup +0.094 ns, 426 hold buffers, no router violation; not signed off, not taken into release 2.0
     - +0.094 (flow)
     - -
     - +0.075 (flow)
     - 1,562
     - 0
     - -
     - ras8-08-hold-margin.rst
   * - release-06
     - 8fd3eaa
     - make signoff SIGNOFF_ARGS=--record in a clean checkout, cut off by a machine stop during the ECO's MBIST variant: SIGNOFF PASS at gilia_ras (29 passed) and gilia_ras_eco1 (30 passed), both final DEFs byte for byte the releases', their own checks passed; the derivative not reached
     - -
     - -
     - -
     - -
     - -
     - -
     - release-06.rst
   * - release-07
     - 8fd3eaa
     - make signoff SIGNOFF_ARGS=--record in a clean checkout: all three layouts rebuilt (release 1.1, 1.2 and ras8-06 byte for byte), SIGNOFF PASS at gilia_ras (29), gilia_ras_eco1 (30) and gilia_ras8 (29), runs/signoff.csv unchanged, every own check on all three, the four test-mode variants pass; release 2.0
     - +0.095
     - 0
     - +0.045
     - 1,562
     - 0
     - 3.30
     - release-07.rst
   * - release-08
     - 8fd3eaa
     - signoff run signoff/gilia_ras8.toml --release on release-07's build: 27 checks passed (slack, power, ir, routing, drc, lvs, gatesim among them), mutants not ended at the session's end, no verdict; hand-off views of gilia_ras8 built there, 16 and 3,564 checks passed
     - +0.095
     - 0
     - +0.045
     - 1,562
     - 0
     - 3.30
     - release-08.rst
   * - cross-01
     - 7be54ac to b2c7024
     - RTL and bench: the crossings' repair (eco/eco2.patch); the new bench cases fail on release 1.2's and 2.0's RTL and pass after it; all twelve bench runs pass on both levels' copies
     - -
     - -
     - -
     - -
     - -
     - -
     - cross-01-crossing-repair.rst
   * - rebuild-04
     - 63cd48e
     - make ras8 in a clean checkout on this machine: release 2.0's final DEF byte for byte (15d12b0e...), the reference of ras8-09 to ras8-12
     - +0.095
     - 0
     - +0.045
     - 1,562
     - 0
     - 3.30
     - rebuild-04-release-20.rst
   * - route-12
     - dc5c8fc
     - release 1.3's first layout by the release's own flow, to GDS; route gate passed; clock tree failed on flop skew (0.359 ns)
     - +0.052 (flow)
     - 0
     - +0.050 (flow)
     - 579
     - 0
     - -
     - route-12-release-layout.rst
   * - route-13
     - 4c24941
     - release 1.3's layout, to GDS; route gate passed, every own check passed; signed off in release-09
     - +0.064
     - 0
     - +0.069
     - 1,211
     - 0
     - 2.57
     - route-12-release-layout.rst
   * - ras8-09
     - dc5c8fc
     - derivative to GDS on the first repair; clock tree failed (insertion 3.144 ns, skew 0.829 ns, flop skew 0.594 ns at slow)
     - -
     - -
     - -
     - 2,340
     - 0
     - -
     - ras8-09-bank-regions.rst
   * - ras8-10
     - 4c24941
     - derivative to GDS on the repair as released; flop skew 0.444 ns failed the flops' share
     - -
     - -
     - -
     - 3,858
     - 0
     - -
     - ras8-09-bank-regions.rst
   * - ras8-11
     - 939a0f6
     - derivative with a region for each bank pair, to GDS; every own check passed; sign-off failed electrical on 4 drivers over 300 fF
     - +0.129 (flow)
     - 0
     - +0.086 (flow)
     - 6,656
     - 0
     - -
     - ras8-09-bank-regions.rst
   * - ras8-12
     - 76dfb0d
     - ras8-11 with the timing ECO's capacitance repair; 0 drivers over; signed off in release-09
     - +0.140
     - 0
     - +0.088
     - 6,656
     - 0
     - 3.30
     - ras8-09-bank-regions.rst
   * - release-09
     - 76dfb0d
     - sign-off of release 1.3 (route-13's layout, SIGNOFF PASS gilia_ras, 29 passed, every own check, MBIST and scan shift variants) and of release 2.1 (ras8-12's layout, SIGNOFF PASS gilia_ras8, 29 passed, every own check, MBIST and scan shift variants); hand-off views of both
     - +0.064 / +0.140
     - 0
     - +0.069 / +0.088
     - 1,211 / 6,656
     - 0
     - 2.57 / 3.30
     - release-09.rst
   * - release-10
     - 76dfb0d
     - make signoff SIGNOFF_ARGS=--record THREADS=4 in a clean checkout: both layouts rebuilt byte for byte (route-13, ras8-12), SIGNOFF PASS gilia_ras (29) and gilia_ras8 (29), every own check at both levels, runs/signoff.csv renewed; release 1.3's test-mode variants passed, the derivative's had not ended when recorded (they passed on the same layout in release-09)
     - +0.064 / +0.140
     - 0
     - +0.069 / +0.088
     - 1,211 / 6,656
     - 0
     - 2.57 / 3.30
     - release-10.rst
   * - views-02
     - 2784191
     - hand-off views of releases 1.3 and 2.1 rebuilt on release-10's build (16 passed, views: 3572 passed, at each level); self-test 44 passed, 2 failed at 8e72ab5 (two cases wrong for the build), 46 passed after commits a90874e and 2784191
     - -
     - -
     - -
     - -
     - -
     - -
     - views-02-release-13-views.rst
   * - release-11
     - 8e72ab5
     - make signoff SIGNOFF_ARGS=--release THREADS=4 in a clean checkout: both layouts rebuilt byte for byte (route-13, ras8-12), release bars passed, SIGNOFF PASS gilia_ras (30) and gilia_ras8 (30), every own check and test-mode variant at both levels
     - +0.064 / +0.140
     - 0
     - +0.069 / +0.088
     - 1,211 / 6,656
     - 0
     - 2.57 / 3.30
     - release-11.rst

plan-history.rst is not a run. It keeps the figures that earlier versions
of the design specification gave, with the values that replaced them.
