ras8-bench-02: tests for the derivative's survivors, and the result link at eight slots
=======================================================================================

The function run of ras8-01 left four mutants of ``gilia_ras8`` standing.
Two new checks in the derivative's testbench now catch two of them. Both
read the design through the SRAM models, as the SRAM checks of bench-01
do, so they stay in force in the sign-off's mutant runs, which leave the
RTL's assertions out, and need nothing that gate simulation lacks. The
other two survivors change no port value and no SRAM pin in simulation.
A check that sees them has to look inside the design, and the sign-off's
design check refuses a bench that does, so they stay listed.

The testbench changes are in the tb part of ``derivative/gilia_ras8.patch``
(commits 4db8a3d and e208796). ``tb/`` and the patch's RTL part are
unchanged.

Survivors
---------

The numbers and changes below are from the sign-off's report of the
function run on commit e208796 (``--only lock,design,bench,coverage,mutants``
on 4 threads), which drew the same mutants as ras8-01.

======  ========================  ====  ====================================  ========
mutant  file                      line  change                                now
======  ========================  ====  ====================================  ========
10      ``gilia_clock_gate.sv``   9     ``clk`` inverted at the ``CLK`` pin   survives
                                        of the gate of cache entry 58,
                                        slot 6
25      ``gilia_sync.sv``         13    ``u_mbist.u_start_sync.stage1``       survives
                                        never reset
91      ``gilia_ingest.sv``       341   ``store_continue`` stuck at 1 as the  caught
                                        condition of ``continued_estimate``
102     ``gilia_slot_search.sv``  482   ``stack_read_data[4]`` inverted in    caught
                                        ``top_open_next``, slot 0
======  ========================  ====  ====================================  ========

The new checks
--------------

``context entries`` compares every write of the die-context table with the
reference model. A close must write the die's number, its count of stored
records, its status, its place in the store and the cost estimate of
Gilia-RAS interface, Scheduling and preemption, taken over the stored
records, with preemptions, slot and frame at 0. The model now computes
that estimate when it closes a die. A save must keep these fields and set
the preemptions to the die's saves so far.

``stack headers`` reads the last two words of every saved search header on
the stack SRAM: the status word, which holds the depth, and the word of
open levels. The top level's flag in the second word must be set exactly
when the level at that depth is open. This restates the RTL's assertion
``top_open_current`` at the SRAM pins.

Per mutant
----------

Mutant 91 adds the estimate step of records that ingest does not store,
which changes the estimate of overflowed dies and of dies closed by a
stream error. Those dies run no search, so no port shows it (mutants-02),
but their context entry does. In the sign-off's mutant run the
backpressure run fails on it::

    BENCH FAIL: 3 errors, first: context entries: context table write of word 31: close of die 31 writes estimate 672, status 2, count 64, place 4, 0 preemptions, slot 0, frame 0; expected estimate 640, status 2, count 64, place 4 and zeros

Mutant 102 restores the top level's flag inverted on a resume. A pop reads
the flag only with a valid top mask, which a resume clears, so no port
shows it (mutants-02). When the search is saved again before a push, a
pop or a repair sets the flag afresh, the wrong flag is written into the
new header. Under ``BUDGET`` 0 a resumed search is saved again at its
first ``MATCH`` or ``POP``, before any of these, and the backpressure run
with its random budgets reaches the case too::

    BENCH FAIL: 2 errors, first: stack headers: stack of slot 0: search saved in frame 0 with the top level closed, at depth 1 with open levels 0001

Mutant 10 opens the gate's latch while ``clk`` is high, so cache entry 58
loads on the falling edge of the cycle that writes it, half a cycle early
and with the same record. Until the next rising edge the entry's type is
still 3 (no fail) from the clear at the start of the load, and every
comparator output that a register takes at that edge is masked by the
type. From then on the entry is the same as without the mutant. By this
reasoning the search, the stacks and the results can't change in
zero-delay simulation, and the runs below agree with it.

Mutant 25 lets the first stage follow ``bist_start`` during the core
reset. As mutants-02 found on six slots, the ``settle`` count of
``gilia_mbist`` keeps every start off until both versions of the
synchronizer agree again, so nothing outside the controller changes.

How the mutants were run
------------------------

Each mutant was written by hand into a copy of the derivative's patched
RTL in the build folder, never into ``rtl/`` or the patch, with the RTL's
assertions taken out as in the sign-off's mutant runs. Mutants 10 and 102
were put in every slot, because the modules have no slot number, which only
widens them. The testbench of commit e208796 ran its twelve runs on each
copy through ``signoff run --only bench`` with a configuration that names
the copy. All twelve passed on the unmodified copy. On mutant 91 the
errors and backpressure runs failed with ``context entries`` messages, and
on mutant 102 the budget, enable, errors, backpressure and slots runs
failed with ``stack headers`` messages. All twelve passed on mutants 10
and 25.

To see where mutants 10 and 25 show at all, a probe copy of the
testbench was given a monitor that looks inside the design. On mutant 25
the first stage held 1 during the core reset in 9 cycles of the mbist run,
and on mutant 10 an entry changed between rising edges in five of the
seven runs probed (488 times in the slots run). Neither happened on the
unmodified copy. Such a monitor can't go into the testbench. The design
check fails on it::

    fail bench/inside: 1 places where the bench reaches inside the design: .../tb/gilia_ras_tb.sv:2102 bind gilia_sync

A hierarchical reference into ``dut`` fails the same way. Besides, the
mutant runs simulate a flattened netlist of the whole design in one
module, where a bound checker finds no instance to bind to, and gate
simulation runs the same bench on the synthesized netlist.

Result link at eight slots
--------------------------

The workload run now prints the load of the ``res_`` link over its
full-load window, whose definition is unchanged. It is a plain log line
and not a ``FIGURE``, so that it does not become a sign-off figure that
``runs/signoff.csv`` does not record. In the function run on commit
e208796 the window ran from retirement 18 to 58, from 15,597 to 23,334 ns,
with 25 to 10 dies resident and a die every 30.95 cycles::

    result link in the full-load window: res_valid high in 67.21% of 1238 cycles, a word taken in 67.21%

The cycles that slots wait for a result grant need ``result_request`` and
``result_grant`` at the top level, which the bench can't read. They were
counted by the probe monitor in the same window on the unmodified copy
(both with and without the RTL's assertions, with the same counts). A slot
waits while its packet unit holds ``result_request`` without
``result_grant``. The search can go on with the next region meanwhile, so
the table also gives the waits that stop a slot: a finished search waiting
for its last packet's grant, and a pop that waits for the previous packet
(``pop_allowed`` low), which covers that packet's sending as well.

===================================================  ===================
figure (8 slots, 1,238 cycles, 40 die intervals)     value
===================================================  ===================
``res_valid`` high                                   832 cycles, 67.21%
word taken (``res_valid`` and ``res_ready``)         832 cycles, 67.21%
words a die                                          20.8
packets granted                                      250, 6.25 a die
result arbiter receiving a packet                    1,084 cycles, 87.56%
cycles in which some slot waits for a grant          907, 73.3%
slot cycles waiting for a grant                      2,224 of 9,904
                                                     (22.5%), 55.6 a die
of these, a finished search waiting for its last     405, 10.1 a die
packet
slot cycles of pops held for the previous packet     841, 21.0 a die
slot cycles with a die                               9,599 (96.9%)
slot cycles loading records                          2,556 (25.8%)
longest stretch without a die, each slot             7 to 11 cycles
===================================================  ===================

The link does not bind. A die sends 20.8 words in the window, not about
30, so the link carries a word in two cycles of three. The result
arbiter is busier, because a packet of w words holds it for w + 1 cycles,
the first of them between the grant and the first word. Every slot holds
a die throughout the window, apart from the gaps of 7 to 11 cycles between
one die and the next. About a quarter of its cycles go to loading, and
about 31 of the 248 slot cycles a die are spent waiting on the result path
(last-packet grants and held pops).

Results
-------

=========================  =========================  =========================
figure                     commit eaa853a             commit e208796
=========================  =========================  =========================
all modules, caught        28 of 30 (93.3%)           28 of 30 (93.3%)
control logic, caught      18 of 20 (90.0%)           20 of 20 (100%)
survivors                  10, 25, 91, 102            10, 25
line coverage              99.60%                     99.60%
branch coverage            99.21%                     99.21%
bench runs                 12 of 12 pass              12 of 12 pass
mutant check               791 s                      591 s
=========================  =========================  =========================

Both columns are the same function run, each in its own output folder.
The bench figures were the same in both, among them a die every 30.95
cycles, 49.96 cycles ingest-bound and MBIST in 5,146 cycles.

Open
----

* Mutants 10 and 25 survive, and no check within the sign-off's rules for
  the testbench reaches them. The bars are met without them.
* The grant waits and the slot activity come from a probe that is not part
  of the project and can't be repeated from it. The bench prints only the
  link's figures.
* Gate simulation was not run with the new checks. They read only the
  SRAM models, which gate simulation uses as well.
* Finding G7 of Gilia-RAS design review is not closed here.
