Gilia-RAS design review
=======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it step by step and recomputing its
budgets, and a fault was reported only with a failing case. Findings R1 to
R13 come from that review. S1 to S3 come from a second review of the plan,
made the same way by reading the plan and the requirements, in which nothing
was run. A1 to A6 come from a review of the changes made since, given with
the requirements and the specification to a reviewer who had no part in
them; some of its cases were confirmed on the first routed layout. C1 to
C12 come from a review of the three clock gates that run power-01 added
(the scheduler's sequencer gate, a gate for each slot in the crossbar, and
ingest's record gate), given only the specification, the interface and the
RTL change. It worked each case through the RTL cycle by cycle, ran the
twelve bench runs on the RTL before and after the change with the same
port and handshake traces in each, and ran five hand-made mutants of the
gate enables. E1 to E12 come from a review of ECO 1 after release 1.1
(MBIST over two groups of memories), given only the specification, the
interface and the proposed change with its RTL patch. It worked the cases
through the patched RTL cycle by cycle and ran a bench of its own with a
memory model that can flip one bit of a chosen read; the project's
testbench, simulator and sign-off were not part of it. E3 was found
afterwards by the clock check that the testbench part of the ECO adds.
G1 to G8 come from a review of the plan for the eight-slot derivative
(Gilia-RAS design, section Derivative gilia_ras8), given only the
requirements, the specification and that plan. It worked concrete cases
through the plan and recomputed its budgets from the requirements and the
plan's own figures, and nothing was run. The derivative's first full pass
(runs ras8-01 and ras8-02) then gave the figures quoted with them, and its
closure (runs ras8-04 onward) the figures of their fix status. D1 to D7
come from a review of the change that the closure made to the
derivative's plan (its clock entry, the dropped quarter level, the tree
builder's settings, the skew budget of the SRAM taps, the moved supply
taps and the top module's name), given only the requirements, the
specification and that change. It recomputed the change's figures from
the plan's own numbers, and nothing was run. X1 to X5 come from a review of the
repair of the clock-domain crossings around a reset of one domain (the
crossings' own reset ``link_rst_n``, the core's copy of the settings kept
through a core reset, ``CONTROL`` requests kept through it, the core
register answer on the crossings' reset), given only the requirements, the
specification and that change with its RTL patch. It worked cases through
the patched RTL cycle by cycle and ran a bench of its own on it for X1 to
X4; X5 was reasoned only.

Every fix below is in the design specification (Gilia-RAS design) or in
Gilia-RAS interface. In the last column, a bench run is a ``+test`` run of
the top-level testbench. All twelve bench runs (``workload``, ``quarter``,
``idle``, ``budget``, ``enable``, ``reset``, ``errors``, ``mbist``,
``mbist +sram_fault=1``, ``backpressure``, ``search`` and ``slots``) pass the
sign-off's bench check on the RTL of commit 9ae8a68, and on the frozen RTL
and both of its netlists in route-05. In the closing run route-07 (commit
58c35a1) they pass on the RTL and both netlists with the SRAM access checks
of bench-01. The layout runs are recorded in runs/ as route-01 to
route-07.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One slot enabled and every die over budget. Each preemption keeps a
       stack frame, the resume rule never fires while new dies wait, and
       after eight preemptions the slot has no frame left, so it stalls or
       overwrites a saved search.
     - high
     - New dies start in arrival order. A slot holds at most three saved
       searches and resumes the oldest when it holds three, when no new die
       waits, when four dies have finished since, or when its enable bit is
       clear. A saved search uses one of frames 0 to 3.
     - ``+test=budget`` (one slot, budget factor 0, every die checked
       against the model), passing, and the tracker's assertion of at most
       three saved searches per slot.
   * - R2
     - A slot's enable bit is cleared while it holds a saved search. That
       die never resumes, its place in the store is never freed, and ingest
       stops in the end. An all-zero mask stops everything without a sign.
     - high
     - A cleared bit stops only new dies, and the slot still finishes its
       saved searches. A write of 0 is refused with ``pslverr``.
     - ``+test=enable``, passing.
   * - R3
     - ``rst_n`` falls after 20 of a die's 40 records. After reset ingest
       opens the die at record 20 and repairs it without the first 20
       fails. A packet cut by reset makes the host read the next header as
       a spare word, and residency kept in the context SRAM survives the
       reset.
     - high
     - Ingest drops records until one carries ``first``. Every result word
       carries a 2-bit kind, so the next header is found. Residency is held
       in flops that the reset clears.
     - ``+test=reset`` (each reset alone, in mid-die and mid-packet, with a
       record and an APB access in the first cycle after), passing.
   * - R4
     - A die sent twice, or a stream without ``last``, gave outcomes that
       depended on how busy the slots were: dropped, merged into the next
       die, or a second result.
     - medium
     - Ingest compares each record's die with the open die, and a change or
       a new ``first`` closes the open die with protocol-error status. A
       record for a resident die waits until that die has been reported.
     - ``+test=errors`` (repeated die, missing ``last`` and ``first``, 64
       and 65 records, the same stream under two budget factors), passing.
   * - R5
     - ``bist_start`` during traffic. March C- overwrites records, frames and
       queued results, and zero words leave as results. With the core idle
       the slot clock gates are shut, so eight memories see no clock.
     - high
     - MBIST starts only when the core is idle, and a start at any other
       time is refused and flagged. ``rec_ready`` stays low while it runs,
       and ``bist_active`` opens every unit clock gate.
     - ``+test=mbist`` (pass at idle, refused under traffic) and
       ``+test=mbist +sram_fault=1`` (fault reported), both passing.
   * - R6
     - The two-cycle node ignored stack traffic. A push writes three words
       and a pop reads two on one port, so a typical die costs about 570
       cycles a slot rather than 350, close to the 640 allowed.
     - medium
     - The slot keeps every waiting level's column and counts in flops, and
       the top level's mask as well, so a push costs no cycle and most pops
       need no read. The specification derives the cycles of a die from the
       slot's pipeline, about 179 for a typical die.
     - ``+test=workload``, passing, with a die every 50.18 cycles at 6
       slots (37.6 scaled to 8 slots, against the goal's 80). Ingest sets
       that rate, and the slot's own cycles come from its stand-alone
       testbench.
   * - R7
     - Preempting only when another die waits broke the rule that every
       search over its budget is preempted.
     - low
     - Every search over its budget is preempted. Its budget doubles, and
       after three preemptions it runs to the end.
     - ``+test=budget`` (a lone die with nothing waiting is preempted three
       times at budget factor 0, read from ``PREEMPTIONS``, and a die of long
       searches is preempted under a factor whose budget ends before its run
       and not under one whose budget ends after), passing.
   * - R8
     - A row with six single-cell fails must be repaired by a spare row,
       but the estimate counts only line-fail records, so such a die looks
       cheap.
     - low
     - No change to the estimate, which only sets budgets. The search
       forces a row with more uncovered fails than spare columns left, and
       a column alike.
     - ``+test=search`` (a row of six single-cell fails), passing.
   * - R9
     - The SRAM read slack was given before the capture flop's setup, which
       left 0.09 ns at 5.40 ns and a negative slack for the context table. An
       early SRAM clock of 0.4 ns used two thirds of the skew limit.
     - high
     - Capture flops within 30 um of ``A_DOUT``, placed there by the flow
       before repair, and each SRAM clock tapped earlier in the tree
       (0.25 ns), counted in skew, with skew among flops held to 0.35 ns.
       The budget is recomputed from the Liberty tables in the
       specification.
     - The synthesis of commit cc9506d has the context table's read as its
       worst path, at 0.31 ns by its layout estimate without a clock tree.
       At sign-off on route-05 no SRAM read path fails at the slow corner
       (worst setup +0.128 ns, in a slot cache), and the clock check gives
       2.823 ns insertion and 0.493 ns skew (flop skew 0.346 ns) at the
       slow corner. Passing.
   * - R10
     - The size rule applied to the plan's own estimates picks 7 slots, not
       8, so the SRAM count, slot array and scan chains would change.
     - medium
     - The rule stands. The first synthesis sets ``SLOTS``, and the rest
       follows it.
     - Run synth-01 (``SLOTS`` = 8, with its cell count per unit), which
       set ``SLOTS`` to 6. Closed.
   * - R11
     - The result buffer turned by 90 degrees has its Metal4 supply bars
       parallel to the Metal5 straps, so nothing joins them to the grid.
     - medium
     - No macro is turned. The result buffer lies unrotated at the east end
       of the band between the slot rows.
     - The floorplan run on the synthesis of commit cc9506d places all 16
       macros R0 or MX. The floorplan check in CI (macro orientation) and
       the sign-off's grid and macro checks on route-02 pass.
   * - R12
     - About 610 crossbar wires cross the strip at mid-height, more than the
       Metal4 tracks of a 250 um strip, and the plan put them on horizontal
       layers.
     - medium
     - The strip is 330 um wide with vertical legs on Metal2 and Metal4, and
       the stack SRAMs stand against the core edge with no outer halo. The
       specification derives the width from the wire count (624 at 6
       slots).
     - Global route of route-01 to route-05: no edge short of tracks, and
       detailed routing ends with no violation. On route-05, 40.18% of the
       routing resources are used, 770 tracks lie over the adjusted
       capacity on 658 edges, each with free tracks left, and the tightest
       spot is in the slot array's east half at 112% of what detailed
       routing can fill (0.5% of the die above 100%). The congestion map
       of route-05's clock-tree database is committed with the pictures
       (``make congestion-map``); the open global router that draws it,
       with the flow's capacities, uses 44.06% of the resources there with
       no overflow. Passing.
   * - R13
     - The crossbar wires were shorter in the plan than the floorplan makes
       them. The request path runs about 2.6 mm and the return path 3 mm.
     - low
     - The crossbar's request register and the SRAM input flops split the
       request path, so a fetch takes five stages with a latency of 4,
       within the five cycles allowed. The specification estimates about
       3.0 mm for the longest request over two cycles and 3.4 mm for the
       longest return.
     - Sign-off setup at the slow corner on route-03: no request or return
       path fails. Passing.
   * - S1
     - Two records for one cell. A region holds three column-line fails,
       cell (9, 9) twice and row-line fails on rows 1 to 4. Counting both
       copies, row 9 has two fails against one spare column left, so the
       row is forced and the four row lines no longer fit. A repairable
       region is reported unrepairable, and a model built from the same
       rule agrees.
     - high
     - Exact repeats (same region, row, column and type) are left out of
       the search. The slot finds them while loading with its own
       comparators. The reference model asserts, on every region, that its
       spare count equals that of an exhaustive search without forcing.
     - ``+test=search`` (the example of the interface section "Repair
       search"), passing.
   * - S2
     - MBIST starts while a die is open. Die 7 has sent 20 of 40 records
       and the link pauses. No die is resident and the result buffer is
       empty, so the start is accepted, and March C- leaves the 20 stored
       records as zeros. The die then closes and gets a wrong repair with
       no error flag.
     - high
     - The idle condition also requires no open die and no record held by
       ingest. ``bist_hold`` is raised for two cycles and lowers
       ``rec_ready``, and the condition is sampled in both cycles and must
       hold in both, so no record enters between check and start.
     - ``+test=mbist`` (refused with a die open and the link paused),
       passing.
   * - S3
     - Referred to the ``clk`` pin, ``rec_ready`` has 6.25 - 2.8 - 0.19 =
       3.26 ns. An insertion delay of 3.0 ns with 5% derate leaves 0.11 ns
       for the flop, wire and buffer, and ``res_*`` would have 0.41 ns.
       Hiding this with latency on the port clock would make the block
       depend on a neighbour's insertion delay that nobody states.
     - medium
     - The constraints count port delays from the mean clock arrival at the
       registers (``at_mean_arrival``), as the sign-off requires. The port
       flops sit at the pins. The record port loads straight from the pins,
       ``rec_ready`` and the ``res_`` outputs come from flops, and
       ``res_ready`` reaches the skid flag, the enable of the output
       register's clock gate and the die-report flops (+1.03 ns on the
       first routed layout, the shortest of these).
       The insertion delay that the chip needs for the neighbours is taken
       from the routed run and given in the integration notes.
     - Sign-off clocks and slack on route-02, route-03 and route-05:
       port-register skew and every port budget pass.
   * - A1
     - The full-load run is set by ingest (a die every 50.18 cycles), so
       only about 3.6 of the 6 slots search on average. Quarter load (2
       slots, a die every 97.79 cycles) then costs at least 50.18 / 97.79
       = 51% of full load for any fixed power, against the 40% target.
     - high
     - The full-load window is the one in which every slot searches. The
       testbench fills the store (32 dies) with slot 0 alone enabled and
       then enables all six, with ingest offered one record a cycle and
       ``res_ready`` high. The window runs from the seventh retirement after
       the enable to the last one that leaves eight dies resident with
       records still queued, and the run prints it as ``load_start_ns`` and
       ``load_end_ns``. By the same reckoning quarter load now costs at
       least 36.19 / 97.79 = 37% of full load, close to the 40% target
       before any fixed power is counted.
     - ``+test=workload``, passing on the RTL of commit e3c68c5 (a die every 36.19 cycles from 15.47 to 31.75
       us). ``make check-power`` on route-05's final netlist with extracted
       parasitics gives quarter load at 39.72% of full load, 0.28 points
       under the target. After the clock gates of power-01, route-07's
       check gives 38.36%, 1.64 points under it. Passing.
   * - A2
     - The IR-drop workload and the throughput figure come from the same
       ingest-bound run, so the power that the 1.6% bar applies to is lower
       than that of every slot searching, and the die interval scaled to 8
       slots (37.6 cycles) is not one that ingest can reach.
     - medium
     - Both come from the window of A1, where the die interval scaled to 8
       slots is 27.1 cycles. The ingest limit is measured apart in the same
       run, after the backlog, as ``ingest_die_interval_cycles``.
     - ``+test=workload``, as A1 (50.19 cycles a die where ingest is the
       limit). The sign-off's IR check on route-05 reads this window: 1.361%
       on VDD and 1.331% on VSS against 1.6%, and on route-07 1.318% and
       1.300%. Passing.
   * - A3
     - In shift mode ``scan_en`` had an input delay against ``pclk`` too,
       and the one-period bound between the clocks caught it, so every
       scan-enable pin of a ``clk`` flop failed setup by up to 9.28 ns.
     - high
     - ``scan_en`` is timed against ``clk`` alone, both clocks come from
       the tester in step at 40 ns, and the crossing bound and the hold
       exceptions name the registers of the two domains.
     - Sign-off setup in shift mode (first whole run: -8.57 ns before the
       fix); the rerun is recorded in runs/.
   * - A4
     - The three-cycle node cleared covered records only in DECIDE, two
       cycles after the broadcast, while the requirements fix the
       match-and-mask step at one cycle.
     - medium
     - The cache registers the open mask with the covered records already
       cleared at the end of MATCH. Results are unchanged, and the node
       stays at three cycles.
     - The slot's own regression (143 runs, results byte-identical) and the
       twelve bench runs, passing.
   * - A5
     - ``res_ready`` also enables the die-report flops, 1.5 mm from the east
       pins, which the specification did not say.
     - low
     - The path meets with +1.03 ns on the first routed layout, so the
       documents were corrected and the RTL left alone.
     - Routed setup timing of the ``res_ready`` paths.
   * - A6
     - The crossbar's 246 pipeline flops ran on the free clock, which added
       about 0.9 mW at idle by estimate and made 340 flops ungated against
       the plan's fewer than 100.
     - low
     - The crossbar has one unit gate, open while any request or return is
       in flight or MBIST runs; 94 flops are ungated now.
     - ``make check-gating`` on the netlist (98.5% gated on the first
       routed layout, before the gate).
   * - C1
     - Sequencer gate shut at idle. Every register behind it (the claims,
       both round robins' ``last``, the operation and start registers, the
       queue pointers, the table port's read, write, address and data
       flops, the wrapper's read flags and ``preempt_event``) holds its
       value while nothing is pending.
     - none
     - No fault.
     - All twelve bench runs, traces equal to the RTL without the gates.
   * - C2
     - A save and then a resume of the same die. The gate stays open from
       SAVE_CLAIM through the two-cycle table read, and in SAVE_WRITE the
       write and ``preempt_event`` are set as the step returns to idle; the
       next edge is open through ``table_busy`` and writes the table. A
       close during a table read or write holds the step and the gate.
     - none
     - No fault.
     - ``+test=budget`` (57 preemptions) and ``+test=enable`` (144), traces
       equal.
   * - C3
     - A die closes while every slot is busy and the sequencer is idle. The
       close's own cycle is open for the queue push and the table write's
       address and data, and the next cycle is open through ``table_busy``
       for the SRAM write.
     - none
     - No fault.
     - A mutant without ``close_valid`` in the enable fails all six runs
       it was tried on.
   * - C4
     - Gate nesting, reset and MBIST. The sequencer enable rises only
       inside the scheduler's unit enable, reset is asynchronous on every
       flop, and the child gate takes the same test enable (``test_mode``
       or ``bist_active``) as its parent, which stays high through the
       collar's drain.
     - none
     - No fault.
     - ``+test=mbist`` with and without ``+sram_fault=1``, traces equal.
   * - C5
     - The ``preempt_event`` term of the sequencer enable is redundant,
       since the cycle that sets it also has ``table_busy`` high.
     - none
     - No fault. The term stays.
     - A mutant without it survives the six runs, as expected of an
       equivalent change.
   * - C6
     - The ``table_busy`` term is needed but no test sees it. Without it,
       the write of a close with every slot busy waits for the next open
       edge, which always comes before the next table read, so no result
       changes. The mutant draw's survivor that inverts the context
       table's ``port_busy`` is the same case.
     - low
     - No fault in the RTL. The testbench bounds the cycles from a die
       event to its context-table write at the SRAM model's port.
     - The testbench's close bound (run bench-01): the fault case
       context-close-late fails it, and the mutant draw's inverted
       ``port_busy`` now fails ``+test=quarter``.
   * - C7
     - A slot's crossbar gate. After a slot's last request the stage
       valids keep the gate open until the return clears, index registers
       load only with their valid, and a nack's reissue, a load during a
       preemption and a resume are all driven by ``fetch_valid``.
     - none
     - No fault.
     - A mutant without ``stage_valid`` in the enable fails all six runs;
       ``+test=backpressure`` and ``+test=slots``, traces equal.
   * - C8
     - Ingest's record gate. ``input_record`` loads only with ``rec_ready``
       and ``rec_valid`` high, and every reader acts only on an advance. The
       gate is the kit's latch-based cell, so ``rec_valid`` changing while
       ``clk`` is high cannot glitch the gated clock.
     - none
     - No fault.
     - A mutant that clocks the record from ``clk`` fails all six runs.
   * - C9
     - In test mode all three gates are forced open, as their parents are,
       so every flop shifts. The enable logic of the new gates is then not
       observable in capture.
     - low
     - No fault. Stuck-at coverage of the enable logic is not measured.
     - ``make check-scan`` on the final netlist; no fault simulation.
   * - C10
     - The timing of the new enables was unchecked: ``rec_valid`` from its
       pin to the record gate, ``fetch_valid`` across the die to each slot
       gate, and one more gate level in front of the context table.
     - low
     - The whole sign-off of power-01's layout found the first of these.
       Setup repair after the tree had tied the record gate straight to
       the ``rec_valid`` pin, and the electrical check failed on the
       unbuffered port. The ECO stage now moves such loads behind the
       port's buffer.
     - The sign-off's electrical and slack checks of the closing run.
   * - C11
     - The specification's port table gave ``rec_valid`` only an input
       buffer, wire and setup, though it now also drives a gate enable.
     - low
     - The row names the record gate's enable.
     - Document change only.
   * - C12
     - The specification gave the sequencer's flops as 200 with no source.
     - low
     - The figure is now about 240, by a count of the RTL, with the queue's
       die numbers behind their own gate.
     - Document change only.
   * - E1
     - The plan still described release 1.1's MBIST in five places: all
       SRAMs in parallel in 2,577 cycles, ``bist_active`` opening every
       unit gate, the slot gate's enable, the bus strobes to all 16
       wrappers and the power of MBIST.
     - low
     - The plan's sections on MBIST, the slot, the MBIST bus, the internal
       signals and clock gating now give the groups, ``bist_group`` and
       ``bist_clock``.
     - Document change only.
   * - E2
     - The groups are not equal: group 0 holds the context table (256 x 48)
       and group 1 the result buffer (256 x 32), so the first march draws
       about 2 mW more in the SRAMs than the second. A drop averaged over
       the whole test reads a little lower than the first march's.
     - low
     - None in the design. The sign-off's power check averages over its
       window, which is the whole test as in run modes-01. The first march
       alone was not measured; by the Liberty figures it draws about 1 mW
       more than the average.
     - Run eco1-mbist in runs/, whole test only.
   * - E3
     - Group 1's clock opened in the first cycle of the switch, the cycle
       in which group 0's last operation leaves the bus register, so the
       odd banks and stacks took one edge during group 0's march.
     - low
     - ``bist_clock[1]`` opens from the second cycle of the switch.
     - The testbench's MBIST clock check, which failed on the first patch
       (run eco1-bench).
   * - E4
     - A CONTROL write made during the drain reaches the core about 14
       cycles later, after the test has ended, and starts a second test.
     - low
     - None: the drain and the command crossing are release 1.1's, and the
       interface requires only that a start during a test is not acted on
       while the test runs.
     - Reasoning only; not run on the project's bench.
   * - E5
     - MBIST from idle by the pin, and refused with the core busy.
     - none
     - No fault: 5,144 cycles from the pin to ``bist_done``, every memory
       accessed 2,560 times in its own march only; a refused start clocks
       and enables no memory.
     - ``+test=mbist``, which now checks the group of every access.
   * - E6
     - ``rst_n`` falling in the clear, either march, the switch and the
       drain, with a fault already flagged.
     - none
     - No fault: outputs and flags clear in reset, and the next test
       passes.
     - ``+test=mbist`` resets around a test; the phases were run only in
       the review's own bench.
   * - E7
     - An APB access and a second start (pin or CONTROL) during a test.
     - none
     - No fault: registers answer normally and a start is acted on only in
       IDLE.
     - ``+test=mbist`` (pin and CONTROL together).
   * - E8
     - Scan shift with ``test_mode`` set and the state register shifted to
       each of its eight codes.
     - none
     - No fault: every slot and bank gate has its test enable high, and
       every code now names a state that returns to IDLE.
     - ``make check-scan`` on the ECO's final netlist.
   * - E9
     - A fault in each of the 16 memories, found on the first and on the
       last read of its march. The collar needs three edges after group
       0's last read, and the switch gives it eight.
     - none
     - No fault. A switch of two cycles missed the last-read faults of
       group 0, so the check is not empty.
     - Fault cases mbist-fail-group0 and mbist-fail-group1 of
       ``make check-sram-faults-eco1``, and ``+test=mbist +sram_fault=1``.
   * - E10
     - A stale compare or capture when a group's clock starts again.
     - none
     - No fault: group 1 stops after the clear with its pipeline empty,
       restarts with its strobes low, and group 0 stops only after its
       pipeline drained.
     - ``+test=mbist``.
   * - E11
     - The new test time against the interface's bound of 2 x 10 x 256 +
       40 = 5,160 cycles.
     - none
     - No fault: 5,146 cycles from the pin, about 5,155 from a CONTROL
       write's setup phase. The margin for a CONTROL start is small.
     - ``+test=mbist`` fails above the bound.
   * - E12
     - Timing of the new paths: the group select into all 16 SRAM
       enables and ``bist_clock`` into 14 unit gates across the die.
     - medium
     - Not judged by the review. The ECO stage buffers and sizes the new
       cones; its first runs missed setup by up to 14 ns (runs eco1-01 to
       eco1-05 in runs/).
     - The sign-off's slack check on the ECO's layout.
   * - G1
     - Skew over every flop and SRAM clock pin at eight slots. The plan
       splits the 0.6 ns into 0.35 ns among flops and the 0.25 ns SRAM
       lead, with nothing left over, and the post-CTS step leaves any lead
       from 0.17 to 0.33 ns alone. Release 1.2's earliest flop lies at
       slot 1's stack, and the derivative's first tree already has
       0.359 ns among flops. Where the earliest flops are an SRAM's
       capture flops the total is 0.359 + 0.25 = 0.61 ns, and up to
       0.69 ns at the edge of the lead window.
     - medium
     - Fixed. The post-CTS step takes a skew budget from the
       derivative's flow (0.55 ns) and refuses a tap, or keeps no SRAM
       where it is, that puts an SRAM clock more than that before the
       latest flop. Confirmed by the first pass (flop skew 0.340 ns,
       0.603 ns over flops and SRAM clock pins, ras8-02). With the
       closure's tree the routed skew is 0.473 ns over every sink and
       0.276 ns among the flops at the slow corner (ras8-05).
     - ``make check-clock-tree`` on the routed ``gilia_ras8`` (both
       corners, flops and SRAM clock pins), failing in ras8-02.
   * - G2
     - The four quarter buffers feed four subtrees, and the plan balances
       skew only within each quarter. The east quarters hold about three
       slots each (about 9,600 registers at 3,053 a slot), the west ones
       about one slot with the banks and the control region (about
       5,000). One tree level more on one side is about 0.24 ns (the
       1.184 ns of five leaf buffers), which on top of 0.35 ns within a
       quarter breaks the flop budget. It also falls on the return from
       bank 6 (south-west quarter) to slot 3 (north-east), planned at
       -0.2 to -0.4 ns before repair.
     - medium
     - Confirmed, and the quarter level dropped. Built and measured at
       the clock-tree stage, the quarters' flop skew stayed at 0.31 to
       0.38 ns and their latest flop at 2.93 to 3.01 ns, because the
       builder grew each quarter's tree from the centre of its loads and
       the loads were uneven (7, 4, 61 and 3). The builder's own tree
       with wider clusters and no ``sg13g2_buf_2`` gave 2.646 ns and
       0.174 ns (ras8-04). ``scripts/clock_levels.tcl`` reports the
       earliest and latest sink of each core quarter.
     - ``make check-clock-tree`` on the routed ``gilia_ras8``, and the
       clock levels per quarter on its clock-tree database.
   * - G3
     - The south-west quarter centre, (804.7, 536.8) um in the core, lies
       on bank 6 (x 40 to 824.5, y 418.8 to 537.6), and the 10 um gap
       above that bank takes no cells. The nearest legal site is in the
       strip at x = 844.5 um or beyond, so that leg is at least 40 um
       longer than the others, and the four legs are not equal by
       construction.
     - low
     - Confirmed and moot. The trial hook moved a centre on a keep-out
       along the diagonal that keeps its distance to the root (the
       south-west buffer went to (854.4, 510.3) um, 1,339.7 um from the
       root, the others 1,341 to 1,347 um) and refused a buffer
       legalized onto a keep-out. The quarter level is not used (G2,
       ras8-04).
     - Layout check of the derivative's clock-tree database (sites and leg
       lengths of the four buffers), and the sign-off's skew check.
   * - G4
     - The east end of the channel of banks 0 and 1. The plan counts 248
       signals on 368 tracks there (67%), but its own global route of the
       derivative puts the tightest spot of the die, at 116% of what
       detailed routing can fill, at that very place, above the 112% at
       which the release routed clean. The count misses much of what
       fills the spot, and the drop fallback (Metal5 straps every 13
       rows) takes about 12 more tracks from that channel.
     - medium
     - Open. Recount the channel from the global route before the
       fallback is chosen. The derivative's control region is 607 um high
       against the release's 399 um, so the bank column can take taller
       channels (20 um more in each of the four costs 80 um) and move up
       toward the strip's mid-height, which also shortens the fetch to
       banks 6 and 7.
     - The flow's route gate on the derivative: its first route ended
       with no router violation at 1,146 global-route edges short, the
       tightest at this channel (ras8-01). With the fallback straps of
       the drop fix (every 14 rows) the global route is 1,562 edges
       short, the tightest spot here at 123%, and detailed routing still
       ends with no violation (ras8-06). The recount from that global
       route (ras8-07) found 327 nets across the channel's east end: 167
       of banks 0 and 1, which the channel is there to carry, and 47 of
       banks 2 and 3, whose arbitration logic, about a third of each
       bank's cells, the placer put at that end. A placement region per
       bank channel, or the taller channels above, would remove them;
       neither was built, and this stays open.
   * - G5
     - MBIST paths on the larger die. The bus register in the control
       region drives the strobes and address of stack 7 in the
       south-east corner, about 4.3 mm away, in one cycle into ``A_MEN``
       (0.447 ns setup, SRAM clock 0.25 ns early). ``bist_clock`` reaches
       the gates of slots 3 and 7 over about 3.8 mm into latch enables
       whose clock leads the flops by 0.8 to 1.9 ns. Both are longer than
       the 3.9 mm return that the plan treats as its longest path, and
       neither is budgeted. At the 1.84 ns a millimetre of the release's
       unrepaired return, the strobe path is about 3 ns short of its
       4.97 ns. The release's versions missed by up to 14 ns in the ECO's
       first runs.
     - medium
     - Timed, not budgeted apart. The sign-off times these paths on
       every routed layout, and none misses; no separate budget was
       written and no stage was added. If repair ever leaves them short, register
       the MBIST bus and the group select once more in each slot row. The
       switch's eight cycles cover one more stage, since the collar needs
       three edges, and the test stays at 5,146 cycles.
     - The sign-off's slack check on the routed ``gilia_ras8``, which
       passed 42 of 42 items in ras8-02, ras8-05 and ras8-06 with no
       extra stage, and
       ``+test=mbist`` with and without ``+sram_fault=1`` if a stage is
       ever added.
   * - G6
     - Two of the derivative's changes touch the release's own files.
       ``scripts/power_taps.py`` must take the moved taps from the
       configuration, and keeping the crossbar's multiplexers in the strip
       needs a synthesis setting. By the plan's own rule a change to a
       script that both builds use reruns release 1.1 and the ECO, while
       the plan puts every derivative change in hooks that only its own
       configuration names.
     - low
     - Done. The crossbar's hierarchy is kept by an attribute in the
       derivative's patch. ``scripts/power_taps.py`` takes the tap points
       as an option, and the other shared scripts that the closure
       changed (synthesis, the post-CTS step, the grid) act as before
       unless the derivative's configuration sets their variables. Clean
       builds gave release 1.1's and 1.2's final DEFs byte for byte after
       each such change (runs rebuild-01 to rebuild-03).
     - Runs rebuild-01, rebuild-02 and rebuild-03.
   * - G7
     - The ``res_`` link at eight slots. The last packet of a grid-style
       die costs 3 + w = 7.95 cycles, so w is about 5 words, and six such
       packets make about 30 words a die. At the measured die every
       30.95 cycles the link, one word a cycle, is about 96% busy (82% at
       six slots), so the plan's statement that it is not the limit no
       longer holds. Slots that wait on their previous packet may be the
       14% more cycles a die that the plan has not broken down. Then not
       every slot searches in the full-load window, and the power on which
       the drop is signed off comes out low.
     - low
     - Not confirmed. ``+test=workload`` prints the link's load: a word
       leaves in 67.21% of the window's cycles, because a die sends 20.8
       words, not 30. The result arbiter is 87.6% busy and slots spend
       about 31 of 248 cycles a die waiting on the result path, counted by
       a monitor outside the bench (ras8-bench-02). Every slot holds a
       die throughout the window, so the window stays. The specification
       says so under the derivative's throughput.
     - ``+test=workload`` on ``gilia_ras8``.
   * - G8
     - ``SLOT_ENABLE`` written with 0x100 in mid-traffic. Gilia-RAS
       interface refuses only a write of 0 and ignores the unlisted bits,
       so the register takes 0x00. No slot starts a new die, the store
       fills, and ``rec_ready`` stays low until the register is written
       again. The same holds at six slots with 0x40.
     - low
     - The RTL already refuses, with ``pslverr``, every write whose bits
       SLOTS-1:0 are all 0, and Gilia-RAS interface now says so. The
       derivative's testbench adds such a write.
     - ``+test=enable`` on ``gilia_ras8`` writes 0x100 in mid-traffic
       and expects ``pslverr`` and the register unchanged. It passes, and
       it failed on a copy whose register compared the whole word with 0.
       The release's frozen testbench writes 0 only.
   * - D1
     - The skew budget of the SRAM taps checks only a tap that the step
       makes. An SRAM whose lead is already within 0.25 +- 0.08 ns is
       kept, and with capture flops 0.30 ns before the latest flop a lead
       of 0.33 ns puts its clock 0.63 ns before that flop. Where the
       budget binds, no stretch of the tree may meet both it and the
       tolerance, and the change did not say what the step does then.
     - medium
     - Fixed. A kept SRAM must meet the budget as well as the tolerance.
       Where no tap meets both, the step keeps the nearest lead that it
       found and warns (FLW-922), and the clock-tree check, which holds
       the skew over every flop and SRAM clock pin to 0.6 ns, decides.
       The specification says so.
     - The post-CTS log of ras8-05 (no warning) and ``make
       check-clock-tree`` on the routed layout.
   * - D2
     - The insertion of 2.646 ns and the flop skew of 0.174 ns are
       clock-tree-stage figures. From that stage to the routed layout
       the first pass grew by 0.20 ns, so the routed tree could reach
       2.80 to 2.95 ns, and the change dropped the quarter level without
       a fallback or a skew figure that counts the SRAM clock pins.
     - medium
     - Not confirmed. The routed layout of ras8-05 measured 2.654 ns of
       insertion, 0.473 ns of skew over flops and SRAM clock pins and
       0.276 ns among the flops at the slow corner, and 1.161, 0.233 and
       0.141 ns at the fast corner.
     - ``make check-clock-tree`` on the routed ``gilia_ras8``.
   * - D3
     - The change edits scripts that the releases use
       (``flow/post_cts.tcl``, ``scripts/power_taps.py``, and later
       ``flow/pdn.tcl``), so by the specification's own rule release 1.1
       and the ECO must be rebuilt and compared.
     - medium
     - Done. Each shared script keeps the release's behaviour unless the
       derivative's configuration sets its variable, and clean builds
       gave release 1.1's and 1.2's final DEFs byte for byte (run
       rebuild-02 after the clock and tap changes, rebuild-03 after the
       grid change).
     - Runs rebuild-02 and rebuild-03.
   * - D4
     - The tap crossings handed to the chip had no stated origin. Read
       from the core's corner instead of the die's, a TopVia2 lands
       10.08 um off, on no strap, and the centre taps had no x.
     - medium
     - Fixed. The specification and the integration notes give all ten
       crossings in micrometres from the die's south-west corner, the
       origin of the hand-off LEF.
     - ``make check-taps``, which holds the sign-off's taps to the
       planned crossings on the layout.
   * - D5
     - The 1.3% estimate for the moved taps used the method that read 8
       to 11% low on the first pass. Corrected, it gives 1.44 to 1.51%,
       at or over the 1.45% trigger of the denser Metal5 straps, and the
       chip was asked for vias before any ir run with the moved taps.
     - low
     - Confirmed, and worse. The moved taps gave 1.64% and 1.71% at full
       load and pushed MBIST to 2.07% (ras8-05). The derivative now has
       Metal5 spreading straps every 14 rows and its west taps back at
       the quarter points, and drops 1.47% and 1.49% at full load
       (ras8-06).
     - The sign-off's ir check of ``gilia_ras8`` and its MBIST and scan
       shift variants.
   * - D6
     - The Risks section still gave about 2.7 ns and said the plan rested
       on the quarter buffers, which the change dropped.
     - low
     - Fixed. The risks give the trials of ras8-04 and the routed figure
       of ras8-05.
     - Reading of the specification.
   * - D7
     - The top module's rename changes the derivative's RTL after its
       freeze, and its aim, one chip library holding both releases, was
       not shown, since the derivative keeps the crossbar's hierarchy in
       synthesis.
     - low
     - The reason is the chip library: the GDS, LEF, Liberty cell and
       netlist module of both levels were named ``gilia_ras``. The
       hand-off netlist is flat, one module named ``gilia_ras8``, so no
       other module name reaches the chip. The synthesized netlist of the
       renamed copy differs from the one before only in its module line,
       and it is proved equal to its RTL.
     - ``make check-handoff-ras8`` (one cell named ``gilia_ras8`` in each
       model, the LEF's macro and the netlist's module).
   * - X1
     - With ``BUDGET`` at 255, ``SLOT_ENABLE`` and then ``BUDGET`` 0 are
       written while ``rst_n`` is low. The first word is copied into the
       core during the reset, and the second waits for its acknowledge,
       which came only once the reset had ended. A die offered as
       ``rst_n`` rises ran under the old budget and was preempted 0 times
       where 3 were due.
     - medium
     - The command crossing acknowledges a word without the ``CONTROL``
       bit as soon as the core's copy holds it, during the core's reset
       too, so settings written in a reset follow one another. A
       ``CONTROL`` word still waits, and settings behind it take effect
       once the core has taken it (Gilia-RAS interface, Resets).
     - reset run, settings written in three orders during a core reset
       (two of them fail without the fix); review bench case ``settings``
   * - X2
     - Both resets low at once (``presetn``, then ``rst_n`` about 950 ns
       later, or ``rst_n`` while ``pclk`` is stopped after ``presetn``)
       clear an event word that had not yet set its ``IRQ_STATUS`` bit,
       which the interface did not say.
     - low
     - Documented: while both domains are in reset the handshakes return
       to their reset state and lose what they hold, and with ``pclk``
       stopped the APB domain stays in reset (Gilia-RAS interface,
       Resets).
     - review bench cases ``events_apb_first`` and ``events_pclk_stopped``
   * - X3
     - After scan test the crossings hold whatever was shifted in. A reset
       of one domain alone no longer clears them, so a shifted-in
       ``CONTROL`` word started a test and a shifted-in event word set
       ``IRQ_STATUS`` bits.
     - medium
     - Documented: both resets must be low together at power-up and after
       scan test (Gilia-RAS design, Clock and reset logic; integration
       notes, What the chip provides).
     - review bench cases ``scan`` and ``scan_apb_first`` (state forced)
   * - X4
     - A ``CONTROL`` write during a 20 us core reset: ``bist_done`` came
       8,344 cycles after the word was sent, against 5,160 from the send,
       and ``STATUS`` read 0x11 after the reset, against 0x10.
     - low
     - Documented: the test time counts from the end of the core reset
       that the request waited for, and ``STATUS`` reads 0x11 then.
     - reset run, ``CONTROL`` then settings during a core reset (bist_done
       within 5,166 cycles of the release); review bench case ``control``
   * - X5
     - ``rst_n`` falls within the setup and hold window of the edge that
       answers a read. The answer can load torn while the acknowledge
       toggles, and the read completed without ``pslverr``.
     - low
     - The answer carries a flag, ``read_answered``, that the core reset
       clears. The APB side takes it one cycle before it judges it and
       ends the read with ``pslverr`` when it is clear, which costs one
       ``pclk`` cycle a read.
     - none in simulation, which cannot place an edge in a flop's
       window; the argument is in run cross-01
