Gilia-RAS design
================

Gilia-RAS turns the fault records of up to 256 DRAM dies into spare row and
column assignments. Records arrive from the fail-capture block on the west
edge and are written, die by die, into a fail store of eight SRAM banks.
Solver slots each take one die at a time, load its records through a
crossbar, and search every region of the die for the repair that uses the
fewest of its four spare rows and four spare columns. A scheduler hands
closed dies to free slots in arrival order and preempts a search that runs
past its budget. Result packets leave on the east edge toward the host-link
block.

The block is one flat level, ``gilia_ras``, in IHP SG13G2 at 160 MHz. It
has ``SLOTS`` = 6 solver slots and 10 + ``SLOTS`` = 16 SRAMs. What the ports
and registers show is fixed in the document Gilia-RAS interface, and we
refer to its sections by title. Every figure here names the run that made
it, or is marked as an estimate when it comes from arithmetic in this
document. Runs with a name such as synth-01 have a record in the runs table,
and a bench run is a ``+test`` run of the top-level testbench. The measured
figures come from run route-05 unless another run is named, and the
values that they replaced are collected in the record plan-history. The
last section, Derivative gilia_ras8, plans the same function at eight slots.

The RTL described here is the frozen RTL of commit 0373772 with the
changes recorded since: the slot search's state vector numbered from 0
(rtl-01), the three clock gates of power-01 and, for release 1.2, MBIST
over two groups of memories, which the build applies as a patch to a copy
of the RTL. Release 1.1's layout implements the earlier form of MBIST, in
which every SRAM is tested at once, and release 1.2 is an ECO of that
routed layout. Run route-05 built the
frozen RTL on commit 8f630e7 and ended SIGNOFF OPEN, for the reasons in
its record, and its figures below describe that layout. The released
layout is that of run route-07 (commit 58c35a1), whose sign-off passed,
and the README's targets table and route-07's record give its figures. Its synthesis has 110,602
standard cells besides the 16 SRAMs, 22,952 of them registers, and by its
own layout estimate meets 6.25 ns with 0.31 ns to spare. The worst path
there is the context table's read into its capture flops. The final layout
has 100,290 cells with buffers and ties aside and 2.572 mm2 of cell area in
a die of 5.750 mm2. It meets setup by 0.128 ns at the slow corner and hold
by 0.075 ns at the fast corner.

Data flow
---------

A die goes through the block in four steps.

#. Ingest checks each record against the stream rules, takes a free
   resident index p (0 to 31) from the scheduler when the die opens, and
   writes record i to bank i mod 8 at entry 8p + i/8. It counts the records,
   the regions with a fail and the line-fail records as they pass.
#. The record with ``last`` closes the die. Ingest hands the scheduler the
   die, its resident index, record count, status and cost estimate, and the
   scheduler marks the die resident and writes its entry in the die-context
   table.
#. When a slot is free, the scheduler starts the oldest waiting die there
   or resumes a saved search. The slot fetches the die's records through the
   crossbar, one request a cycle, drops exact repeats while loading, and
   then searches region by region.
#. The slot writes one packet per region into the result buffer, which
   sends the words out on the ``res_`` link. When the last word of the die's
   last packet has left, the result buffer reports the die and the scheduler
   frees its resident index.

For example, die 7 at resident index 3 stores its record 13 in bank 5 at
entry 8 x 3 + 1 = 25, and a slot that loads die 7 asks bank 5 for entry 25
when it wants record 13.

Units
-----

The cell counts are the logic cells of run synth-01 at ``SLOTS`` = 8, the
synthesis from which Sizing parameter derives ``SLOTS``. It ran on the RTL
of commit 464cb7b, ahead of the frozen RTL, and no later run splits the
count by unit. Slot array gives what each slot region holds in route-05.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - unit
     - modules
     - memories
     - logic cells, synth-01
   * - ingest
     - ``gilia_ingest``
     -
     - 1,232
   * - fail store
     - ``gilia_fail_store``, ``gilia_bank`` x 8 with ``gilia_round_robin``
     - 8 x 256 x 64
     - 3,794
   * - crossbar
     - ``gilia_crossbar``
     -
     - 594
   * - solver slot (x ``SLOTS``)
     - ``gilia_slot``, ``gilia_slot_fetch``, ``gilia_slot_cache``,
       ``gilia_slot_search``, ``gilia_slot_count``, ``gilia_slot_priority``,
       ``gilia_slot_packet``
     - 1 x 256 x 32
     - 13,554 each
   * - scheduler
     - ``gilia_scheduler``, ``gilia_resident_table``,
       ``gilia_arrival_queue``, ``gilia_slot_tracker`` x ``SLOTS``,
       ``gilia_context_table``
     - 1 x 256 x 48
     - 7,617
   * - result buffer
     - ``gilia_result_buffer``
     - 1 x 256 x 32
     - 1,465
   * - APB and core registers, crossings, resets, MBIST
     - ``gilia_apb_regs``, ``gilia_core_regs``, ``gilia_cdc_handshake`` x 3,
       ``gilia_sync``, ``gilia_reset_sync``, ``gilia_mbist``
     -
     - 932
   * - top level
     - ``gilia_ras``
     -
     - 5,788

The macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` for the banks,
``RM_IHPSG13_1P_256x48_c2_bm_bist`` for the context table and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the stacks and the result buffer.
Every one sits behind ``gilia_sram``, which drives ``A_MEN`` as exactly the
OR of ``A_REN`` and ``A_WEN``, so no memory is enabled in a cycle without an
access. The wrapper also holds the read capture flops and the MBIST collar,
ties ``A_DLY`` high and keeps the macro's own BIST port inactive.

The inputs of every SRAM come from flops, through the wrapper's MBIST
select. The bank channels, the context table and the slots drive them
straight from flops beside the macro. The result buffer drives them from
its input register and FIFO pointers, through the short local decode that
chooses between a read and a write.

Every flop has an asynchronous reset. Every unit in the core domain runs
on ``clk`` or a gated copy of it with the synchronized core reset, while the
crossings between the domains and the core register answer take a reset of
their own (see Clock and reset logic).
``SLOTS`` is set only at the top and passed down.

Ingest
~~~~~~

Records pass two registers. The input register beside the west pins takes
``rec_valid`` straight from its pin in every cycle in which ``rec_ready`` is
high, through a clock gate that ``rec_ready`` opens. The record bits load
straight from ``rec_data`` through a second gate below it, which
``rec_valid`` opens, so they take no clock between records and nothing reads
them without the valid flop. No logic lies between the pins and the flops,
and whether a record came in is known from flops alone. The processing
register behind it applies the rules of the interface section "Stream
rules" to every accepted record in order. ``rec_ready`` is a flop, computed
a cycle ahead from the state of the two registers, so ingest holds at most
two records and accepts at most one more than the one that waits before
``rec_ready`` falls.

A record with ``first`` spends two cycles in the processing register. In
the first its die goes to the scheduler's residency check, and in the second
it opens the die, once that die is no longer resident and a place in the
store is free. Any other record is stored, dropped or closes its die in one
cycle, so a die of N records takes N + 2 cycles of ingest, 50 for a typical
die.

Ingest sums the cost estimate E of the interface section "Scheduling and
preemption" while the die passes. Every term is a multiple of 4, so the sum
is kept in quarters. A stored die has at most 64 records in 16 regions, so E
is at most 2,560 and the 16-bit field never saturates.

Fail store
~~~~~~~~~~

The store has eight bank channels, one ``gilia_bank`` each beside its SRAM.
A channel holds the bank's arbiter, the SRAM input flops, the wrapper with
its capture flops and collar, and the delayed grant that tells the crossbar
which slot a read was for. The ingest write takes priority over every slot
read, and the slots share the rest by round robin. A slot that loses is told
so by a nack and issues the request again. The write data flops load through
their own clock gate, which the write opens, so the 64 bits need no enable
multiplexer.

Record fetch
^^^^^^^^^^^^

A record reaches its slot through five pipeline stages.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - cycle
     - place
     - what happens
   * - 0
     - slot, strip
     - The slot's request flops drive ``fetch_valid``, ``fetch_resident`` and
       ``fetch_index``. The crossbar decodes the bank (``fetch_index`` mod 8)
       and registers the request in the strip at the end of the cycle, as a
       request bit for each bank (``bank_request``) and the entry
       {``fetch_resident``, ``fetch_index[5:3]``} (``request_entry``).
   * - 1
     - bank channel
     - The request register drives the arbiter of its bank. The ingest write
       wins, and otherwise the round robin picks one slot. The chosen access
       loads the SRAM input flops beside the macro.
   * - 2
     - bank channel
     - The input flops drive the SRAM pins, and the SRAM takes them at the
       end of the cycle.
   * - 3
     - bank channel
     - The SRAM reads, and the capture flops take ``A_DOUT`` at the end of
       the cycle.
   * - 4
     - strip, slot
     - For each slot, the crossbar selects the data of the bank that the slot
       asked in cycle 0. ``fetch_return_valid`` is set if that bank's delayed
       grant names the slot, and ``fetch_return_nack`` if it does not. The
       slot registers the return at the end of the cycle.

The fetch latency L, from ``fetch_valid`` to its ``fetch_return_valid`` or
``fetch_return_nack``, is 4. The requirement allows five cycles, so one more
stage can still go on the request or the return path if placed timing needs
it, and the slot is written for any L from 3 to 5. The crossbar carries each
slot's request index along the pipeline itself, to know which bank to select
and which index to return.

A slot issues at most one request a cycle, and a bank serves one access a
cycle. Consecutive record indices fall in consecutive banks, so slots that
load at the same time rotate through the banks with few conflicts.

Crossbar and arbiters
~~~~~~~~~~~~~~~~~~~~~

Each bank has one ``gilia_round_robin`` arbiter over the ``SLOTS`` slot
requests, blocked by the ingest write. Its grant stays one-hot through the
access and is numbered for the crossbar only in the next cycle. The crossbar
itself is a pipeline of flops in the strip behind one unit clock gate, open
while any request or return is in flight, with ``SLOTS`` 8-to-1
multiplexers of 64 bits on the return. Each slot's stages have a gate of
their own below the unit gate, which only that slot's requests open, so a
slot that does not load clocks none of its crossbar flops. Its
wires cross up to about 3 mm (see Timing budgets), so every path through it
starts and ends at a flop.

Solver slots
~~~~~~~~~~~~

A slot owns one die from start to done. It loads the die's records into its
cache, searches each region that holds a fail and sends one packet per
region.

The cache holds row (16 bits), column (12), region (4) and type (2) of up
to 64 records in flops, 2,176 in all, and each entry sits behind its own
clock gate, which only its write opens. Every entry has a comparator whose
key is the selected-record register. While loading, an arriving record is
written to its entry and to that register, and in the next cycle it is
compared with every entry, so that of equal records (same region, row,
column and type) the lowest index is kept and the others become type 3.
Records may return in any order, which is why the lowest index and not the
first arrival is kept.

The fetch unit issues one request a cycle in index order. A nacked request
is issued again in the cycle after its nack is registered, ahead of the next
new index, and the load ends once every index has returned.

The search is the branch and bound of the interface section "Repair
search", one region at a time in ascending order. A node takes three
cycles:

* MATCH. The selected record's row and column are compared with every
  entry of the region, and the open mask with the covered records cleared
  is registered for each branch, so the match-and-mask step takes this one
  cycle.
* COUNT. The forcing counts, the open branches, the record type and the
  first record of each branch are registered, and the row branch's first
  record is selected.
* DECIDE. The branch is taken from those registers alone, a few gates deep.

A row branch goes straight on to the next MATCH. A column branch needs a
fourth cycle, SELECT, to select its own first record.

Two shortcuts save nodes, and neither changes the result. A child is entered
only if the bound leaves room for it, which is one more spare if it repairs
at once and two if not. When both branches are allowed and the column branch
repairs at once, it is taken before the row branch, because any repair under
the row branch needs at least one spare more.

A level of the search waits only when both branches are open, so that the
row branch is taken and the column branch pushed. Every waiting level
therefore belongs to a row on the path, and at most four wait. The slot
keeps each waiting level's column, counts and first record in flops, and its
64-bit mask as two words in the stack SRAM. A push writes the low word in
DECIDE and the high word in the next MATCH, so it costs no cycle. The top
waiting level's mask is kept in flops as well, so a pop of that level needs
no read, and after such a pop the next level's mask is read back into those
flops while the search goes on. Every stack access is issued from the slot's
request registers in the cycle after it is decided.

The stack SRAM holds eight frames of 32 words, and the scheduler uses
frames 0 to 3 of each slot. In a frame, words 0 to 7 hold the masks of up to
four waiting levels, and words 16 to 29 hold the header that a save writes:
the search context in words 16 to 27, the status in word 28 and the open
levels in word 29.

A ``preempt`` is registered and taken at the next node boundary, which is a
MATCH or a POP. The slot writes the 14 header words, one a cycle, and ends
with ``done_saved`` set. A preempt during the load takes effect once the
records are loaded, and one that comes after the die's last packet has
started is ignored. A resumed search reloads the records with the same
repeat removal, reads its header back and goes on at the node or pop where
it stopped, so its packets equal those of an uninterrupted run. Packets
already written for earlier regions are not repeated. A die closed with
overflow or protocol error (``start_status`` 2 or 3) loads nothing and
writes one packet, and a clean die writes one packet once its load shows no
fail.

The packet unit takes the header fields when the packet starts, so the
search can go on with the next region while the words go out. The spare
addresses are read from the best-repair registers, so a pop after a new
best repair, a save and the next packet wait until the previous packet has
left.

Each slot has its own clock gate at the root of its subtree.

Scheduler
~~~~~~~~~

The scheduler keeps the resident table in flops (32 places, each with its
die and state), an arrival-order queue of closed dies, the die-context table
and one tracker for each slot. A tracker holds the budget of the slot's run
and up to three saved searches in save order, each with its frame and the
number of dies finished on the slot since it was saved. The scheduler
applies the rules of the interface section "Scheduling and preemption"
exactly. A saved search uses the lowest of frames 0 to 3 that holds no other
saved search. An assertion in
the tracker checks that no slot ever holds more than three saved searches.

One sequencer serves the context saves of preempted searches and the starts
of free slots, one at a time. Saves go first, so that a search is written
back before it can be resumed. A start is chosen by round robin among the
slots that have work, claimed in the next cycle, and then reads the die's
context. ``start_valid`` follows six cycles after the choice, or seven when
ingest closes a die in the cycle of the read, because a close owns the
table port in its cycle.

The scheduler's unit gate stays open while any slot is busy, because each
busy slot's tracker counts its budget in every cycle. The sequencer, the
arrival queue, the two slot choices and the context table's port therefore
sit behind a gate of their own below it, which opens only while a save or
a start is chosen or under way, a die closes, a table access is in flight
or the preemption event is set. Under load the sequencer is idle in most
cycles, and its flops (about 240 by a count of the RTL, besides the
queue's die numbers behind their own push gate) then take no clock.

The budget needs no multiplier. E is a multiple of 4, so the tracker counts
E/4 periods of ``BUDGET`` cycles each, which is (E x ``BUDGET``) / 4 cycles.
The number of periods is doubled for each earlier preemption of the die, and
after the third the run has no budget. With ``BUDGET`` at 0 there are no
periods, so the run is preempted at its first node boundary. A preempt goes
only to a slot that is busy and not finishing in that cycle, and
``PREEMPTIONS`` counts the saves.

The slot-enable mask and budget factor reach the scheduler, registered, from
the core copy of the settings. The factor is sampled with the context, so a
changed setting applies from the next start.

Die-context table
~~~~~~~~~~~~~~~~~

``gilia_context_table`` holds one 48-bit entry per die number in the
256 x 48 SRAM: resident index, record count, status, cost estimate,
preemption count, the slot and frame of a saved search, and the die number
itself, which an assertion compares on every read. It is written when a die
closes and when a search is saved, and read for a start and for a save. Its
SRAM inputs come from flops, so an entry reaches the scheduler three edges
after its read. An entry means something only while the resident table
marks its die resident, so the SRAM never needs clearing.

Result buffer
~~~~~~~~~~~~~

A round-robin arbiter grants one slot's ``result_request`` at a time. The
grant waits on a registered room flag, which asks for room for twelve words
in the FIFO: a whole packet of nine, two words that may still be on their
way, and one more because the flag is a cycle old. The granted slot sends
its words on consecutive cycles into the input register. From there a word
is written into the 256 x 32 SRAM, which works as a FIFO, or, while the FIFO
is empty, passed straight to a three-word prefetch queue, which FIFO reads
otherwise fill ahead of the output register. The FIFO's empty flag is a
flop, because the bypass choice that reads it steers all 33 bits into the
queue.

``res_valid``, ``res_data`` and ``res_last`` come straight from the output
register beside the east pins. ``res_ready`` reaches the skid flag, the
enable of the output register's own clock gate and the die-report flops,
and steers no result data.
The SRAM word has no room for the last-word flag, so the buffer finds the
last word of each packet from the spare counts in its header. When the last
word of a packet with ``die_last`` leaves the port, it pulses
``report_valid`` with the die. ``buffer_empty`` goes to MBIST and to
``STATUS``.

APB and core registers
~~~~~~~~~~~~~~~~~~~~~~

The register map and the ``pslverr`` rules are those of the interface
section "APB registers". ``gilia_apb_regs`` holds the APB registers in the
``pclk`` domain behind its own clock gate, and ``gilia_core_regs`` holds the
16-bit counters and ``STATUS`` in the core domain. Three
``gilia_cdc_handshake`` crossings join them. In each, the source loads its
word into a held register and toggles the request in the next cycle, which
passes a two-flop synchronizer. The destination copies the word, presents it for one cycle
and toggles the acknowledge, which comes back through a second
synchronizer before the source may send again. The command crossing
carries the settings (``SLOT_ENABLE``, ``BUDGET``) and the ``CONTROL``
start request as one word, the read crossing carries the index of a core
register read (offset 0x100 and up), and the event crossing brings the
four ``IRQ_STATUS`` events from the core.

The core's copy of ``SLOT_ENABLE`` and ``BUDGET`` is the command crossing's
destination register. It starts from the reset values of the APB registers
and a core reset leaves it as it is, so after a core reset the core uses
the last settings whose word has crossed (Gilia-RAS interface, section
Resets). The APB side sends a word after each write of ``SLOT_ENABLE``,
``BUDGET`` or a 1 to ``CONTROL``, and it sends its reset values when an
APB reset ends. The core never waits for ``pclk``, which may stop between
APB accesses. A ``CONTROL`` request that the core has not
yet taken when ``rst_n`` falls, or that is written while the core is in
reset, waits in the crossing or behind an earlier word there. The core runs
or refuses it once it leaves reset, so such a write completes without
``pslverr`` and is not dropped.

For a core register read the APB side holds ``pready`` low while the index
crosses and the acknowledge returns. The core loads ``read_answer`` (16
bits) on the edge on which it toggles the acknowledge, and the APB side
loads it into ``prdata`` one cycle after that acknowledge has crossed,
with the check of ``read_answered`` (see Clock and reset logic).
``read_answer`` changes only when a read is answered, and like the held words of the
crossings (``held_data``, ``destination_data``) it is reset only by
``link_rst_n``. No held word therefore changes while the other side may
capture it, across a reset of either domain too. The APB side sees the
core's reset through ``core_alive``, a flag that rises on the first ``clk``
edge after the core reset and passes a ``gilia_sync``. While it sees the
core in reset, a core register access ends at once with ``pslverr``, and a
read in flight is abandoned with ``pslverr``. The core still answers an
abandoned read once it leaves reset, and the APB side sends the next read
only when that acknowledge is back. A read that was sent just before a core
reset that the APB side does not see is answered once the core leaves
reset, with the register's value then, or ends with ``pslverr`` if the
reset fell after the answer.

The core registers its events, ORs them into a pending word and loads that
word into the event crossing whenever the crossing is free. A core reset
loses only the events whose word has not yet been sent, that is, whose
request has not yet toggled.

Clock and reset logic
~~~~~~~~~~~~~~~~~~~~~

Each domain has a ``gilia_reset_sync`` (asynchronous assertion, release
through two flops), which passes the raw reset through in scan test. The
asynchronous ``bist_start`` passes a ``gilia_sync`` and an edge detector in
the core. Every first synchronizer stage feeds only its second stage.

The toggles, synchronizers and held words of the three crossings, and the
core register answer, take ``link_rst_n``, the OR of the two synchronized
resets, so they are reset only while both domains are in reset at once, as
at power-up. A reset of one domain alone leaves them as they are. A word in
flight is then still delivered once, and every acknowledge answers the last
toggle, so no stale acknowledge can complete a later word. Two flags take
their own domain's reset. The source's load flag, which toggles the request
one cycle after the word is loaded, is cleared by the source's reset, so a
word whose load that reset meets is never sent and nothing is sent while
the source is in reset. The destination's valid flag is held by the
destination's reset, so a word that arrives during that reset waits in the
crossing and is presented when the reset ends. The command crossing makes
one exception. A word without the ``CONTROL`` bit is acknowledged during
the core's reset as soon as the core's copy holds it, since the copy is
all that the core needs of it, so settings written during a core reset
cross one after another as they do outside it.

A core reset can fall on the edge that answers a read, and the answer
loaded then may be torn while the acknowledge toggles. So the answer
carries a flag, ``read_answered``, set with each answer and cleared by the
core reset. The APB side takes the flag into a flop on the cycle in which
the acknowledge arrives and judges it on the next, so that a flag cleared
under it has a cycle to settle. A clear flag ends the read with ``pslverr``
and 0, and the answer's bits, which no single-domain reset changes, are
then not used.

Because ``link_rst_n`` is an OR of two resets, the crossings can see a
short reset pulse if one domain's synchronized reset ends within a few
tens of picoseconds of the other's beginning. The chip's reset sequence
must avoid this. Both resets must be low together at power-up and after
scan test, which leaves the crossings in any state, and neither may be
asserted while the other one's release passes its synchronizer, which
takes up to 3 cycles of that domain's clock after its pin rises. While
both are low the crossings lose what they hold (see the interface section
"Resets").

Internal interfaces
-------------------

These signals are fixed for every unit. Widths follow the name where they
are not 1.

Shared wrappers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - use
   * - ``gilia_sram #(WIDTH)``
     - 256 words of 64, 48 or 32 bits. A read issued in cycle k (address
       sampled at the edge that ends cycle k) gives ``read_data`` and
       ``read_data_valid`` during cycle k + 2, and ``read_data`` holds until
       the next read. Read and write are never asserted together. The
       capture flops load through their own clock gate, so ``A_DOUT`` reaches
       their D pins with no multiplexer. While ``bist_active`` is high the
       MBIST bus drives the memory.
   * - ``gilia_clock_gate``
     - Latch-based integrated clock gate (``clk``, ``enable``,
       ``test_enable``, ``gated_clk``). The enable is sampled while ``clk``
       is low.
   * - ``gilia_round_robin #(WIDTH)``
     - One-hot round-robin grant with a blocking input.
   * - ``gilia_sync``
     - Two-flop synchronizer for a level, with a reset value.
   * - ``gilia_reset_sync``
     - Reset synchronizer with the scan-test bypass.

Ingest, store, scheduler and result buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==========================  ============================================
signal                      from, to                    meaning
==========================  ==========================  ============================================
``store_write_valid``       ingest, fail store          record write from ingest flops, accepted in
                                                        the same cycle ahead of any slot read
``store_write_bank[2:0]``   ingest, fail store          bank of the write
``store_write_entry[7:0]``  ingest, fail store          entry of the write
``store_write_data[63:0]``  ingest, fail store          the record
``close_valid``             ingest, scheduler           one-cycle pulse when a die closes
``close_die[7:0]``          ingest, scheduler           its die number
``close_resident[4:0]``     ingest, scheduler           its resident index
``close_count[6:0]``        ingest, scheduler           records stored, 0 to 64
``close_status[2:0]``       ingest, scheduler           0 normal, 2 overflow, 3 protocol error
``close_estimate[15:0]``    ingest, scheduler           cost estimate E
``free_valid``              scheduler, ingest           a place in the store is free
``free_resident[4:0]``      scheduler, ingest           the lowest free resident index
``allocate``                ingest, scheduler           pulse when ingest opens a die on
                                                        ``free_resident``
``check_die[7:0]``          ingest, scheduler           die of the opening record, from a register
``check_resident``          scheduler, ingest           that die is closed and not yet reported,
                                                        decoded from the resident table for ingest
                                                        to register
``ingest_busy``             ingest, MBIST               a die is open or a record is held
``die_open``                ingest, core registers      a die is open, for ``STATUS``
``bist_hold``               MBIST, ingest               lower ``rec_ready``, two cycles before the
                                                        idle decision
``bist_active``             MBIST, every unit           MBIST runs, keep ``rec_ready`` low, select the
                                                        MBIST bus in every wrapper, and open the
                                                        gates of ingest, crossbar, scheduler and
                                                        result buffer
``bist_group``              MBIST, top level            memory group of the operation on the bus,
                                                        which selects the group's strobes
``bist_clock[1:0]``         MBIST, slots and banks      bit g opens the unit gates of group g's slots
                                                        and bank channels
``report_valid``            result buffer, scheduler    the last word of a die's last packet left
``report_die[7:0]``         result buffer, scheduler    that die
``resident_any``            scheduler, MBIST            some die is resident
``preempt_event``           scheduler, core registers   pulse for ``PREEMPTIONS``
``buffer_empty``            result buffer, MBIST        the result FIFO is empty
==========================  ==========================  ============================================

The scheduler also takes ``slot_enable[SLOTS-1:0]`` and
``budget_factor[7:0]``, already in the core domain.

Slot
~~~~

``gilia_slot #(SLOT)`` has these ports besides ``clk``, ``rst_n``,
``test_mode``, the MBIST bus to its stack and the ``bist_clock`` bit of
its memory group.

===========================  =====  ==============================================================
port                         dir    meaning
===========================  =====  ==============================================================
``start_valid``              in     one-cycle pulse, only while ``busy`` is low
``start_resume``             in     resume the search saved in ``start_frame``
``start_die[7:0]``           in     die number
``start_resident[4:0]``      in     resident index
``start_count[6:0]``         in     records stored, 1 to 64
``start_status[2:0]``        in     0 normal, 2 overflow, 3 protocol error
``start_frame[2:0]``         in     stack frame of this search
``preempt``                  in     one-cycle pulse, the budget has passed
``busy``                     out    high from the cycle after ``start_valid`` through the cycle
                                    of ``done_valid``
``done_valid``               out    one-cycle pulse, the slot is free after this cycle
``done_saved``               out    with ``done_valid``, 1 if preempted and saved, 0 if finished
``fetch_valid``              out    registered request
``fetch_resident[4:0]``      out    resident index of the request
``fetch_index[5:0]``         out    record index of the request
``fetch_return_valid``       in     data for a request, L = 4 cycles after its ``fetch_valid``
``fetch_return_nack``        in     that request lost arbitration and must be issued again
``fetch_return_index[5:0]``  in     record index of the return
``fetch_return_data[63:0]``  in     the record
``result_request``           out    a packet is ready, held until ``result_grant``
``result_grant``             in     one-cycle pulse, words start in the next cycle
``result_valid``             out    words of the packet on consecutive cycles
``result_word[31:0]``        out    result word
``result_last``              out    last word of the packet
===========================  =====  ==============================================================

A search that ends after a preempt with ``done_saved`` = 0 counts as
finished. The slot's clock gate is enabled by ``busy | start_valid |
bist_clock`` and its test enable is ``test_mode | bist_clock``, where
``bist_clock`` is bit ``SLOT`` mod 2 of the controller's output. In MBIST
a slot's flops therefore take the clock only while its own group is
cleared or tested, and not through the other group's march.

MBIST bus
~~~~~~~~~

``gilia_mbist`` broadcasts ``bist_active``, ``bist_address[7:0]``,
``bist_data``, ``bist_expect`` and ``bist_clear`` to all 10 + ``SLOTS``
wrappers. The read and write strobes are split by memory group at the
top level. Group g's memories take ``bist_read & (bist_group == g)`` and
``bist_write & (bist_group == g)``, so the other group's memories are
never enabled during a march. Slot i and bank b belong to group i mod 2
and b mod 2, the context table to group 0 and the result buffer to
group 1. Each wrapper returns a sticky ``bist_fail``, and a unit with
several memories returns the OR of theirs.

Note that the split adds an AND gate and the decode of ``bist_group`` to
the strobe paths, which otherwise run from the bus register to the
wrappers' MBIST select. Both are single-cycle ``clk`` paths with no
timing exception.

Clocks, resets and modes
------------------------

====================  =========  ============================================================
clock                 period     use
====================  =========  ============================================================
``clk``               6.25 ns    core, MBIST included
``pclk``              20 ns      APB register file, asynchronous to ``clk``
both, in ``shift``    40 ns      scan shift from the tester
====================  =========  ============================================================

The block has two modes. In ``func`` the clocks are asynchronous to each
other, ``test_mode`` and ``scan_en`` are held at 0, and MBIST runs at the
core clock. In ``shift`` both clocks come from the tester at 25 MHz,
``test_mode`` is 1, every clock gate is open, and the reset synchronizers
are bypassed so that ``rst_n`` and ``presetn`` drive their domains
directly.

``clk`` enters on the north edge just west of slot 0's stack SRAM, west of
the middle (x = 1,230.7 um from the die's west edge, with ``rst_n`` beside
it at 1,240.8 um), so that the trunk starts at the pin and not under the
SRAM, and three strong buffers carry it to a root near the centre of the
core. Unit clock gates sit at the roots of their own
subtrees and not at the clock root, so that gating adds no stage to the
shared trunk. ``pclk`` drives a small tree in the control region.

Each reset clears its own domain but leaves the toggles and held words of
the crossings as they are (see Clock and reset logic), with the visible
behaviour of the interface section "Resets". Residency is held in flops,
so no SRAM needs clearing after ``rst_n``. No port accepts a transfer while
the logic behind it is in reset.

Every crossing between the domains is a handshake with held data, the
synchronized ``core_alive`` flag, or the crossings' reset ``link_rst_n``,
and the asynchronous ``bist_start`` enters through a synchronizer. The
constraints bound each crossing and each asynchronous input by one core
period (6.25 ns), with no hold check. The ``pclk`` side loads held core
data (``read_answer`` into ``prdata``, an event word into the event
crossing's destination register) two ``pclk`` periods after the toggle at
the earliest, so this bound covers any ``pclk`` period of 3.2 ns or more.

Clock gating and power
----------------------

Every flop that can stop sits behind a unit gate: one per slot inside the
slot, one per bank channel, and one each for ingest, crossbar, scheduler,
result buffer, MBIST, core registers and the APB register file on
``pclk``. A unit
gate is enabled while its unit has work or while MBIST needs the unit, and
its ``test_enable`` is ``test_mode``, with the MBIST term ORed in where the
unit owns a memory. Ingest and the crossbar take ``bist_active`` in the
enable, and the scheduler and the result buffer in the enable and in
``test_mode | bist_active``. A slot's gate and a bank channel's gate take
``bist_clock`` of their memory group in place of ``bist_active``, in the
enable and in ``test_mode | bist_clock[g]``, so in MBIST the slots and
banks of the group that waits take no clock. The context table and the
result buffer sit in units that stay clocked through the whole test.
Below the unit gates, synthesis infers gates
for registers with an enable. We add gates by hand where a wide register
would otherwise need an enable multiplexer on a late signal: the SRAM
capture flops, the bank write data, the record port and its record bits,
the result output register and the 64 entries of each slot cache. Further
gates keep an open unit from clocking what has no work under load: one for
the scheduler's sequencer, and one for each slot's stages in the crossbar.

The flops left ungated are the synchronizers and reset synchronizers, which
must see their inputs in any cycle, and a few flops that watch an input.
On the final netlist of route-05 the gating check finds 94 of the 22,952
flops ungated, which puts 99.59% behind gates against the target of at
least 90%. Two input ports reach a clock gate: ``res_ready`` as the enable
of the result output register's gate, and ``rec_valid`` as that of the
record bits' gate. At idle only the clock trunk up to the unit gates, the
ungated flops and leakage draw power.

==============  ==============================================================================
workload        definition
==============  ==============================================================================
full load       every slot searching, ingest offered one record per cycle, ``res_ready`` high
quarter load    a quarter of the slots (2 of 6, ``SLOTS``/4 rounded up) searching, ingest at
                the rate that keeps them fed, the other slots idle
idle            clocks running, no record offered, no search, no APB traffic
typical die     48 records over 6 regions, mostly single-cell fails clustered on 2 to 4 rows
                and columns per region, one region in ten with a line fail, one in twenty
                unrepairable
==============  ==============================================================================

The bench runs ``+test=workload``, ``+test=quarter`` and ``+test=idle``
drive these workloads. Each prints the window that it measures as ``FIGURE
load_start_ns`` and ``FIGURE load_end_ns``, and the activity on the routed
netlist in those windows gives the three power figures. Standard-cell idle
power must be at most 15% of full load, and quarter load at most 40%.

Six slots retire typical dies faster than ingest closes them, so a plain
stream of dies keeps only some of them searching. The workload run therefore
fills the store first, all 32 places, with only slot 0 enabled. It then
enables every slot while records are still offered in every cycle and
``res_ready`` stays high, and the slots work through that backlog faster
than ingest refills it. Once six dies have retired after the enable, every
slot holds a die (the five new starts take about 35 cycles, and a typical
die about 180). The window starts at the next retirement and ends at the
last retirement that leaves at least eight dies resident (two more than the
slots) with records still waiting to be sent. The bench judges residency
from the ports alone: a die is resident from its last accepted record to its
last result word. The run prints the die interval in the window as ``FIGURE
die_interval_cycles``, and fails if it is above the 80 x 8 / SLOTS cycles of
Gilia-RAS interface, Scheduling and preemption. Once fewer dies than slots
are resident, ingest is the limit. Leaving out the six dies still searching
from the backlog and the last six of the stream, the same run prints the
interval there as ``FIGURE ingest_die_interval_cycles``. The quarter-load
run prints ``FIGURE quarter_die_interval_cycles`` and ``FIGURE
quarter_slots``.

Note that MBIST accesses the eight SRAMs of one group in every cycle,
while the full-load workload keeps only a few busy. From the typical
Liberty's access energies (the 256 x 64 takes 49.6 pJ a read and 63.4 pJ a
write, the 256 x 48 37.8 and 48.4 pJ, the 256 x 32 26.0 and 33.4 pJ),
March C- with equal reads and writes draws about 57 mW in group 0's SRAMs
and 55 mW in group 1's at 160 MHz, against about 112 mW for all 16 at
once. These are estimates. MBIST power may exceed the full-load power on
which the IR drop is signed off, so the power of the MBIST run must also
be compared with 1.25 times full load. With all 16 SRAMs in one march and
every slot clocked, release 1.1 drew 213.08 mW in MBIST, and its static
drop of 1.82% missed the 1.6% share (run modes-01). That miss is why
MBIST now tests the groups in turn. Release 1.2 draws
98.19 mW in MBIST, with a drop of 1.00% on VDD and 0.98% on VSS (run
eco1-mbist on eco1-11's layout, variant gilia_ras_eco1-mbist).

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle, wider than tall, sized so that the cells and
macros fill 62% of it:

    A_core = (A_cells + A_macros) / 0.62,  W = sqrt(1.5 A_core),  H = W / 1.5

A_cells is the synthesized cell area with every flop counted at the area of
its scan equivalent, because flops are swapped for scan flops right after
the floorplan. A_macros is 8 x 93,181 um2 (784.48 x 118.78 um each) for the
banks, 70,850 um2 (596.48 x 118.78 um) for the context table and
(1 + ``SLOTS``) x 49,488 um2 (416.64 x 118.78 um) for the stacks and the
result buffer, which is 1.163 mm2 at ``SLOTS`` = 6.

The synthesis of the frozen RTL (commit 0373772) counts 2.339 mm2 of cells
with scan flops. That gives A_core = (2.339 + 1.163) / 0.62 = 5.648 mm2,
and on the site grid the core is 2,910.72 x 1,939.14 um (5.644 mm2), in a
die of 2,930.88 x 1,961.82 um. This outline was fixed at RTL freeze and
stands in flow/config.mk.

Arrangement
~~~~~~~~~~~

::

     north: APB, scan and BIST pins over the control region, clk west of stack0
    +-----------------+-------+-----------------------------------------+
    | control region  |       |  stack0         stack1         stack2   |
    |                 |       |  slot0          slot1          slot2    |
    | bank0  R0       |       |                                         |
    |   channel       |       |                                         |
    | bank1  MX       |       |                                         |
    | bank2  R0       | cross |                                         |
    |   channel       | bar   |  result band                [buffer] -->| res_
    | bank3  MX       | strip |                                         |
    | bank4 / 5       |       |  slot3          slot4          slot5    |
    | bank6 / 7       |       |                                         |
    | ingest strip    |       |                                         |
    | context table   |       |  stack3         stack4         stack5   |
    +-----------------+-------+-----------------------------------------+
     west: rec_ pins at the ingest strip                      east: res_ pins

The items lie as follows on the frozen outline, in micrometres from the
south-west corner of the core.

=========================  ================  ================  ================================
item                       x                 y                 note
=========================  ================  ================  ================================
west corridor              0 to 40           200.0 to 1540.2   routing to the channels
bank column                40 to 824.5       220.0 to 1520.2   four facing pairs
crossbar strip             844.5 to 1174.5   0 to 1939.1       no macro
slot columns               1174.5 to 2910.7                    three of 578.7
context table              0 to 596.5        0 to 118.8        MX, pins up
ingest strip               0 to 844.5        138.8 to 200.0    ``rec_`` pins on the west edge
control region             0 to 844.5        1540.2 to 1939.1  below the north pins
south stacks (slots 3-5)   slot columns      0 to 118.8        MX, pins up
north stacks (slots 0-2)   slot columns      1820.3 to 1939.1  R0, pins down
bottom slot row            slot columns      138.8 to 869.6
result band                1174.5 to 2907.4  869.6 to 1069.6   buffer at the east end
top slot row               slot columns      1069.6 to 1800.4
=========================  ================  ================  ================================

Bank column
~~~~~~~~~~~

The eight banks form a column on the west side. They stand in facing pairs,
the upper bank R0 with its pins down and the lower one MX with its pins up,
around a shared channel. The pairs stand back to back, 10 um apart with no
cells between them, which keeps the SRAM straps of neighbouring macros
apart.

The channel is 80 um high, which is a 20 um halo on each bank and 40 um (ten
rows) of cells for the two banks' arbiters, input flops, capture flops and
collars. The capture flops sit in the first rows after the halo, within
30 um of ``A_DOUT``. Horizontal signals run on Metal3 and Metal5 at a
0.42 um pitch, which is 190 tracks on each layer. The Metal5 straps of the
grid cross the channel once or twice and take about 6 tracks each, which
leaves about 368 tracks. The busiest cut is at the channel's east end. At
``SLOTS`` = 6 it carries 128 read data bits, 60 request wires (the 48 entry
bits of the six slots and a request bit per slot for each bank), 10 grant
wires and about 30 for the last write data bits, the MBIST bus and clock
enables, which is about 228 signals, or 62% of the tracks, by estimate.

Over a bank, Metal1 to Metal3 are blocked and Metal4 carries the supply
bars, so nothing crosses a bank from north to south. The ingest write bus
(76 wires) and the MBIST bus reach the channels through a routing corridor
40 um wide along the west edge, which offers 83 tracks on each of Metal2
and Metal4.

Crossbar strip
~~~~~~~~~~~~~~

The crossbar sits in a macro-free vertical strip between the bank column
and the slot array, so no SRAM lies under its buses. The busiest cut is at
mid-height, because the upper slots need the lower banks and the lower
slots the upper ones. At ``SLOTS`` = 6 it carries 512 read data wires (four
banks of 64 bits in each direction), 72 request wires (three slots of 12 in
each direction) and 40 grant wires (a valid and a slot number of 4 bits from
each bank), so 624 wires in all, by estimate.

The vertical legs use Metal2 and Metal4 at a 0.48 um pitch. We let them take
about half of the tracks, because the crossbar's own flops and multiplexers
sit in the same strip and need Metal2 for pin access. A strip of width w
offers 2 x w / 0.48 tracks, less the columns that the grid's via stacks
block (about 6 tracks per TopMetal1 strap on each layer). At w = 330 um that
is 2 x 687 less about 110, or about 1,270 tracks, and the 624 wires use 49%
of them. Horizontal runs use Metal3 and Metal5 between the straps.

In run route-05 the global route on the clock-tree database uses 40.18% of
the routing resources with no edge short of tracks. Its tightest spot lies
in the slot array's east half, not in the strip, at 112% of what detailed
routing can fill, and detailed routing ends with no violation. The
congestion map in doc/pictures is drawn from the same database.

Slot array
~~~~~~~~~~

The slots form two rows of ``SLOTS``/2, which is 3 x 2 with slots 0 to 2 in
the north row, and each slot has its own placement region. The stack SRAMs
stand against the north and south core edges over their slots, with their
pins facing the slot and no halo on the edge side. The slot columns are
578.7 um wide, so the stacks stand about 162 um apart.

A band 200 um high between the two rows carries the result words east. The
result buffer lies unrotated at the east end of the band, pins down, with
the output logic on its pin side and the ``res_`` pins beside it on the east
edge.

Each slot region is 575.7 x 730.8 um, or 0.42 mm2 (572.7 um wide in the
middle column). The floorplan stage of route-05 puts 15,007 to 15,119 cells
and about 0.277 mm2 of cells in each region, or 66%, counted as synthesized,
before the flow removes the synthesis buffers and swaps in the scan flops.
The slot array is therefore the densest part of the block, while the bank
column and the strip are far below 62%. The outline is fixed by the 62%
rule, so if placement shows the slot rows congested, the relief must come
from inside the outline, for example from a narrower strip once its routing
is known.

Halos and orientation
~~~~~~~~~~~~~~~~~~~~~

Every macro keeps a halo of at least 20 um toward the logic, for pin access
on Metal2 and Metal3, and its pin edge faces the logic that uses it. The
halo is cut off at the core edge, and between macros that face each other it
fills the gap. The context table sits in the south-west corner with its pins
up.

No macro is turned by 90 degrees. The SRAMs' supply pins are vertical
Metal4 bars, and only the horizontal Metal5 straps can cross them. A turned
macro would have its bars parallel to Metal5, and nothing would connect
them to the grid. The floorplan places every macro R0 or MX, and the
floorplan check (``make check-floorplan``) rejects any macro turned by
90 degrees.

Power grid
----------

The grid is built in three parts. The core grid has the Metal1 rails and the
TopMetal1 straps. A second grid adds the Metal5 straps that spread current
between the TopMetal1 straps, and a grid of its own over each SRAM adds the
Metal5 straps that cross its supply bars.

=============  ==========  ==========  ===============  ========================================
layer          direction   width       pitch per net    use
=============  ==========  ==========  ===============  ========================================
Metal1         horizontal  0.44 um     every row        cell rails
TopMetal1      vertical    2.2 um      75.6 um          main straps, the taps
Metal5         horizontal  2.0 um      98.28 um         spreading straps, joined to TopMetal1
Metal5         horizontal  2.0 um      20 um            over each SRAM, crossing its Metal4 bars
=============  ==========  ==========  ===============  ========================================

The Metal1 rails run the same way as Metal5, so they join the grid through
stacked vias to TopMetal1. The spreading straps are defined apart from the
core grid, because the grid generator takes a Metal5 layer in the rails'
grid for the rails' next layer. Their pitch is 26 rows, so that every strap
lies in the middle of a row, clear of the rails' via stacks. Over each SRAM,
``VDD!`` bars cover only the 38.8 um next to the pin edge and ``VDDARRAY!``
bars the rest, and both are on VDD. A 20 um strap pitch puts at least one
VDD strap across every ``VDD!`` bar wherever the macro lies, because
20 + 2.0 is less than 38.8. TopMetal2 is left to the chip.

Supply enters at five taps per rail on TopMetal1, under the chip's
TopMetal2 straps: one at the centre of the core and one at each quarter
point of its diagonals. On the frozen outline these points are
(1455.4, 969.6), (727.7, 484.8), (2183.0, 484.8), (727.7, 1454.4) and
(2183.0, 1454.4) um from the south-west corner of the core. The chip's
straps cross the block at three heights, a quarter, a half and three
quarters of the core height, each height carrying a VDD strap 10 um below
its centre line and a VSS strap 10 um above it, since two straps can't lie
on one line. Each VDD tap lies where the VDD strap nearest its point
crosses the VDD TopMetal1 strap nearest it, and each VSS tap likewise. The
sign-off configuration must name the ten taps as the power sources.

Only the straps that carry a tap take current from the chip directly, so
Metal5 spreads it sideways to the other TopMetal1 straps, and the Metal5
pitch sets much of the drop. The limit is 2% of the supply on each rail at
1.25 times the full-load power. Static drop scales with current, so at the
power that sign-off computes from the full-load run the limit is
2 / 1.25 = 1.6%. Run route-05 gives 1.361% on VDD and 1.331% on VSS. Denser
Metal5 straps would lower the drop, at a cost of tracks in the bank
channels.

Layout flow
-----------

The flow is OpenROAD-flow-scripts with its settings in ``flow/config.mk``
and these scripts of ours at its hooks.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - stage
     - script
     - what it does
   * - floorplan
     - ``flow/outline.tcl``
     - outline from the synthesized area at 62% and 3:2
   * -
     - ``flow/floorplan.tcl``
     - macros, halos, west corridor, slot regions and pins
   * -
     - ``flow/scan_swap.tcl``
     - scan twin for every flop
   * -
     - ``flow/pdn.tcl``
     - the three parts of the grid
   * - placement
     - ``flow/scan_stitch.tcl``
     - 16 chains stitched by location after global placement
   * -
     - ``flow/capture_flops.tcl``
     - each SRAM capture flop moved beside its ``A_DOUT`` pin, before repair
   * -
     - ``flow/control_trees.tcl``
     - buffer trees for the die-wide control nets, before repair
   * -
     - ``flow/place_repair.tcl``
     - setup repair on the placed design
   * - clock tree
     - ``flow/pre_cts.tcl``
     - slot regions removed, clock gates moved to their loads, fixed trunk
   * -
     - ``flow/post_cts.tcl``
     - early SRAM clocks, then timing repair against the built tree
   * - ECO
     - ``flow/extract.tcl``
     - the routed layout read from its DEF and extracted as the sign-off
       extracts it
   * -
     - ``flow/eco.tcl``
     - setup and hold repaired against that extraction, in place of the
       density fill step

Global placement draws a capture flop toward the logic that reads it, up to
700 um from its SRAM, and the read has no time for that wire. The capture
script moves each flop just past the macro's halo on the pin side and takes
out the repeaters in between. Timing-driven placement also buffers the
die-wide control nets (``scan_en``, ``test_mode``, the synchronized core
reset) as chains of repeaters a dozen deep. The tree script takes those out
and builds a tree that groups the loads by location into clusters of at
most eight, with a buffer at the centre of each.

Before the clock tree is built, the slot regions are removed, because the
tree builder places its buffers only where a cell outside the regions may
stand. Each clock gate then moves to the centroid of its loads, the
innermost gates first, and three strong buffers carry ``clk`` from its pin
straight down to a fixed root at the centre of the core.

The flow's own extraction reads long nets lighter than the sign-off's,
which extracts the layout afresh from its DEF with the technology LEF's cut
resistance and 1.12 times the capacitance at the slow corner. The flow
therefore repairs setup to 0.5 ns before routing, and the ECO stage
extracts the routed layout the way the sign-off does and repairs the last
setup and hold misses against that, with 0.05 ns of setup and 0.03 ns of
hold margin. Only new and resized cells move. The route gate and the
clock-tree and power checks read the same extraction of the final layout.

Timing budgets
--------------

Every figure here is at the slow corner (1.08 V, 125 C) with a 5% late
derate and 0.19 ns of setup uncertainty, from the kit's Liberty tables
under the stated conditions.

==============================  =========  =========  =========  ===================================
figure (ns)                     256 x 64   256 x 48   256 x 32   conditions
==============================  =========  =========  =========  ===================================
``A_CLK`` to ``A_DOUT``, rise   5.240      5.348      5.216      clock slew 0.192 ns, load 0.010 pF
same, table corner              5.460      5.568      5.435      clock slew 0.595 ns, load 0.064 pF
``A_MEN`` setup, fall           0.447      0.447      0.447      clock and data slew 0.107 ns
``A_DIN`` hold                  1.014      1.043      0.872      clock slew 0.192, data 0.107 ns
``A_ADDR`` hold                 0.923      0.923      0.923      clock slew 0.192, data 0.107 ns
``sg13g2_sdfrbpq_1`` D setup    0.36                             data slew 0.08, clock slew 0.02 ns
==============================  =========  =========  =========  ===================================

SRAM read
~~~~~~~~~

The read binds. Each SRAM clock pin gets the edge Δ = 0.25 ns earlier than
its capture flops. The offset is made by tapping the SRAM clock pin earlier
in the tree and never by delaying flops, which would add to insertion.
After the clock tree, ``flow/post_cts.tcl`` measures each SRAM's lead over
its capture flops, and where it is off 0.25 ns by more than 0.08 ns, it
moves the SRAM clock pin to the stretch of the same gated clock whose edge
comes nearest. The slack of the read is

    S = T - U - 1.05 t_co - t_wire - t_setup + Δ - δ

with T = 6.25 ns, U = 0.19 ns, t_wire about 0.02 ns for at most 30 um to the
capture flop, t_setup = 0.36 ns, and δ about 0.02 ns for the early derate on
the clock branch that the SRAM skips. These slacks are estimates.

==========================  ========  ========  ========
slack (ns)                  256 x 64  256 x 48  256 x 32
==========================  ========  ========  ========
without the offset          0.18      0.06      0.20
with the offset             0.41      0.29      0.43
with the offset, corner     0.18      0.06      0.20
==========================  ========  ========  ========

So the SRAM clock pins must keep a slew of at most 0.19 ns, and ``A_DOUT``
a load of at most 0.010 pF, which is one flop input and 30 um of wire. The
context table's read has the least margin, and it is also the worst path of
route-05's synthesis, at 0.31 ns by its layout estimate, which has no clock
tree. At sign-off on route-05 the worst setup path of all lies in a slot
cache, at +0.128 ns, so every SRAM read has at least that.

Request and return
~~~~~~~~~~~~~~~~~~

On the floorplan the longest fetch is from slot 2 to banks 6 and 7. With the
slot's fetch flops at the west edge of its region and the crossbar's flops at
mid-height in the strip, the request runs about 1.8 mm from the slot to the
strip in cycle 0, and about 1.2 mm on to the channel of banks 6 and 7 and
through the arbiter to the SRAM input flops in cycle 1, by estimate. Both
cycles end at a flop, so after the uncertainty, the setup and
1.05 x 0.37 ns of clock to output each has 5.31 ns for wire and logic, or
4.96 ns with 0.35 ns of skew. Cycle 2 runs from the input flops beside the
macro to its pins through the wrapper's MBIST select. It has 4.97 ns after
the ``A_MEN`` setup and the early SRAM clock, for a few cells and a short
wire.

The return path (cycle 4) runs from the capture flops through the 8-to-1
multiplexer in the strip to the slot's input register. The longest is from
bank 6's westmost capture flop to slot 2, about 3.4 mm by estimate, and it is
the longest wire that any cycle carries. It has the same 5.31 ns, or 4.96 ns
with 0.35 ns of skew.

The placed timing at the slow corner gives the figures, and either path may
take one more stage within the five cycles that the requirement allows.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the SRAMs need long hold times on ``A_DIN`` and
``A_ADDR``, so hold binds there and not at the fast corner (where ``A_DIN``
needs 0.39 ns). The early SRAM clock gives back Δ, so a data input needs at
least t_hold - Δ + 0.05 ns from the launching edge, or about 0.84 ns for
``A_DIN``, plus any lead of the launching flop's clock over the channel's.
The input flops sit beside their macro, so the wrapper's select and the wire
give little of that, and hold buffers give the rest. One
``sg13g2_dlygate4sd3_1`` (16.3 um2) on each of the 912 SRAM data and address
pins would be 0.7% of the 2.0 mm2 of standard cells in route-05's
synthesis, by estimate, against the limit of 2% for hold buffers. The final
layout of route-05 has 1,535 hold buffers in all, 0.727% of its cell area.

Ports
~~~~~

Port delays are referred to the mean clock arrival at the registers of each
interface, as the sign-off requires, and not to the ``clk`` pin. The
constraints take that reference from the sign-off's ``at_mean_arrival``.
The ``rec_`` and ``res_`` ports are registered in flops beside their pins,
and the registers of one interface sit on one branch of the tree so that
they see nearly the same edge.

==============================================  ==========  ============  ===========================
port                                            budget      left in the   path inside
                                                (ns)        block (ns)
==============================================  ==========  ============  ===========================
``rec_valid``, ``rec_data``                     2.8 in      3.26          input buffer, wire, setup;
                                                                          ``rec_valid`` also the
                                                                          record gate's enable
``rec_ready``                                   2.8 out     3.26          clock to output, buffer
``res_ready``                                   2.5 in      3.56          input buffer, skid flag,
                                                                          gate enable, report flops
``res_valid``, ``res_data``, ``res_last``       2.5 out     3.56          clock to output, buffer
APB inputs and outputs                          9.0         10.81         on ``pclk``
``bist_done``, ``bist_fail``                    2.5 out     3.56          clock to output, buffer
==============================================  ==========  ============  ===========================

The third column is the period less the budget and the uncertainty. An
output from a flop through an output buffer into the 20 fF load takes
about 0.58 ns with derate (0.37 ns clock to output, 0.18 ns buffer), so
every port has more than 2.5 ns in hand, by estimate.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Clock insertion is limited to 3.0 ns and skew to 0.6 ns at every corner,
over every flop and SRAM clock pin. The SRAM offset Δ counts in that skew,
so the tree holds skew among flops to 0.35 ns. The chip balances the
neighbours' port registers against ours, so the integration notes give it
the routed figure, and a shorter tree leaves less to balance. The tree
therefore aims at 2.4 ns of insertion at the slow corner. The routed tree
of route-05 reaches 2.823 ns there and 1.245 ns at the fast corner, inside
the limit but above the aim, with 0.493 ns of skew and 0.346 ns among
flops.

Sizing parameter
----------------

``SLOTS`` may be 5 to 10, and the first synthesis set it to the count whose
cell total comes nearest 100,000. Run synth-01 made that synthesis at
``SLOTS`` = 8 on the RTL of commit 464cb7b, with cells counted as the
sign-off's size check counts them, without buffers and tie cells. It gave
129,864 logic cells, of which 13,554 are in each slot and 21,428 elsewhere,
and the crossbar grows by about 74 cells a slot. Scaled to other counts,
its record gives about 89,200 logic cells at 5 slots, 102,800 at 6 and
116,300 at 7, so ``SLOTS`` is 6.

The SRAM count (16), the slot array (3 x 2), the outline, the scan chains
and the throughput goal follow from that choice.

Scan
----

The flow stitches 16 muxed-D chains by location after global placement.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain crosses
a clock and no lockup latch is needed. Each ``clk`` chain holds the flops of
one of 15 stripes of equal count from west to east, down the west half of
its stripe and back up the east half, so both of its ends lie toward the
scan pins on the north edge. The ``clk`` chains are balanced within 5% of
their mean length. In route-05 they hold 1,523 flops each and chain 15
holds 107, so a full shift takes 61 us at 25 MHz. A
synchronizer's stages are stitched in order, so a first stage drives only
its own second stage and no chain ends on a first stage. ``scan_en`` gets its
own buffer tree. The layout flow leaves ``scan_en`` free so that the shift
paths get their hold repair, and times its setup over six core periods,
because it switches only in ``shift``, where both clocks run at 40 ns.

The RTL declares the scan ports, drives ``scan_out`` low and leaves
``scan_in`` unused. The SRAMs are not in the chains, and since their enables
come from flops that shift, they may be accessed during shift. Their
contents mean nothing after scan test.

MBIST
-----

``gilia_mbist`` runs March C- through the functional port of each SRAM's
wrapper: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
That is ten operations for each of 256 addresses, so one march takes
2,560 cycles. The 16 SRAMs are tested in two groups of eight, one group
after the other, and every memory of a group takes the same operation in
the same cycle.

=======  ==================================================================
group    memories
=======  ==================================================================
0        banks 0, 2, 4 and 6, the stacks of slots 0, 2 and 4, and the
         context table
1        banks 1, 3, 5 and 7, the stacks of slots 1, 3 and 5, and the
         result buffer
=======  ==================================================================

Testing one group at a time halves the SRAM access power, and the slots
and banks of the group that waits take no clock (see Clock gating and
power). Slots 0 to 2 lie in the north row and 3 to 5 in the south row,
and the banks run from 0 at the top of the west column to 7 at its
bottom, so each group is spread over the die.

The controller steps through these states. Its 3-bit state register held
six states before, so GROUP_SWITCH and SECOND_MARCH take its two free codes
and add no flop.

=================  ======  ===============================================================
state              cycles  what happens
=================  ======  ===============================================================
IDLE                       waits for a request
HOLD, CHECK        2       ``bist_hold`` high, the idle condition sampled in both cycles
CLEAR              3       every wrapper's fail flag cleared
MARCH              2,560   March C- on group 0
GROUP_SWITCH       8       group 0's last operation leaves the bus and its compares finish
SECOND_MARCH       2,560   March C- on group 1
DRAIN              8       group 1's last compares finish, then the fail flags are read
=================  ======  ===============================================================

The test therefore takes 2 x 2,560 + 21 cycles in the controller, within
the 2 x 10 x 256 + 40 cycles from the request to ``bist_done`` that the
interface section "MBIST" allows, or about 32 us at 160 MHz. The single
march over every SRAM took 2,577 cycles (about 16 us) in the bench run
``+test=mbist`` of route-05, and the bench run of release 1.2 takes
5,146 cycles from the ``bist_start`` rise to ``bist_done`` (run
eco1-bench).

The controller only issues operations with the expected value, and each
wrapper's collar compares its own read data and keeps a sticky fail. The
controller waits for the pipeline to drain and then reads the OR of all
16 ``bist_fail`` outputs, so a fault in either group sets ``bist_fail``.

Two outputs, decoded from the state, steer the groups.

==================  ============================================  ==========================================
output              definition                                    meaning
==================  ============================================  ==========================================
``bist_group``      ``state == SECOND_MARCH || state == DRAIN``   the group whose strobes the bus drives
``bist_clock[0]``   ``bist_active && !bist_group``                group 0 clocked, from the clear to the end
                                                                  of the switch
``bist_clock[1]``   ``bist_active && state != MARCH``             group 1 clocked, in the clear, the switch,
                                                                  the second march and the drain
==================  ============================================  ==========================================

An operation leaves the bus register one cycle after the state that
issues it, so ``bist_group`` follows the state with that delay. Group 0's
last operation goes out in the first cycle of GROUP_SWITCH, and group 1's
in the first cycle of DRAIN. Group 0 keeps its clock through the whole
switch so that its last compares set their fail flags before its clock
stops, and both groups take the clock in the clear so that every flag is
cleared. A flag of the group that waits keeps its value without a clock.

On a request the controller first raises ``bist_hold`` for two cycles, and
ingest lowers ``rec_ready`` from the cycle after it rises, for three cycles.
The idle condition, ``!ingest_busy & !resident_any & buffer_empty`` and no slot
busy, is sampled in both cycles, and the test starts only if it holds in
both. The second sample falls when ``rec_ready`` is already low, so a record
that entered on the last edge before it is seen. While the test runs,
``bist_active`` keeps ``rec_ready`` low, the wrappers ignore their
functional ports, and the unit gates of ingest, the crossbar, the
scheduler and the result buffer stay open. The slots and bank channels
take the clock from ``bist_clock`` of their group instead. A core reset
ends the test.

Throughput
----------

With every slot busy on typical dies, the block must retire a die every
80 x 8 / ``SLOTS`` cycles, which is 106.7 at ``SLOTS`` = 6, so each slot has
640 cycles for a typical die at any slot count.

The cycle costs of a slot follow from its pipeline.

=====================================================  ==============================
step                                                   cycles
=====================================================  ==============================
scheduler's choice to ``start_valid``                  6, or 7 if a die closes then
``start_valid`` to the first request                   2
first request to the last                              N - 1, plus one for each nack
last request to its record in the slot                 L + 1
last record to the first region                        3
region start (REGION, REGION_FIRST, SELECT)            3
node (MATCH, COUNT, DECIDE)                            3
column branch (SELECT)                                 +1
push                                                   +0
pop with the mask in flops                             +1
pop that reads the mask from the SRAM                  +4
region end (last POP, PACKET)                          2
last packet to the free slot                           3 + w
save                                                   14, a header word a cycle
resume                                                 load + 17
=====================================================  ==============================

Counted from the cycle after ``start_valid``, as ``busy`` is, a slot is busy
for

    T_die = (N + L + 4 + r) + sum over regions (5 + 3 n + s + q_1 + 4 q_2) + (3 + w)

cycles on a die, with these symbols.

=========  ===================================================================
symbol     meaning
=========  ===================================================================
N          records of the die, 48 for a typical die
L          fetch latency, 4
r          nacks during the load
n          nodes of the region's search
s          column branches of the region's search
q_1, q_2   pops of the region's search with the mask in flops, and with a read
w          words of the die's last packet (1 + spares used)
=========  ===================================================================

Pushes cost nothing, and a preempted search adds its save and the resume.
The search counts come from a stand-alone testbench of the slot, run with a
fetch latency of 3 on the slot RTL of commit cc9506d. That testbench is not
among the bench runs of the block. For its three sets of dies it measured
these averages.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - dies (all with no nack)
     - regions a die
     - n
     - s
     - q_1, q_2
     - T_die
   * - grid-style, 48 cells over 6 regions on 2 to 4 rows and columns each
     - 6
     - 3.81
     - 0.04
     - 0.30, 0.58
     - 177.7
   * - random, 1 to 64 records in 1 to 4 regions
     - 2.31
     - 7.77
     - 0.93
     - 2.00, 0.35
     - 122.8
   * - spread, 48 records over 6 regions, each cell on one of the region's 2
       to 4 rows or columns with the other address random, one region in ten
       with a line fail and one in twenty of scattered cells
     - 6
     - 25.3
     - 1.68
     - 9.62, 0.89
     - 639.5

The grid-style dies come closest to the typical die of the workload. For
them the formula gives 55 cycles of load, 6 x 19.08 for the regions and 7.95
for the last packet as measured, which is 177.4 against the 177.7 measured.
The rest is pops that waited for the previous packet. In the block L is 4, so
a typical die keeps a slot busy for about 179 cycles with no nack, and the
scheduler's 6 or 7 cycles come between two dies. That is about 28% of the
640 cycles. The spread dies are the costliest set. At L = 4 a stream of only
such dies would be slot-bound at about (641 + 7) / 6 = 108 cycles a die, just
over the 106.7 of the goal, by estimate, but they are not the typical die.

The bench checks the formula on one shape whose counts are known. A region
of four row lines, three column lines and two cells on rows and columns of
their own is searched along a forced path of 8 nodes with 3 column
branches and no pop but the last, so it costs 5 + 3 x 8 + 3 = 32 cycles.
The ``slots`` run checks that spacing between the region headers of such a
die on every slot. The ``budget`` run times a die of long searches from the
ports against such a die, and checks that it is preempted under a factor
whose budget ends at least 16 cycles before its run and not under one whose
budget ends at least 16 cycles after.

At full load the slots set the rate. With about 179 busy cycles and up to 7
scheduler cycles a die, six slots could retire one every (179 + 7) / 6,
about 31 cycles, by estimate. Ingest takes N + 2 cycles a die, 50 for a typical die, so the slots all
search only while a backlog is resident. In route-05 the bench measures a
die every 36.19 cycles in the full-load window of ``+test=workload`` (72
die intervals from 15.47 to 31.75 us), which scaled to 8 slots is
36.19 x 6 / 8 = 27.1 against the goal's 80. Each slot
thus spends about 6 x 36.19 = 217 cycles a die, scheduler gaps included,
against the 186 of the estimate, and the difference has not been broken
down. After the backlog the same run measures a die every 50.19 cycles,
the rate that ingest allows for typical dies at any slot count. With two
slots searching, ``+test=quarter`` measures a die every 97.79 cycles in
the same sign-off, where the slots are the limit.

The other resources are not the limit. The fail store serves eight accesses
a cycle against 2N accesses a die, plus N for each resume, and the ``res_``
link sends one word a cycle against about 6 packets of a few words each.

Derivative gilia_ras8
---------------------

The requirements plan eight solver slots and 18 SRAMs, and the sizing rule
chose six for the release (Sizing parameter). The derivative ``gilia_ras8``
is release 1.2's function at ``SLOTS`` = 8: eight stacks of 256 x 32,
eight banks of 256 x 64, the context table of 256 x 48 and the result
buffer of 256 x 32, with an 8 x 8 crossbar of 64 bits and its arbiters.
Its ports and registers are those of Gilia-RAS interface, with eight bits
of ``SLOT_ENABLE``, and it is laid out by the release's scripts on an
outline of its own. Runs plan8-clock (the clock levels and the timer's
paths) and plan8-ir (the drop map), recorded together as plan8-01,
measured release 1.2's layout, rebuilt from a clean checkout of commit
c7fd56c (final DEF sha256 43a61162..., byte for byte route-11's). The
derivative's first full pass (runs ras8-01 and ras8-02) measured what
this section estimates, and its figures are given beside the estimates.

Sources and scripts
~~~~~~~~~~~~~~~~~~~

The derivative is built from a copy of ``rtl/`` and ``tb/`` to which the
build applies the ECO's patch and then the derivative's own patch
(``make ras8-source``). That patch sets ``SLOTS`` = 8 at the top,
rewords the MBIST controller for groups of nine, and keeps the crossbar's
borders in synthesis (Crossbar tracks). Everything else already
follows ``SLOTS``: the top level instantiates 10 + ``SLOTS`` wrappers, the
crossbar and the arbiters are sized by it, and MBIST puts slot i and bank b
in group i mod 2 and b mod 2. The patch also renames the top module
``gilia_ras8``, in ``rtl/gilia_ras8.sv``, and the testbench instantiates it
by that name. The level and its sign-off carry the same name, so the
derivative's GDS, LEF, Liberty and netlist can sit in one chip library
beside release 1.2's ``gilia_ras``. The level has its own configuration and
limits. Its stages run in their own folder with the
flow configuration ``flow/gilia_ras8.mk``, which includes release 1.1's and
takes the outline that ``flow/outline.tcl`` derives.

The layout scripts are shared, and none names an instance or a slot
count. ``flow/floorplan.tcl`` finds the macros by master and sizes the
slot columns from the number of stack SRAMs, ``flow/pdn.tcl`` draws fixed
pitches over any core, ``flow/scan_stitch.tcl`` cuts the placed flops into
15 stripes, ``flow/control_trees.tcl`` and ``flow/pre_cts.tcl`` find their
nets and gates by query, and the floorplan check expects 10 macros plus
one per stack. A stage of the release reruns only when the content of its
``*_INPUTS`` changes, and the derivative's configuration, patch and
sign-off files are in none of them, so the release's layouts stay as they
are. By the same rule, any change to a shared script reruns release 1.1
and the ECO. The derivative's own changes below therefore go into hooks
and settings that only its configuration names. Where a shared script
had to take such a setting (the synthesis script's top module, the SRAM
taps' skew budget, the grid's strap pitch and the taps' points), it acts
as before when the setting is absent, and clean builds gave the releases'
final DEFs byte for byte (runs rebuild-02 and rebuild-03).

Floorplan at eight slots
~~~~~~~~~~~~~~~~~~~~~~~~

The slots form a 4 x 2 array, slots 0 to 3 in the north row and 4 to 7 in
the south row, with their stacks against the north and south edges, four a
row. The bank column and the crossbar strip stay on the west, and the
result buffer at the east end of the result band.

::

     north: APB, scan and BIST pins over the control region, clk and rst_n between stack0 and stack1
    +---------------+-------+---------------------------------------------------+
    | control       |       |  stack0       stack1       stack2       stack3    |
    | region        |       |  slot0        slot1        slot2        slot3     |
    | bank0/1 pair  |       |                                                   |
    | bank2/3 pair  | cross |                                                   |
    | bank4/5 pair  | bar   |  result band                          [buffer] -->| res_
    | bank6/7 pair  | strip |  slot4        slot5        slot6        slot7     |
    | ingest strip  |       |                                                   |
    | context table |       |  stack4       stack5       stack6       stack7    |
    +---------------+-------+---------------------------------------------------+
     west: rec_ pins at the ingest strip                           east: res_ pins

``flow/floorplan.tcl`` on the outline of run ras8-synth-01 (core
3,218.88 x 2,147.04 um) places the items as follows, in micrometres from
the south-west corner of the core. The bank column, the corridor, the
ingest strip and the strip keep their release positions, because the
script sets them from the core's west and south edges.

=========================  ================  ================  ================================
item                       x                 y                 note
=========================  ================  ================  ================================
bank column                40 to 824.5       220.0 to 1520.2   as in the release
crossbar strip             844.5 to 1174.5   0 to 2147.0       330 um, as in the release
slot columns               1174.5 to 3218.9                    four of 511.1 (release 578.7)
control region             0 to 844.5        1540.2 to 2147.0  607 um high (release 399)
south stacks (slots 4-7)   slot columns      0 to 118.8        MX, pins up
north stacks (slots 0-3)   slot columns      2028.3 to 2147.0  R0, pins down
bottom slot row            slot columns      138.8 to 973.5
result band                slot columns      973.5 to 1173.5   buffer at 2802.2 to 3218.9
top slot row               slot columns      1173.5 to 2008.3
=========================  ================  ================  ================================

The stacks now stand 94.5 um apart, which leaves 54.5 um between their
keep-outs (162 um and 122 um in the release). Each slot region is
508.1 x 834.7 um (0.424 mm2), or 505.1 um wide in the two middle columns
(0.422 mm2). The regions are narrower and taller than the release's
575.7 x 730.8 um, for nearly the same area. The floorplan stage on
ras8-synth-01's netlist puts 14,761 to 14,812 cells and 275,665 to
276,079 um2 of cells, as synthesized, in each region, which fills 65% of
it (66% in route-05). The pins keep their edges and their counts, since
the derivative adds no port: 66 ``rec_`` pins on the west edge over the
ingest strip (core y 138.8 to 200.0), 35 ``res_`` pins on the east edge
beside the result buffer (973.5 to 1014.7), and the 121 APB, scan, MBIST
and test pins on the north edge over the control region, 6.65 um apart.
The clock and the core reset are discussed under Clock tree below.

The derivative's floorplan (``flow/ras8_floorplan.tcl``) also holds each
facing pair of banks to its own height. An inclusive region for each pair
runs from the banks' west edge to the slot columns (x 40 to 1171.5) over
the pair's 327.6 um, so the pair's own cells must stay in it while the
crossbar's may use the strip as well. Each bank's arbiter takes requests
from every slot, and without the regions global placement drew 40 to 55%
of each bank's cells out of its pair's height toward the middle of the
slot array, up to 1 mm away. The bank's gated clock then had to reach
them, which set the latest flops of the tree, and banks 2 and 3 crowded
the east end of the channel of banks 0 and 1 (finding G4). With the
regions the routed tree came to 2.854 ns and 0.308 ns of flop skew at the
slow corner and the tightest gcells to 111%, against 2.948 ns, 0.444 ns
and 140% on the same RTL without them (runs ras8-10 and ras8-12). Like the
slot regions, they are removed before the clock tree is built.

Crossbar tracks
~~~~~~~~~~~~~~~

Nothing crosses a bank or a stack on Metal1 to Metal4, and Metal5 is
shared with the grid, so the crossbar's wires must pass through three
cuts: the east end of each bank channel, the strip at mid-height and, new
with the longer rows, the east edge of the strip in each slot row. Per
slot, a request is 12 wires (``fetch_valid``, ``fetch_resident`` and
``fetch_index``) and a return 72 (valid, nack, index and data). A channel
takes the 8-bit entry of every slot's request and a request bit per slot
for each of its two banks, and returns a grant of 5 wires per bank (a
valid and a slot number of 4 bits, whose width does not change).

====================================  ===========================  ===========================  ========  ======
cut                                   6 slots                      8 slots                      tracks    use
====================================  ===========================  ===========================  ========  ======
bank channel, east end                128 data, 60 request,        128 data, 80 request,        368       67%
                                      10 grant, 30 other: 228      10 grant, 30 other: 248
strip, mid-height                     512 data, 72 request,        512 data, 96 request,        1,270     51%
                                      40 grant: 624                40 grant: 648
slot row, east edge of the strip      3 x 84 = 252                 4 x 84 = 336                 3,870     9%
====================================  ===========================  ===========================  ========  ======

The track counts are the release's (Bank column and Crossbar strip), since
the channels and the strip keep their sizes. A slot row offers 834.7 um of
Metal3 and Metal5 at 0.42 um, less the spreading straps. These are
estimates, and they rest on the return multiplexers sitting in the strip.
In release 1.2 synthesis moved them into the slots: on the return path
from bank 6 to slot 2 (run plan8-clock) the selecting gates lie in
``g_slot[2].u_slot.u_fetch`` at (2,433, 1,111) um, so all eight banks'
data runs the length of the slot rows. The derivative's first placement did the same, and its global route
was 4,688 edges short of tracks, most of them along the result band east
of slot 1 (run ras8-01). The derivative's patch therefore puts
``keep_hierarchy`` on the crossbar module, which keeps the multiplexers
in the crossbar, beside the banks. The global route then uses 39.32% of
the resources and is 1,146 edges short (release 1.1: 671), and its
tightest spot, at 116% of what detailed routing can fill, is (806.4,
1,339.2) to (835.2, 1,368.0) um from the die's corner, the east end of
the channel of banks 0 and 1, which is the tightest cut of the estimate
too. Detailed routing ends there with no violation (ras8-01).

Longest fetch
~~~~~~~~~~~~~

The longest fetch runs between slot 3, at the east end of the north row,
and banks 6 and 7, whose channel is the lowest (core y 338.8 to 418.8).
Slot 7 to banks 0 and 1 is about 400 um shorter. Measured as for the
release (Request and return), from the slot's west edge at the middle of
its row and from the strip's centre at mid-height, the request's two legs
grow from 1.8 and 1.2 mm to 2.2 and 1.3 mm, and the return from 3.4 to
3.9 mm. The release's own paths were timed on its final layout at the
slow corner with the sign-off's extraction (run plan8-clock,
``report_checks`` between the flops of slot 2 and bank 6), and the
distances in the table are those between the cells of each path.

=====  =======================================  ============================  ======================
cycle  path                                     release 1.2, slot 2 and bank  gilia_ras8, slot 3 and
                                                6 as placed: wire, data       banks 6 and 7: wire and
                                                delay, slack                  slack, estimate
=====  =======================================  ============================  ======================
0      slot fetch flops to the strip's          2.0 mm, 4.00 ns, +1.44 ns     2.2 mm, +0.7 ns
       request flops
1      strip to the arbiter of banks 6 and 7,   1.0 mm, 3.58 ns, +2.03 ns     1.3 mm, +1.6 ns
       SRAM input flops
2      input flops to the SRAM pins             not measured                  as the release
3      SRAM read to the capture flops           see SRAM read                 as the release
4      capture flops, multiplexer, slot's       2.6 mm, 4.78 ns, +0.61 ns     3.9 mm, -0.2 to
       input register                                                         -0.4 ns before repair
=====  =======================================  ============================  ======================

The derivative's slacks take the release's wire at its own delay per
millimetre as placed and add the extra length. That delay is high: the
return of release 1.2 crosses 1.9 mm of its 2.6 mm on one ``sg13g2_buf_2``
and one ``sg13g2_buf_1`` (slews of 1.3 and 1.6 ns), because its slack
needed no more, and its capture clock at slot 2 is 0.34 ns earlier than the
launch clock at bank 6. Setup repair to the flow's 0.5 ns margin buffers
such a wire at a fraction of that delay, so every stage is planned to fit
its cycle with L = 4. The fifth cycle that the requirements allow stays in
reserve: if the placed derivative shows the return under +0.3 ns after
repair, a register at the east edge of the strip in each row splits it,
and a typical die costs one cycle more (Throughput). Release 1.2's layout
also shows bank 6's SRAM input flops (``memory_address``) at about
(891, 737) um, at the strip's west edge 300 um north of their channel,
because no script holds them beside the macro as
``flow/capture_flops.tcl`` does for the capture flops. Cycle 2 was not
timed, and the derivative inherits the same placement.

Outline at eight slots
~~~~~~~~~~~~~~~~~~~~~~

By the rule of Floorplan, Outline, we first estimated the core from the
frozen RTL's 2.339 mm2 of cells with scan flops plus two slots. A slot is
about 0.277 mm2 as synthesized (Slot array) and 3,053 registers
(synth-01), each 14.5 um2 larger as a scan flop, so about 0.321 mm2. The
18 macros take 8 x 93,181 + 70,850 + 9 x 49,488 um2 = 1.262 mm2. That
gives

    A_core = (2.981 + 1.262) / 0.62 = 6.843 mm2,

or 3,204 x 2,136 um, by estimate. The first synthesis came out 1% larger.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The outline is fixed at the RTL freeze. The derivative's RTL froze with
its first full pass (run ras8-02), as rtl/ with the ECO's patch and the
derivative's patch of commit 8dadaec, and ``flow/gilia_ras8.mk`` has
carried this outline since. Its synthesis has 141,817 cells (141,799
standard cells and the 18 SRAMs), 29,640 of them registers, with
3,020,152 um2 of cells counted as scan flops and 1,261,691 um2 of
macros. At 62% the core needs 6,910,034 um2, and at 3:2 on the site grid
that is

====  ====================================  ===================  ================
      corners (um)                          size (um)            area, aspect
====  ====================================  ===================  ================
core  (10.08, 11.34) to (3228.48, 2158.38)  3,218.40 x 2,147.04  6.910 mm2, 1.499
die   (0, 0) to (3238.56, 2169.72)          3,238.56 x 2,169.72  7.027 mm2, 1.493
====  ====================================  ===================  ================

The first synthesis (run ras8-synth-01, 142,114 cells) had given a die
0.48 um wider. Later changes to the derivative's RTL need a reason from a
report, a review or a failing test.

Power grid and taps
~~~~~~~~~~~~~~~~~~~

We estimated the derivative's full-load power by unit from the
sign-off's table of release 1.1 (run modes-01), whose total differs from
release 1.2's 112.23 mW (route-10) by 0.23 mW. A searching slot's clock
tree and gates take 3.52 mW (power-01, layout B), 21.1 mW for six.
``ras8-bench-01`` retires dies 17% faster than the release, which scales
the fail store, the crossbar, the result buffer and the bank reads.

=====================  ==================  ========================================  ===================
part                   release 1.1 (mW)    scaling                                   gilia_ras8 (mW),
                                                                                     estimate
=====================  ==================  ========================================  ===================
slots                  56.09               8 / 6                                     74.8
clock tree and gates   28.76               slots' 21.1 x 8 / 6, the rest x 1.1       36.6
scheduler              2.74                two more busy trackers                    3.5
rest                   19.64               fail store, crossbar, result buffer       21.4
                                           +17%
SRAMs                  4.78                two stacks, +17% bank reads               5.6
total                  112.00                                                        142
=====================  ==================  ========================================  ===================

Scaling the cells of release 1.2 by the cell count (142,114 against
110,877) gives 143 mW. We plan with 142 mW, 1.27 times release 1.2.

The drop map of release 1.2 (run plan8-ir, 112.23 mW) gives 1.3077% on
VDD and 1.292% on VSS, at the same points as route-10. It shows two parts.
Beside the taps the rails already sit 8.4 to 10.6 mV down (medians
within 100 um of the centre and the east taps), which is about 60% of
the worst 15.7 mV. The rest builds up east of the east taps: east of the
north-east tap the median rises from 10.3 mV to 15.5 mV at 700 um, and
the slot array's east edge holds every worst point. The bank column, with its
dense SRAM grid, sits at a median of 5.8 to 6.8 mV. The taps' currents
agree. Of the 93.5 mA on VDD, the east taps deliver 23.2 mA (north-east)
and 22.4 mA (south-east, by difference), the centre tap 20.2 mA and the
two taps over the bank column 13.6 and 14.1 mA.

``flow/pdn.tcl`` keeps its pitches on the larger die and adds straps, so
the grid's resistance per square is unchanged. The part beside the taps
then scales with the tap current, 1.27 times. The part east of the east
taps scales with the load per area, unchanged, and with the square of the
distance to the east edge, which grows from 742 to 824 um because the
east taps stay at the VDD strap nearest three quarters of the width
(x = 2,405.1 um). That gives 13.0 + 6.4 = 19.4 mV, and scaling the whole
drop with the power gives 19.9 mV. So the derivative's full-load drop is
1.62 to 1.66% by estimate, against the share of 1.6%, and the grid as
it scales does not keep it under the share. The test modes stay below it.
The first full pass measured 145.21 mW and 1.833% on VDD and 1.764% on
VSS, with the worst points at the east edge (run ras8-02).

=============  ========================================  ===============  ================
mode           release 1.2, power and drop VDD / VSS     gilia_ras8       gilia_ras8 drop,
                                                         power, estimate  estimate
=============  ========================================  ===============  ================
full load      112.23 mW, 1.308% / 1.292% (route-10)     142 mW           1.62 to 1.66%
MBIST          98.19 mW, 1.001% / 0.982% (eco1-mbist)    114 mW           1.16%
scan shift     89.85 mW, 1.084% / 1.050% (eco1-shift)    111 mW           1.34%
=============  ========================================  ===============  ================

The derivative's own test-mode runs measured 114.98 mW and 1.14% for
MBIST and 110.17 mW and 1.32% for scan shift (run ras8-03).

The map shows that the taps' positions, more than the straps' pitch, set
the worst drop: the east taps carry the most current and the worst points
lie beyond them. The derivative therefore moves the four diagonal taps
east by a tenth of the core width, the west pair from a quarter to 0.35
of the width (x = 1,137 um, over the strip's east edge) and the east pair
from three quarters to 0.85 (x = 2,746 um, between slot columns 2 and 3),
on the same three strap heights. The east pair then stands 483 um from
the east edge, the stretch between the centre and the east taps is fed
from both sides, and the bank column, which has about 7 mV in hand on the
map, is fed from 322 um further east. By the same split this gives about
16 mV, or 1.3%, by estimate. ``scripts/power_taps.py`` takes the tap
points from the derivative's make file (``RAS8_TAP_POINTS``), with the
quarter points as its default for the releases, and each tap lies on the
TopMetal1 strap of its net nearest its point.

Built, the move fell short of the estimate (run ras8-05): 1.642% on VDD
and 1.705% on VSS at 144.37 mW, with the worst points now in the
south-west corner over the ingest strip. Even the points beside a tap sat
6.5 to 7 mV down and the far points of every region 14 to 20 mV, so most
of the drop comes from spreading the current sideways between the upright
TopMetal1 straps, which only the Metal5 straps and the Metal1 rails
carry. Moving the west pair east had also left the bank column short,
and MBIST, whose current sits largely in the SRAMs, dropped 2.07% on VDD
and 2.18% on VSS. Taps at 0.3 and 0.8 of the width gave 1.68% and 1.59%,
so the taps' position moves the drop between regions without lowering it.

The derivative therefore takes the fallback as well. Its Metal5 spreading
straps run every 14 rows (52.92 um) instead of 26. A strap lies over the
rail of its own net, 0.9 um above the row edge, so the pitch must be an
even number of rows whose half is odd; trials at 12 and 13 rows shorted
the VSS straps to VDD via stacks. The straps sit 4 rows above the
release's offset, which keeps them clear of the ends of the TopMetal1
pieces over the west corridor (run ras8-06). The east pair of diagonal
taps stays at 0.85 of the width and the west pair returns to the quarter
points, for the bank column's sake. On a trial layout with 12-row straps
these taps gave 1.49% and 1.45% at full load and 1.09% and 1.05% in
MBIST (ras8-06).

=====  ==========================  ==========================
point  VDD tap (x, y)              VSS tap (x, y)
=====  ==========================  ==========================
C      1,649.08, 1,074.86          1,611.28, 1,094.86
SW     817.48, 538.10              779.68, 558.10
SE     2,783.08, 538.10            2,745.28, 558.10
NW     817.48, 1,611.62            779.68, 1,631.62
NE     2,783.08, 1,611.62          2,745.28, 1,631.62
=====  ==========================  ==========================

The points are in micrometres from the die's south-west corner, which is
the origin of the hand-off LEF. The chip places its TopVia2 at these
crossings. Both changes belong to the derivative's own configuration:
``flow/pdn.tcl`` takes the pitch and offset from it and keeps the
release's 26 rows otherwise.

Clock tree
~~~~~~~~~~

``scripts/clock_levels.tcl`` walks ``clk`` from its port through buffers
and gates to a flop and reports each level. On release 1.2's final layout
at the slow corner (run plan8-clock) it reproduces the check's 2.968 ns
of insertion and 0.350 ns of flop skew.

==============================  =================  =================  ====================
level (ns)                      latest flop,       earliest flop,     latest flop under
                                bank 7 arbiter     slot 1 stack       a leaf gate, bank 7
                                                                      capture
==============================  =================  =================  ====================
root, port to first buffer      0.050 (34 um)      0.050              0.050
trunk, three fixed buffers to   0.535 (1,471 um)   0.590              0.535
the core centre
trunk, tree builder's buffers   0.937 (1,227 um,   0.636 (890 um,     0.937
to the unit gate                4 buffers)         3 buffers)
unit gate and buffers below it  0.261              0.220              0.551
leaf gate                                                             0.269
leaf buffers                    1.184 (5)          1.122 (7)          0.596 (3)
insertion                       2.968              2.618              2.938
==============================  =================  =================  ====================

The distances are between the pins that each level drives. Half of the
latest insertion is trunk, and the builder's part of it runs at 0.76 ns a
millimetre on ``sg13g2_buf_2`` to ``sg13g2_buf_8``, against 0.36 ns for
the fixed ``sg13g2_buf_16`` chain. The release's 21 unit gates on ``clk``
see their clock between 1.07 and 2.17 ns.

On the derivative the fixed trunk grows by 292 um and the builder's way
from the core centre to bank 7's gate by 258 um, so the same tree would
reach 2.968 + 0.11 + 0.20 = 3.27 ns by estimate. The derivative's first
clock tree (the clock-tree stage on ras8-synth-01's netlist) agrees. The
tree builder puts its latency at 2.570 to 2.929 ns with a skew of
0.359 ns, against 2.292 to 2.672 ns and 0.380 ns for release 1.1's tree
from the same flow, and release 1.2, an ECO of that layout, ends at
2.968 ns. The same 0.26 ns more gives 3.23 ns. The derivative's tree therefore
misses the 3.0 ns limit by about 0.25 ns unless it changes, while its
skew is no worse. The routed first pass, still with the release's tree,
measured 3.131 ns of insertion and 0.340 ns of flop skew at the slow
corner, and 0.603 ns of skew with the SRAMs' early clocks (run ras8-02).

We planned two changes, and built and measured both at the clock-tree
stage on one placement of the frozen RTL (run ras8-04).

#. The clock and the core reset enter between the keep-outs of stacks 0
   and 1 (x = 1,668.3 to 1,722.4 um on the die, 54.1 um wide), at
   x = 1,695.4 and 1,705.4 um. With four columns the rule of
   ``flow/floorplan.tcl``, just west of stack 0's keep-out, puts ``clk``
   at x = 1,196.6 um, 423 um west of the core centre (1,619.5 um), and its
   trunk runs 1,508 um against release 1.2's 1,216 um. From the gap the
   trunk runs 1,161 um straight down the boundary of slots 0 and 1. The
   middle of the north edge lies over stack 0, as in the release.
   ``flow/ras8_floorplan.tcl`` runs the release's floorplan and then
   places the two pins, and the floorplan check holds them there.
#. A second fixed level of four ``sg13g2_buf_16`` at the centres of the
   core's quarters, each 1,341 um from the root, was to take the top of
   the tree from the builder. It did not pay. The builder balances every
   branch, the ones behind gates included, so insertion is set by the
   slowest branch by nature, and that branch runs inside the slots: a slot's
   unit gate saw its clock at 1.17 ns and its cache entries' gates and
   leaf buffers took 1.67 ns more. The builder also grew each quarter's
   tree from the centre of the quarter's loads rather than from the
   buffer, which sent the north-west quarter 540 um back south first, and
   the four quarters' loads were uneven (7, 4, 61 and 3). With the quarter
   level the latest flop stayed at 2.93 to 3.01 ns and the flop skew at
   0.31 to 0.38 ns, whatever the builder's settings.

What did pay were the builder's own settings. Sink clusters up to 150 um
wide, against 60 in the release, and no ``sg13g2_buf_2`` took the latest
flop to 2.646 ns and the flop skew to 0.174 ns at the clock-tree stage,
with 6,253 clock buffers against 10,823, because the slot trees reached
their cache entries' gates in 0.58 ns instead of 0.85 ns. The derivative
therefore keeps the moved entry, takes these settings
(``DERIVATIVE_CTS_ARGS`` of the tool settings, named by
``flow/gilia_ras8.mk``), and has no quarter level. The release's trunk of
three fixed buffers stays, now from the moved pin.

Unit gates stay at the centroids of their loads. Gating the eight slots
and eight banks at the root instead would add a gate and the longest
branches after it to the shared trunk, which the requirements name as the
cost that lengthens insertion.

The skew counts the early SRAM clocks of ``flow/post_cts.tcl``, whose lead
of 0.25 ns may come out at up to 0.33 ns within its tolerance. Over 0.35
ns of flop skew that could pass 0.6 ns, so the derivative's flow gives the
step a budget (``CLOCK_SKEW_BUDGET``, 0.55 ns) and the step refuses any
tap that puts an SRAM clock more than that before the latest flop. An SRAM
whose lead is already within the tolerance is kept only if it is also
within the budget. Where no tap meets both, the step keeps the nearest
lead that it found and warns, and the clock-tree check, which holds the
skew over every flop and SRAM clock pin to 0.6 ns, decides. The releases'
flow gives no budget, and their step is unchanged.

Scan, MBIST and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow still stitches 16 chains. On ras8-synth-01's placement the 15
``clk`` chains hold 1,968 or 1,969 flops and chain 15 holds 111 ``pclk``
flops, so a full shift takes 1,969 x 40 ns = 78.8 us at 25 MHz (61 us in
the release). MBIST tests 18 memories in two groups of nine. Group 0 holds
banks 0, 2, 4 and 6, the stacks of slots 0, 2, 4 and 6 and the context
table, and group 1 the odd banks and stacks and the result buffer, so each
group takes two of the four columns in both rows. The controller's cycle
count does not change with the group size, 2 x 2,560 + 21 = 5,141 cycles,
and the bench measures 5,146 cycles from the ``bist_start`` rise to
``bist_done`` (run ras8-bench-01), within the 5,160 of Gilia-RAS
interface, MBIST, whose group table the derivative needs in its own
version.

======================================  ======================  ======================
figure                                  release 1.2, 6 slots    gilia_ras8, 8 slots
                                        (route-10)              (ras8-bench-01)
======================================  ======================  ======================
die interval at full load (cycles)      36.19, 72 intervals     30.95, 40 intervals
slot cycles a die (slots x interval)    217                     248
ingest die interval (cycles)            50.19                   49.96
quarter load, 2 slots (cycles)          97.79                   97.79
MBIST, request to done (cycles)         5,146                   5,146
======================================  ======================  ======================

The goal of 80 cycles a die at eight slots is now measured directly, and
30.95 cycles meets it 2.6 times over. A slot spends 14% more cycles a die
than in the release. More slots meet on each bank and in the scheduler's
sequencer, and the window (15,597 to 23,334 ns) is shorter because the
backlog of 32 dies drains faster (25 to 10 dies resident), but the
difference has not been broken down.

The ``res_`` link does not bind at eight slots. The workload run prints
its load over the full-load window, and a word leaves in 67.21% of the
window's 1,238 cycles, because a die sends 20.8 words there and not the
30 that the review estimated (run ras8-bench-02). The result arbiter is
busier, at 87.6%, since a packet of w words holds it for w + 1 cycles.
A monitor outside the project's bench counted about 31 of a slot's 248
cycles a die spent waiting on the result path (a finished search waiting
for its last packet's grant, or a pop held for the previous packet), which
is most of the 14% above. Every slot holds a die throughout the window,
apart from gaps of 7 to 11 cycles between dies, and about a quarter of a
slot's cycles go to loading records. The full-load window therefore stays
where it is: every slot is busy in it, and the power that the drop and the
power ratios are signed off against is that of every slot working.

Risks
~~~~~

A review should attack these budgets first.

* Cell count. 142,114 cells in one level against the sign-off's fit of
  about 150,000 at this node leaves 5%. The size limit of 282,000 cells
  would not catch a netlist over that fit.
* Outline. The slot regions are 65% full as synthesized, as in the
  release, before scan flops and repair. The pins keep their counts and
  spans, so ``rec_`` stays at 0.93 um a pin.
* Insertion and skew. The release's tree reached 3.131 ns and 0.603 ns
  of skew on the derivative (ras8-02). The moved entry and the builder's
  settings of Clock tree, without the quarter level, gave 2.646 ns at the
  clock-tree stage (ras8-04). From that stage to the routed layout the
  first pass grew by 0.20 ns, so the routed tree was expected at about
  2.85 ns. The routed layout of run ras8-05 measured 2.654 ns of insertion,
  0.473 ns of skew and 0.276 ns among the flops at the slow corner, and
  the final one of ras8-06, with the denser grid, 2.806, 0.462 and
  0.291 ns.
* Drop. 1.62 to 1.66% at full load with quarter-point taps by estimate,
  and 1.83% measured (ras8-02), that is 2.3% at 1.25 times full load
  against 2%. The moved taps alone gave 1.64% and 1.71% and pushed MBIST
  to 2.07% (ras8-05). With Metal5 spreading straps every 14 rows and
  the west taps back at the quarter points the final layout drops 1.47%
  and 1.49% (ras8-06). The chip must agree to the taps.
* Fetch at 8 x 8. The return from bank 6 to slot 3 is 3.9 mm, and the
  release's own return ran on weak buffers with 0.34 ns of clock skew
  against it. The multiplexers must stay in the strip, and the SRAM input
  flops may stand far from their banks, as bank 6's do in release 1.2.
* Port budgets. The ``rec_`` and ``res_`` registers hang on a longer tree,
  and the east edge lies 154 um further from the root, so the port skew
  (0.140 ns on layout B of power-01, at most 0.5 ns) must be measured
  again.
