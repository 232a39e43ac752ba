mutants-02: directed checks for the survivors of mutants-01
===========================================================

The five survivors of mutants-01 had been left standing on reasoning alone.
We tried to reach each of them from the ports with the directed stimulus
that its reasoning points at, and compared what the ports show with and
without the mutant. None of the five changed a single port value under that
stimulus, so none got a check that fails on it. One new check was added on
the way, for MBIST starts around the core reset, and it fails on a
controller without the settle count. No proof was run beyond the
sign-off's own, which again did not decide the five, so they are not
proved.

The RTL changes since mutants-01 (the clock gates of power-01) renumbered
the draw. Today's numbers come from ``--only lock,design,bench,mutants`` on
commit 065a9e1, matched by file, line and change:

==========  =====  =========================  ====  ==========================================
mutants-01  today  file                       line  change
==========  =====  =========================  ====  ==========================================
24          25     ``gilia_sync.sv``          13    ``u_mbist.u_start_sync.stage1`` never reset
90          90     ``gilia_ingest.sv``        341   ``store_continue`` stuck at 1 as the
                                                    condition of ``continued_estimate``
97          98     ``gilia_slot_search.sv``   482   ``stack_read_data[4]`` inverted in
                                                    ``top_open_next``, slot 0
100         101    ``gilia_slot_search.sv``   317   ``used + 1 < best_cost`` stuck at 1 in
                                                    ``rows_room``, slot 1
105         106    ``gilia_slot_tracker.sv``  243   constant of ``saved_finishes[e] + 1``
                                                    inverted to 0, slot 1's tracker
==========  =====  =========================  ====  ==========================================

The draw's other survivor over all modules, 19, is the one that power-01
records, and it is not treated here. The SRAM access checks of bench-01
catch it, and the closing run route-07 counts it caught (29 of 30).

How the mutants were run
------------------------

Each mutant was written by hand into a copy of rtl/ in the work folder
(/var/cache/gilia_ras/h-mut/probe), never into rtl/. Mutants 98, 101 and
106 were put in every slot rather than in one, which only widens them. The
RTL's assertions were taken out of the copies, as the sign-off's mutant
runs leave them out. Each copy counts, in simulation only, the cycles in
which the mutated value differs from the original one and the cycles in
which that difference reaches the logic that it feeds. The testbench was
built on each copy with a bound monitor that prints every port value at
every edge of ``clk`` and ``pclk`` (``rec_ready``, ``res_*``,
``bist_done``, ``bist_fail``, ``prdata``, ``pready``, ``pslverr``,
``irq``), and these port traces were compared line by line with those of
the unmodified RTL. The probe files stay in the work folder and are not
part of the project, because they look inside the design.

Every one of the twelve bench runs of commit 065a9e1 gave the same port
trace with each of the five mutants as without, and passed, and so did the
mbist run with the new check below for mutant 25. Three directed runs were
added in the probe copy of the testbench only:

* ``probe_status``: one slot, ``BUDGET`` 1 and 2, results held back while
  a little more than a result buffer's worth of typical dies goes ahead,
  then dies of 100 and 200 row lines (overflow), a die closed by a stream
  error on a column-line record, a heavy and a typical die, with the
  results released after 200 to 3,000 cycles more. ``PREEMPTIONS`` was read
  around each group.
* ``probe_slot0`` and ``probe_slot1``: that slot alone under ``BUDGET`` 0
  to 3, each time five heavy, full-diagonal and mixed dies, six clean dies
  and four heavy dies, so that three saved searches pile up and resume
  many times (82 preemptions in each run).

All three passed. The two slot runs gave the same port trace with mutants
90, 98, 101 and 106, and ``probe_status`` with mutant 90, which is the one
that it aims at.

Per mutant
----------

Mutant 25 (``bist_start`` synchronizer's first stage without reset). The
new check below drives the pin at every half-cycle phase across the core
reset release. The first stage then differed from the reset value in 21
cycles of the mbist run, and the port trace stayed the same. The
difference lives only in the cycles before and just after the release.
The synchronized pin carries it in the first cycle after the release and
the ``pin_seen`` flop in the second, while the ``settle`` count keeps every
start off until the third, when both copies agree again.

Mutant 90 (estimate step added for records that ingest does not store).
The bench's errors run closed 4,112 dies with another estimate than the
original one (the stream-error closes of the counter-wrap stream and the
overflowed dies), and ``probe_status`` 16. Only overflow and protocol-error
dies get another estimate, and their runs write one status packet without
a search. A preempt that reaches such a run is never taken, because a save
starts only at a MATCH or a POP, and the next start clears it. Note that
no preempt reached a status-packet run in either design during
``probe_status`` (counted in the slot of each copy), so holding the results
back did not keep such a run waiting past its budget. The preempt path of
this mutant therefore rests on the reasoning above.

Mutant 98 (``top_open`` restored inverted on a resume). Slot 0 resumed 60
searches in the budget run and 82 in ``probe_slot0``, and ``top_open`` was
wrong in 263 cycles there, but never in a cycle where a pop reads it. A
pop reads the flag only together with a valid top-level mask, which a
resume clears. A push sets the flag afresh as it makes the mask valid, and
a refill comes only after a slow pop, which sets the flag afresh too. With the RTL's assertions kept, its
``top_open_current`` assertion fails on it in the budget run (slot 0, at
3,122 ns), but that is inside the design and no port shows it.

Mutant 101 (``rows_room`` without its bound). ``rows_room`` differed from
the original in 335 cycles of ``probe_slot1`` and in thousands across the
bench runs, but in none of 6,628 DECIDE cycles of slot 1, the only state
that reads it. Every way into DECIDE keeps spares used plus one below the
best cost: a region starts at 0 and 9, a branch is entered only with room
for two more spares unless it repairs at once, a pop returns only to a
level that the bound leaves open, and a resume restores one of these.

Mutant 106 (third saved search's finish count stopped). Slot 1 held three
saved searches for 522 cycles of ``probe_slot1``, and no die finished on
it in any of them. A slot with three saved searches resumes the oldest at
its next start, so the third entry never counts a finish before it moves
down the list with a count of 0.

The new check
-------------

The mbist run now ends with ``start_across_reset``. The core reset pin is
pulsed 19 times, and ``bist_start`` rises each time at another half-cycle
phase, from two cycles before the pin rises to seven cycles after it, and
stays high past the release. The check reads only ``rec_ready``,
``bist_done`` and ``bist_fail``. A pin high at the release must start
nothing. A rise 12 half cycles or more after it must start exactly one
test, which passes. Between the two, tests must start from one phase on.
On the unmodified RTL the first phase that starts a test is 5 half cycles
after the release::

    bist_start across the core reset: tests from a rise 5 half cycles after it

It does not catch mutant 25, as explained above. To see it fail, the
``settle`` count of ``gilia_mbist`` was reset to 3 in a copy of the RTL, so
that a pin already high starts a test. The run then failed::

    BENCH FAIL: 4 errors, first: bist_start high 4 half cycles before the core reset ended started MBIST

Results
-------

``make bench`` (the function checks with coverage and mutants, on 4
threads) ran on commit 8341f3a, with every run passing and no mutant on.

=====================  ===============  ===============
figure                 commit 065a9e1   commit 8341f3a
=====================  ===============  ===============
all modules, caught    28 of 30         28 of 30
control logic, caught  16 of 20         16 of 20
line coverage          not run          99.26%
branch coverage        not run          99.08%
bench runs together    8.1 s            10.8 s
=====================  ===============  ===============

The bench times are the simulator's wall times of the twelve runs added
up, from the sign-off's bench logs. The mbist run now takes 2.2 s
instead of 0.6 s, and the whole ``make bench`` took about 13 minutes,
11 of them in the mutant check.

Open
----

* The five survivors stand, on the reasoning and the probe runs above, and
  none is proved. The bars are met without them.
* The RTL's own assertions catch mutant 98, but the mutant runs leave them
  out.
* The probe did not bring a preempt to a status-packet run, so mutant 90's
  budget path was not exercised.
* The probe runs are not kept in the project and can't be repeated from
  it.
