bench-01: SRAM accesses checked against the function
=====================================================

Every SRAM of the block sits behind ``gilia_sram``, which drives ``A_MEN``
as the OR of ``A_REN`` and ``A_WEN``. The SRAM models asserted
``!A_MEN || A_REN || A_WEN``, which that OR makes true in every cycle, so
the README's target "no SRAM enabled without an access" had no test that
could fail. A bank read with no request behind it, or a result-buffer read
in every cycle, would have passed.

We now count an access only where the function needs it: a read whose data
some unit takes, or a write that the function needs. Each model logs its
enabled cycles (address, read or write, and the word) into the package
``sram_activity`` beside it. The package ``sram_access_checks`` of the
testbench takes the log at every falling edge of ``clk`` and judges it
against what the ports show: the records accepted, the closes that the
reference model derives from them, the words taken at ``res_`` and the
retired dies. Nothing reaches into ``dut``. The models name themselves
with ``%m``, and the checks find a bank's number, the context table, a
slot's stack and the result buffer from those names and the word width.

Checks
------

Each check reports its first three messages under its own name and counts
the rest, so that one flood does not hide another check's message.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - what must hold
     - fault case that breaks it
   * - SRAM pins
     - ``A_MEN`` only with a read or a write, never both, none during core
       reset
     - pins-enable
   * - SRAM quiet
     - no SRAM enabled in the idle run, before the first stimulus, or in
       the 20 cycles after any run has drained
     - quiet-idle, quiet-drained
   * - store writes
     - each bank write is the next record that ingest stores, in the bank
       and entry that its index and the die's place give, and every
       accepted record that the stream rules store is written
     - store-writes
   * - store reads
     - a bank read hits a place that holds a closed die that was not closed
       with overflow or a protocol error, within its record count, and at retirement each record was read
       exactly once in each run of the die (one more than its saves)
     - store-reads
   * - load start
     - a bank read belongs to a die whose context was read for a start and
       not yet read for a save
     - store-read-unstarted
   * - context table
     - one write for each close and each save, a read for each start and
       each save, in that order, and a retired die's entry is running; a
       close is written within its bound after the die closes, and a save
       within its bound after its read (below)
     - context-read, context-close-late, context-save-late
   * - stacks
     - pushes write the two words of a level, in the frame that the search
       runs in; a mask is read only when a pop needs it (not while the slot
       still holds it in flops); saves write the 14 header words in the
       lowest free frame or the one the search was resumed from, restores
       read the oldest saved frame
     - stack-frame, stack-slow-pop
   * - result buffer
     - a read takes the oldest unread word, and at most five words (three
       in the prefetch queue, the skid and the output register) are read
       and not yet taken at the port
     - buffer-empty-late, buffer-read-ahead
   * - MBIST
     - in one test every word of every SRAM is read five times and written
       five times with all zeros or all ones, and each MBIST start gives
       one test
     - mbist-count
   * - (register check)
     - ``PREEMPTIONS`` equals the saves written to the context table
     - preemptions

The five words of read-ahead in the result buffer cover the example of a
read while the output register is full and ``res_ready`` low. Such a read
is legal while the prefetch queue has room, so the bound is on the words in
flight and not on the port's state.

Context-table timing
^^^^^^^^^^^^^^^^^^^^

The bounds come from the RTL's pipeline and are counted in edges at the
SRAM pins. A record accepted at the port reaches the processing register on
the next edge, ``close_valid`` on the one after, then the table's write
flop, and the SRAM writes on the fifth edge. A close by a record that
waited behind its die's first record is written one edge after that first
record reaches its bank, and a die of a single record is written on the
same edge as its record. So a close must be written by the later of
(record accepted + 5) and (first record stored + 1). A save is written four
edges after its context read, or five when a close takes the port in
``SAVE_WRITE`` and writes on the fourth.

Before the bounds were set, the twelve runs printed every lag under the
simulator:

==============================  ===========================================
lag                             count of writes
==============================  ===========================================
close, from record accepted     5: 1,427; 6: 5,170; 7: 4,170; 545: 2
close, from first record        0 or 1 in every case above 5
save, from its read             4: 484; 5: 4 (each behind a close)
==============================  ===========================================

A start only reads the table. The load that follows it can't start sooner
than seven edges after the read, but each nack of its first requests costs
six more, and the runs showed loads starting up to 67 edges after the read.
So the start has an order check (load start) and no cycle bound.

Fault cases
-----------

``make check-sram-faults`` (``scripts/sram_fault_cases.sh``) copies
``rtl/``, applies one patch of ``tests/cases/sram_faults`` and runs the
bench run that the case names through the simulator hook in ``tools/``. A
case passes when that run passes on the unchanged RTL and fails on the copy
with the case's message. All 15 passed on commit 0e17859 in 46 s, with
these first lines::

    PASS buffer-empty-late: result buffer: result buffer read of word 156 with no unread word
    PASS buffer-read-ahead: result buffer: result buffer read of word 5 with 6 words read and not yet taken at res_, room for 5
    PASS context-close-late: context table: context table write of word 36: close of die 36 written 18 cycles late
    PASS context-read: context table: die 16 retired with its context entry SAVING
    PASS context-save-late: context table: context table write of word 200: save of die 200 written 5 cycles after its read, expected 4 or one more behind a close
    PASS mbist-count: MBIST: bank 0 word 0 read 5 and written 6 times in one test, expected 5 and 5
    PASS pins-enable: SRAM pins: bank 0: A_MEN high in a cycle without a read or a write
    PASS preemptions: slot enable, PREEMPTIONS against the context saves: register 118 reads 00000120, expected 00000090 under mask 0000ffff
    PASS quiet-drained: SRAM quiet: bank 0 read of word 0 after example die drained
    PASS quiet-idle: SRAM quiet: result buffer read of word 0 in the idle run
    PASS stack-frame: stacks: stack of slot 0 write of word 112: search saved in frame 3, the lowest free frame is 0
    PASS stack-slow-pop: stacks: stack of slot 0 read of word 6: mask of level 3 read again with no push above it since
    PASS store-read-unstarted: load start: bank 4 read of word 12: die 1 has its context entry FREE, no slot was started on it
    PASS store-reads: store reads: bank 1 read of word 1: record 9 of die 16, which stored 9
    PASS store-writes: store writes: bank 0 write of word 0: 4ac8e354aa200000 as record 0, where record 0 of die 75, 4b04707a5c100000, was due

The case context-close-late is the mutant of the power-01 draw that
inverts the context table's ``port_busy``. The sequencer's clock gate then
shuts in the cycle after a close, and the close's write waits for the next
opening of that clock. power-01 reasoned that no output changes. The
write still lands late, and the close bound now reports it.

Sign-off
--------

``make bench`` ran on commit 59d91ac with the new checks in every run.

============================  ===================  ==================
figure                        power-01 (de41455)   bench-01 (59d91ac)
============================  ===================  ==================
bench runs                    12 pass              12 pass
all modules, caught           28 of 30             29 of 30
control logic, caught         16 of 20             16 of 20
line coverage                 99.26%               99.49%
branch coverage               99.08%               99.21%
============================  ===================  ==================

From the run's log::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 658 s

Mutant 19, which inverts ``port_busy``, is now caught by the quarter-load
run. The survivors are 25, 90, 98, 101 and 106, which are the bist_start
synchronizer's reset, the estimate of unstored records, the restored
``top_open`` flag, the ``rows_room`` bound and the third saved search's
finish count of mutants-01 under new numbers. None of them changes an SRAM
access, so the new checks can't see them. power-01's coverage was measured
on RTL without the renumbering of rtl-01, and the bench's stimulus is
unchanged, so we do not credit the new checks with the difference.

The simulators' wall times of the twelve runs add up to 8.1 s in this
run and 11.6 s in an earlier run of the same bench on a busier machine
(mutants-01: 9.4 s), well inside the sign-off's 40 s.

Not checked
-----------

* The checks' package first stood in ``tb/gilia_sram_checks.sv``. The
  sign-off's gatesim left that file out of its netlist benches, which then
  did not build (``Reference to 'sram_checker' before declaration``),
  while its RTL bench took it. The file name began with that of the
  design's module ``gilia_sram``, and once the file and package were
  renamed ``sram_access_checks`` the gatesim took it. Run alone on the
  layout of commit ea03aaa (``--only gatesim``, own output folder), it then
  passed 24 of 24 in 492 s, with the checks finding every model by its
  flattened name, for example in the workload run on the final netlist::

      SRAM accesses checked: 11520 bank reads, 11520 bank writes, 480 context, 8128 stack, 0 result buffer; 0 MBIST tests
* A push is checked for its frame, its level and its pair of words, but not
  against the search: a push that the search did not need would pass.
* Result-buffer writes are not counted against the words sent, because a
  word that passes the bypass never reaches the SRAM and the ports don't
  show which words did. Reads are matched to the words taken at the port
  by value, in order, which can end a word's count early when a bypassed
  word has the same value. That only loosens the read-ahead bound for a
  moment.
* A save's context read has no bound after its header is saved, because
  the sequencer serves saves and starts one at a time, and a start has no
  bound for its load (above).
* MBIST is checked by counts and data values, not by the order of March C-.
* Scan shift, in which the SRAMs may be accessed, is not simulated.
* Some messages have not been seen to fail on a fault: a read and a write
  at once, an access during core reset, records never written by the end
  of a run, and words left unread at the end of a run. The store-writes
  case breaks the store writes check with an extra write, not with a
  missing one.
