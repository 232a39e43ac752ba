mutants-01: survivors of the mutant draw
========================================

The sign-off's function checks (``--only lock,design,bench,mutants``) ran
on the bench of commit 8f630e7 and left seven mutants alive out of the 30
of all modules and the 20 of control logic. Both bars were met, but each
survivor was traced to the behaviour that it changes. Two of them change
what the ports show and now fail a bench run. Five change nothing that an
output shows, by the reasoning below, and stay survivors. No proof was run
for them beyond the sign-off's own, which did not decide them.

Then ``--only lock,design,bench,coverage,mutants`` ran on commit 4ec9a65,
with every bench run passing and no mutant on.

=====================  ===============  ===============
figure                 commit 8f630e7   commit 4ec9a65
=====================  ===============  ===============
all modules, caught    27 of 30         29 of 30
control logic, caught  16 of 20         16 of 20
line coverage          not run          99.26%
branch coverage        not run          99.07%
bench runs together    9.2 s            9.4 s
=====================  ===============  ===============

The bench times are the simulators' wall times of the twelve runs added up,
from the sign-off's bench logs.

Caught now
----------

Mutant 14 (``gilia_ingest.sv`` line 316) adds 9 quarters instead of 8 for a
line-fail record that is not the first of its die, so E and the budget grow
by 4 x ``BUDGET`` / 4 cycles for each such record. The ``budget`` run now
times a die of three diagonal regions and 4, 7 or 10 row lines from the
ports, against a die of forced-path regions whose cost follows from the
slot's cycle table, and checks that the die is preempted under a factor
whose budget ends at least 16 cycles before its run and not under one that
ends at least 16 cycles after. With the mutant the die was not preempted::

    die 242 with E 316 not preempted under factor 24, budget 1896 cycles for a run of about 1929

Mutant 29 (``gilia_slot_search.sv`` line 413) enters a column branch that
does not repair at once even when the bound leaves room for only one more
spare. No result changes, since that branch can't beat the best repair,
but the slot spends a SELECT, MATCH, COUNT and DECIDE on it. The ``slots``
run now sends each slot, alone, a die of seven forced-path regions and
checks that their headers leave 5 + 3 x 8 + 3 = 32 cycles apart. With the
mutant on slot 0 they left 36 cycles apart::

    slot 0 alone, forced paths: die 208 region 1 header 36 cycles after region 0, expected 32

The sign-off's own run of this mutant failed first in the ``budget`` run,
which also runs on slot 0. There the diagonal searches take longer with
the mutant, by more than the forced-path die that times them, and the die
was preempted under a factor meant to end after its run::

    die 243 with E 316 preempted under factor 30, budget 2370 cycles for a run of about 2321

Still alive
-----------

Mutant 24 leaves the first stage of the ``bist_start`` synchronizer
without reset. That stage follows the pin on the free clock during reset,
so it differs from the reset value only in the cycle before the reset ends,
and that value reaches the synchronized pin in the first cycle after it.
MBIST ignores the pin for three cycles after a reset (its ``settle``
count) while the pin's last value follows it, so by the time a rising edge
can start a test both copies of the pin agree again.

Mutant 90 lets ingest add the estimate step for records that it does not
store. That happens only for the records past the 64th of an overflowed
die and for the record that closes a die by a stream error. Both dies are
closed with overflow or protocol-error status, and a slot writes their one
packet without loading records or searching, so their estimate sets a
budget that nothing spends. A preempt that reaches such a run is never
taken, since a save starts only at a MATCH or a POP, and the next start
clears it.

Mutant 97 inverts the restored flag that the top waiting level is open
(``top_open``) when a search resumes on slot 0. The flag is used only to
decide a pop from the mask in flops, and only together with that mask
being valid. After a resume the mask is invalid until a push or a refill
after a pop from the SRAM, and both of those first set the flag afresh. A
save in between writes the inverted flag, which the next resume inverts
back. So no pop, result or timing changes. The RTL's own assertion
``top_open_current`` would fail on it, but the mutant runs leave the RTL's
assertions out, and the testbench does not look inside the design.

Mutant 100 drops the bound from ``rows_room`` in slot 1, leaving only the
check that a spare row is left. ``rows_room`` is used only in DECIDE, and
there the bound always holds: a child is entered only with room for two
more spares unless it repairs at once, a waiting level stays open only
while its spares plus two are below the best cost (the RTL's
``level_open_current`` assertion), a region starts with no spare and a
cost of 9, and a resume restores all of these. The term is redundant.

Mutant 105 stops the finish count of the third saved search of slot 1.
A slot that holds three saved searches resumes the oldest at its next
start, so no die finishes on it while the third entry is valid, and that
entry's count is 0 whenever it moves down the list. The count that the
four-finishes rule reads is never the mutated one.

These five are weaknesses of the mutant bars rather than of the bench, but
they are written down as survivors: no run fails on them, and only the
reasoning above says that none can.

Run mutants-02 later drove each of the five from the ports with directed
stimulus and compared every port value with and without the mutant. None
changed an output, and they stay survivors under their new numbers 25, 90,
98, 101 and 106.
