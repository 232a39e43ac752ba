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
holds about 100,000 cells and 10 + ``SLOTS`` SRAMs, which is 18 at the
planned ``SLOTS`` = 8. What the ports and registers show is fixed in the
document Gilia-RAS interface, and we refer to its sections by title.
Figures marked as estimates come from the arithmetic in this document and
not from a run. The first synthesis and the first placed and routed runs
replace them, and each replacement names its run.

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

========================  ============================================  =============  ===========
unit                      modules                                       memories       cells,
                                                                                       estimate
========================  ============================================  =============  ===========
ingest                    ``gilia_ingest``                                             1,500
fail store                ``gilia_fail_store``, ``gilia_bank`` x 8      8 x 256 x 64   2,500
crossbar and arbiters     ``gilia_crossbar``, ``gilia_bank_arbiter``                   4,500
solver slot (x SLOTS)     ``gilia_slot`` and its parts                  1 x 256 x 32   11,500 each
scheduler                 ``gilia_scheduler`` and its tables                           1,500
die-context table         ``gilia_context_table``                       1 x 256 x 48   300
result buffer             ``gilia_result_buffer``                       1 x 256 x 32   600
APB and core registers    ``gilia_apb_regs``, ``gilia_core_regs``,                     1,200
                          ``gilia_cdc_handshake``
MBIST                     ``gilia_mbist`` and the wrapper collars                      2,500
========================  ============================================  =============  ===========

The macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` for the banks,
``RM_IHPSG13_1P_256x48_c2_bm_bist`` for the context table and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the stacks and the result buffer.
Every one sits behind ``gilia_sram``, which drives ``A_MEN`` as exactly the
OR of ``A_REN`` and ``A_WEN``, so no memory is enabled in a cycle without an
access. The wrapper also holds the read capture flops and the MBIST collar,
ties ``A_DLY`` high and keeps the macro's own BIST port inactive.

Every flop has an asynchronous reset, and every unit in the core domain runs
on ``clk`` or a gated copy of it with the synchronized core reset.
``SLOTS`` is set only at the top and passed down.

Ingest
~~~~~~

Ingest registers ``rec_valid`` and ``rec_data`` in flops beside the west
pins and drives ``rec_ready`` from a flop, so ``rec_ready`` never depends
combinationally on the link's inputs. It has room for two records, which is
why at most one record more than the one that waits is accepted before
``rec_ready`` falls. The stream rules are those of the interface section
"Stream rules", applied to every accepted record in order.

For every closed die ingest also computes the cost estimate E of the
interface section "Scheduling and preemption" and saturates it at 16 bits.
It asks the scheduler whether the die of an opening record is still
resident, and holds the record until it is not. It also holds it while all
32 places are taken.

Fail store
~~~~~~~~~~

The store has eight bank channels, one ``gilia_bank`` each. A channel holds
a bank's arbiter, address multiplexer, wrapper with capture flops and
collar, and the delayed grant that tells the crossbar which slot a read was
for. The ingest write takes priority over every slot read, and the slots
share the rest by round robin. A slot that loses is told so by a nack and
issues the request again.

Record fetch
^^^^^^^^^^^^

A record reaches its slot through four pipeline cycles.

=====  =============  ==========================================================
cycle  place          what happens
=====  =============  ==========================================================
0      slot,          The slot's request flops drive ``fetch_valid``,
       crossbar       ``fetch_resident`` and ``fetch_index``. The crossbar
                      registers the request on its way to the banks at the edge
                      that ends the cycle.
1      bank channel   The arbiter of bank ``fetch_index`` mod 8 sees every
                      slot's request and the ingest write. The write wins, and
                      otherwise the round robin picks one slot. The address
                      {``fetch_resident``, ``fetch_index[5:3]``} reaches the
                      SRAM pins before the edge that ends the cycle.
2      bank channel   The SRAM reads, and the capture flops at ``A_DOUT`` take
                      the data at the edge that ends the cycle.
3      crossbar,      For each slot, the crossbar selects the data of the bank
       slot           that the slot asked in cycle 0. ``fetch_return_valid`` is
                      set if that bank granted the slot, and
                      ``fetch_return_nack`` if it did not. The slot registers
                      the return at the edge that ends the cycle.
=====  =============  ==========================================================

The fetch latency L is the number of cycles from ``fetch_valid`` to its
``fetch_return_valid`` or ``fetch_return_nack``. L is 3 in this pipeline,
so the record sits in the slot's input register four edges after the edge
that loaded the request flops. The crossbar carries each slot's request
along the pipeline itself, to know which bank to select and which index to
return. A further stage can go on the request or the return path if placed
timing needs it, and the slot must work for L from 3 to 5.

A slot issues at most one request a cycle, and a bank serves one access a
cycle. Consecutive record indices fall in consecutive banks, so slots that
load at the same time rotate through the banks with few conflicts.

Crossbar and arbiters
~~~~~~~~~~~~~~~~~~~~~

There is one round-robin arbiter per bank over the ``SLOTS`` slot requests,
with the ingest write ahead of them. The crossbar is a plain pipeline. It
registers every slot's request in the strip, and it returns data through
``SLOTS`` 8-to-1 multiplexers of 64 bits, selected by each slot's own
delayed request. Its wires cross up to about 3 mm (see Timing budgets), so
every path through it starts and ends at a flop.

Solver slots
~~~~~~~~~~~~

A slot caches row (16 bits), column (12), region (4) and type (2) of up to
64 records in flops, 2,176 flops in all. While it loads, it compares every
arriving record with those already cached, using the 64 comparators that
the search uses, and leaves an exact repeat (same region, row, column and
type as a lower index) out of the search. Records may return in any order,
so the lower index is the one kept.

The search is the branch and bound of the interface section "Repair
search", one region at a time in ascending order. A node takes two cycles at
least. In the first, the chosen row or column is broadcast to the 64
comparators and every record that it covers is cleared from the uncovered
mask. In the second, a priority encoder and a 64-to-1 multiplexer pick the
next record. The forcing counts (uncovered single-cell records in that
record's row and column) may take a third cycle if timing needs it.

The stack lives in the slot's own 256 x 32 SRAM as eight frames of 32
words. A search owns one frame with at most eight levels and a header. A
push writes three words (the 64-bit mask and a word of decision and
counts), and a pop reads two. The slot keeps the top level's mask in flops
and reads the next level's mask ahead of a pop. Read data arrives two edges
after the read, as for every wrapper.

On ``preempt`` the slot stops at the next node boundary, writes its live
registers into the frame header, and ends with ``done_saved`` set. A slot
that is loading records, writing a packet or about to finish may finish
instead. A resumed search reloads the records from the fail store with the
same repeat removal, reads its header and goes on where it stopped, so its
packets equal those of an uninterrupted run. Packets already written for
earlier regions are not repeated. A die closed with overflow or protocol
error (``start_status`` 2 or 3) loads nothing and writes one packet.

Each slot has its own clock gate at the root of its subtree.

Scheduler
~~~~~~~~~

The scheduler keeps the resident table in flops (32 entries of valid, die
and state), an arrival-order queue of closed dies, a list of at most three
saved searches per slot (die and resident index, frame, dies finished since
it was saved), and one budget counter per slot. It applies the rules of the
interface section "Scheduling and preemption" exactly. A saved search uses
the lowest frame of its slot that holds no other saved search, so a slot
uses at most four of its eight frames. New dies start only on slots whose
enable bit is set, and a slot whose bit is clear still resumes its saved
searches. An assertion in the scheduler checks that no slot ever holds more
than three saved searches.

The slot-enable mask and budget factor reach the scheduler from the core
copy of the settings. A changed setting applies from the next start.

Die-context table
~~~~~~~~~~~~~~~~~

``gilia_context_table`` holds one 48-bit entry per die number in the
256 x 48 SRAM: resident index, record count, status, cost estimate,
preemption count, and the slot and frame of a saved search. It is written
when a die closes and when it is preempted, and read when it starts or
resumes. An entry means something only while the resident table marks its
die resident, so the SRAM never needs clearing.

Result buffer
~~~~~~~~~~~~~

A round-robin arbiter grants one slot's ``result_request`` at a time, and
only when the FIFO has room for a whole packet (9 words). The granted slot
sends its words on consecutive cycles, and they are registered and written
into the 256 x 32 SRAM, which works as a FIFO. The SRAM has one port, so a
few words are read ahead into flops, which lets ``res_valid`` stay high while
the port is busy with a packet write.

``res_valid``, ``res_data`` and ``res_last`` come straight from flops beside
the east pins, and ``res_ready`` feeds only a small skid stage. The buffer
watches headers, and when the last word of a packet with ``die_last`` leaves
the port, it pulses ``report_valid`` with the die. ``buffer_empty`` goes to
MBIST and to ``STATUS``.

APB and core registers
~~~~~~~~~~~~~~~~~~~~~~

The register map and the ``pslverr`` rules are those of the interface
section "APB registers". ``gilia_apb_regs`` holds the APB registers in the
``pclk`` domain behind its own clock gate. Settings (``SLOT_ENABLE``,
``BUDGET``) and the ``CONTROL`` start request reach the core through
``gilia_cdc_handshake``, a request and acknowledge crossing whose data is
held stable while the request toggle passes two-flop synchronizers. A read
of a core register (offset 0x100 and up) goes the same way to
``gilia_core_regs``, which holds the 16-bit counters and ``STATUS`` in the
core domain. Core events for ``IRQ_STATUS`` cross as toggles.

After ``presetn`` the APB side sends its reset values again, and until the
first settings arrive after a core reset the core uses the reset values.

Clock and reset logic
~~~~~~~~~~~~~~~~~~~~~

Each domain has a ``gilia_reset_sync`` (asynchronous assertion, release
through two flops), which passes the raw reset through in scan test. The
asynchronous ``bist_start`` passes a ``gilia_sync`` and an edge detector in
the core. Every first synchronizer stage feeds only its second stage.

Internal interfaces
-------------------

These signals are fixed for every unit. Widths follow the name where they
are not 1.

Shared wrappers
~~~~~~~~~~~~~~~

=========================  ==================================================================
module                     use
=========================  ==================================================================
``gilia_sram #(WIDTH)``    256 words of 64, 48 or 32 bits. A read issued in cycle k (address
                           sampled at the edge that ends cycle k) gives ``read_data`` and
                           ``read_data_valid`` during cycle k + 2, and ``read_data`` holds
                           until the next read. Read and write are never asserted together.
                           While ``bist_active`` is high the MBIST bus drives the memory.
``gilia_clock_gate``       Latch-based integrated clock gate (``clk``, ``enable``,
                           ``test_enable``, ``gated_clk``). The enable is sampled while
                           ``clk`` is low.
``gilia_sync``             Two-flop synchronizer for a level, with a reset value.
``gilia_reset_sync``       Reset synchronizer with the scan-test bypass.
=========================  ==================================================================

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
``close_estimate[15:0]``    ingest, scheduler           cost estimate E, saturating
``free_valid``              scheduler, ingest           a place in the store is free
``free_resident[4:0]``      scheduler, ingest           the lowest free resident index
``allocate``                ingest, scheduler           pulse when ingest opens a die on
                                                        ``free_resident``
``check_die[7:0]``          ingest, scheduler           die of the opening record, from a register
``check_resident``          scheduler, ingest           that die is closed and not yet reported,
                                                        decoded from the resident table for ingest
                                                        to register
``ingest_busy``             ingest, MBIST               a die is open or a record is held
``bist_hold``               MBIST, ingest               lower ``rec_ready`` now
``bist_active``             MBIST, every unit           MBIST runs, keep ``rec_ready`` low and open
                                                        every clock gate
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
``test_mode`` and the MBIST bus to its stack.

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
``busy``                     out    high from the cycle after ``start_valid`` until ``done_valid``
``done_valid``               out    one-cycle pulse, the slot is free again
``done_saved``               out    with ``done_valid``, 1 if preempted and saved, 0 if finished
``fetch_valid``              out    registered request
``fetch_resident[4:0]``      out    resident index of the request
``fetch_index[5:0]``         out    record index of the request
``fetch_return_valid``       in     data for a request, L cycles after its ``fetch_valid``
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
bist_active``.

MBIST bus
~~~~~~~~~

``gilia_mbist`` broadcasts ``bist_active``, ``bist_read``, ``bist_write``,
``bist_address[7:0]``, ``bist_data``, ``bist_expect`` and ``bist_clear`` to
all 10 + ``SLOTS`` wrappers. Each wrapper returns a sticky ``bist_fail``,
and a unit with several memories returns the OR of theirs.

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

``clk`` enters on the north edge near the middle and is driven to a root
near the centre of the core. Unit clock gates sit at the roots of their own
subtrees and not at the clock root, so that gating adds no stage to the
shared trunk. ``pclk`` drives a small tree in the control region.

Each reset acts on its own domain alone, with the visible behaviour of the
interface section "Resets". ``rst_n`` drops every open and resident die and
every queued result. Residency is held in flops, so no SRAM needs clearing.
``presetn`` returns the APB registers to their defaults while the core goes
on with the default settings. No port accepts a transfer while the logic
behind it is in reset.

Every crossing between the domains is a handshake or a toggle with held
data, or the synchronized ``bist_start``. The constraints bound each
crossing and each asynchronous input by one core period (6.25 ns), with no
hold check.

Clock gating and power
----------------------

Every flop that can stop sits behind a unit gate: one per slot inside the
slot, one per bank channel, and one each for ingest, scheduler, result
buffer, MBIST, core registers and the APB register file on ``pclk``. A unit
gate is enabled while its unit has work, or while ``bist_active`` is high,
and its ``test_enable`` is ``test_mode``, or ``test_mode | bist_active``
where the unit owns a memory. Below the unit gates, synthesis infers gates
for registers with an enable, and we add fine-grained gates by hand only
where it cannot.

The flops left ungated are the synchronizers and reset synchronizers, which
must see their inputs in any cycle, and the few port flops that watch an
input. By estimate they are fewer than 100 of about 21,000, against the
target of at least 90% behind gates. A port register takes no enable from
an input port, so no input path ends at a clock gate. At idle only the
clock trunk up to the unit gates, the ungated flops and leakage draw power.

==============  ==============================================================================
workload        definition
==============  ==============================================================================
full load       every slot searching, ingest offered one record per cycle, ``res_ready`` high
quarter load    a quarter of the slots (2 of 8, or ``SLOTS``/4 rounded) searching, ingest at
                the rate that keeps them fed, the other slots idle
idle            clocks running, no record offered, no search, no APB traffic
typical die     48 records over 6 regions, mostly single-cell fails clustered on 2 to 4 rows
                and columns per region, one region in ten with a line fail, one in twenty
                unrepairable
==============  ==============================================================================

The testbench runs ``+test=workload``, ``+test=quarter`` and
``+test=idle`` for these workloads, and their activity on the routed
netlist gives the three power figures. Standard-cell idle power must be at
most 15% of full load, and quarter load at most 40%. The sustained workload
run also prints ``FIGURE die_interval_cycles`` and ``FIGURE slots``.

Note that MBIST accesses every SRAM in every cycle, while the full-load
workload keeps only a few busy. From the typical Liberty's access energies
(the 256 x 64 takes 49.6 pJ a read and 63.4 pJ a write, the 256 x 48 37.8
and 48.4 pJ, the 256 x 32 26.0 and 33.4 pJ), March C- with equal reads and
writes draws about 120 mW in the 18 SRAMs alone at 160 MHz. This is an
estimate, and it may exceed the full-load power on which the IR drop is
signed off, so we also compute the power of the MBIST run and compare it
with 1.25 times full load.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle, wider than tall, sized so that the cells and
macros fill 62% of it:

    A_core = (A_cells + A_macros) / 0.62,  W = sqrt(1.5 A_core),  H = W / 1.5

A_cells is the synthesized cell area with every flop counted at the area of
its scan equivalent, because flops are swapped for scan flops after the
floorplan. A_macros is 8 x 93,181 um2 (784.48 x 118.78 um each) for the
banks, 70,850 um2 (596.48 x 118.78 um) for the context table and
(1 + ``SLOTS``) x 49,488 um2 (416.64 x 118.78 um) for the stacks and the
result buffer, which is 1.262 mm2 at ``SLOTS`` = 8.

The estimate until the first synthesis counts 21,000 flops at 63.5 um2
(``sg13g2_sdfrbpq_1``) and 86,000 other cells at about 9.5 um2, or
2.151 mm2 of cells. That gives A_core = 3.412 / 0.62 = 5.50 mm2, so the
core is about 2,873 x 1,916 um. The first synthesis replaces this estimate,
and the outline is then fixed at RTL freeze.

Arrangement
~~~~~~~~~~~

::

     north: APB, scan and BIST pins over the control region, clk near the middle
    +-----------------+-------+--------------------------------------+
    | control region  |       | stack0   stack1   stack2   stack3    |
    |                 |       | slot0    slot1    slot2    slot3     |
    | bank0  R0       |       |                                      |
    |   channel       |       |                                      |
    | bank1  MX       |       |                                      |
    | bank2  R0       | cross |                                      |
    |   channel       | bar   |  result band           [buffer] ---> | res_
    | bank3  MX       | strip |                                      |
    | bank4 / 5       |       | slot4    slot5    slot6    slot7     |
    | bank6 / 7       |       |                                      |
    | ingest strip    |       |                                      |
    | context table   |       | stack4   stack5   stack6   stack7    |
    +-----------------+-------+--------------------------------------+
     west: rec_ pins at the ingest strip                  east: res_ pins

On the estimated outline the main items lie as follows. Coordinates are in
micrometres from the south-west corner of the core.

=========================  ================  ================  ================================
item                       x                 y                 note
=========================  ================  ================  ================================
west corridor              0 to 40           200 to 1520.3     routing to the channels
bank column                40 to 824.5       220 to 1520.3     four facing pairs
crossbar strip             844.5 to 1174.5   0 to 1916         no macro
slot columns               1174.5 to 2873                      four of 424.6
context table              0 to 596.5        0 to 118.8        MX, pins up
ingest strip               0 to 844.5        138.8 to 200      ``rec_`` pins on the west edge
control region             0 to 844.5        1540.3 to 1916    below the north pins
south stacks (slots 4-7)   slot columns      0 to 118.8        MX, pins up
north stacks (slots 0-3)   slot columns      1797.2 to 1916    R0, pins down
bottom slot row            slot columns      138.8 to 858.0
result band                1174.5 to 2873    858.0 to 1058.0   buffer at the east end
top slot row               slot columns      1058.0 to 1777.2
=========================  ================  ================  ================================

Bank column
~~~~~~~~~~~

The eight banks form a column on the west side. They stand in facing pairs,
the upper bank R0 with its pins down and the lower one MX with its pins up,
around a shared channel. The pairs stand back to back, 10 um apart with no
cells between them, which keeps the SRAM straps of neighbouring macros
apart.

The channel is 80 um high, which is a 20 um halo on each bank and 40 um (ten
rows) of cells for the two banks' arbiters, address multiplexers, capture
flops and collars. The capture flops sit in the first rows after the halo,
within 30 um of ``A_DOUT``. Horizontal signals run on Metal3 and Metal5 at a
0.42 um pitch, which is 190 tracks on each layer. The Metal5 core straps
cross the channel once or twice and take about 6 tracks each, which leaves
about 368 tracks. The busiest cut is at the channel's east end. It carries
128 read data bits, 96 request wires (12 per slot at ``SLOTS`` = 8), 10
grant wires and about 30 for the last write data bits, the MBIST bus and
clock enables, which is about 260 signals, or 71% of the tracks.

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
slots the upper ones. It carries 512 read data wires (four banks of 64 bits
in each direction), 96 request wires (four slots of 12 in each direction)
and 40 grant wires (a valid and a slot number of 4 bits from each bank), so
648 wires in all at ``SLOTS`` = 8.

The vertical legs use Metal2 and Metal4 at a 0.48 um pitch. We let them take
about half of the tracks, because the crossbar's own multiplexers route in
the same strip and need Metal2 for pin access. A strip of width w offers
2 x w / 0.48 tracks, less the columns that the grid's via stacks block
(about 6 tracks per TopMetal1 strap on each layer). At w = 330 um that is
2 x 687 less about 110, or about 1,270 tracks, and the 648 wires use 51% of
them. Horizontal runs use Metal3 and Metal5 between the straps.

Slot array
~~~~~~~~~~

The slots form two rows of ``SLOTS``/2 (4 x 2 at ``SLOTS`` = 8), each slot
in its own placement region. The stack SRAMs stand against the north and
south core edges over their slots, with their pins facing the slot and no
halo on the edge side. Side by side, the stacks are 8 um apart with no
cells between them.

A band 200 um high between the two rows carries the result words east. The
result buffer lies unrotated at the east end of the band, pins down, with
the output logic on its pin side and the ``res_`` pins beside it on the east
edge.

Each slot region is 424.6 x 719.2 um, or 0.305 mm2. A slot's cells take
about 0.24 mm2 by estimate (about 2,500 flops at 63.5 um2 and 9,000 other
cells at 9.5 um2), which is 80% of its region, or about 72% if the slots may
use the free part of the band. The slot array is therefore the densest part
of the block, while the bank column and the strip are far below 62%. The
outline is fixed by the 62% rule, so if the first placement shows the slot
rows congested, the relief must come from inside the outline, for example
from a narrower strip once its routing is known.

Halos and orientation
~~~~~~~~~~~~~~~~~~~~~

Every macro keeps a halo of at least 20 um toward the logic, for pin access
on Metal2 and Metal3, and its pin edge faces the logic that uses it. The
context table sits in the south-west corner with its pins up.

No macro is turned by 90 degrees. The SRAMs' supply pins are vertical
Metal4 bars, and only the horizontal Metal5 straps can cross them. A turned
macro would have its bars parallel to Metal5, and nothing would connect
them to the grid. Only R0 and MX are used, and the floorplan check in CI
must reject any other orientation.

Power grid
----------

=============  ==========  ==========  ===============  ========================================
layer          direction   width       pitch per net    use
=============  ==========  ==========  ===============  ========================================
Metal1         horizontal  0.44 um     every row        cell rails
Metal5         horizontal  2.0 um      100.8 um         core straps, joined to TopMetal1
Metal5         horizontal  2.0 um      20 um            over each SRAM, crossing its Metal4 bars
TopMetal1      vertical    2.2 um      75.6 um          main straps, the taps
=============  ==========  ==========  ===============  ========================================

The Metal1 rails run the same way as Metal5, so they join the grid through
stacked vias to TopMetal1. Over each SRAM, ``VDD!`` bars cover only the 38.8
um next to the pin edge and ``VDDARRAY!`` bars the rest, and both are on
VDD. A 20 um strap pitch puts at least one VDD strap across every ``VDD!``
bar wherever the macro lies, because 20 + 2.0 is less than 38.8. TopMetal2
is left to the chip.

Supply enters at five taps per rail on TopMetal1, under the chip's
TopMetal2 straps: one at the centre of the core and one at each quarter
point of its diagonals. On the estimated outline these are (1437, 958),
(718, 479), (2155, 479), (718, 1437) and (2155, 1437) um. Each VDD tap
lies on the VDD TopMetal1 strap nearest its point, and each VSS tap on the
nearest VSS strap. The sign-off configuration names the ten taps as the
power sources.

Only the straps that carry a tap take current from the chip directly, so
Metal5 spreads it sideways to the other TopMetal1 straps, and the Metal5
pitch sets much of the drop. The limit is 2% of the supply on each rail at
1.25 times the full-load power. Static drop scales with current, so at the
power that sign-off computes from the full-load run the limit is
2 / 1.25 = 1.6%. If the first routed run misses it, denser Metal5 straps are
the remedy, and they cost tracks in the bank channels.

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

The read binds. Each SRAM clock pin is tapped one buffer level higher in the
tree than its capture flops, so it gets the edge Δ = 0.25 ns earlier. The
offset is made by the earlier tap and never by delaying flops, which would
add to insertion. The slack of the read is

    S = T - U - 1.05 t_co - t_wire - t_setup + Δ - δ

with T = 6.25 ns, U = 0.19 ns, t_wire about 0.02 ns for at most 30 um to the
capture flop, t_setup = 0.36 ns, and δ about 0.02 ns for the early derate on
the clock branch that the SRAM skips.

==========================  ========  ========  ========
slack (ns)                  256 x 64  256 x 48  256 x 32
==========================  ========  ========  ========
without the offset          0.18      0.06      0.20
with the offset             0.41      0.29      0.43
with the offset, corner     0.18      0.06      0.20
==========================  ========  ========  ========

So the SRAM clock pins must keep a slew of at most 0.19 ns, and ``A_DOUT``
a load of at most 0.010 pF, which is one flop input and 30 um of wire. The
context table's read has the least margin.

Request and return
~~~~~~~~~~~~~~~~~~

On the estimated floorplan the longest fetch is from slot 3 to banks 6
and 7, about 2.7 mm from the slot's request flops to the SRAM pins. The
crossbar's request register splits that way. In cycle 0 the request runs
from the slot to the register in the strip, about 1.5 mm with the register
at mid-height. In cycle 1 it runs about 1.2 mm on to the channel of banks 6
and 7 and through the arbiter and address multiplexer to the SRAM pins.
After the uncertainty, the ``A_MEN`` setup and the early SRAM clock, cycle 1
has 5.36 ns, or 5.01 ns if the register sees the edge up to 0.35 ns later
than the channel.

The return path (cycle 3) runs from the capture flops through the 8-to-1
multiplexer to the slot's input register. The longest is from bank 6's
westmost capture flop to slot 3, about 3.1 mm, and it is the longest wire
that any cycle carries. After the uncertainty, the setup and 1.05 x 0.37 ns
of clock to output it has 5.31 ns, or 4.96 ns with 0.35 ns of skew.

Either path may take a further stage if placed timing needs it. The
placed timing at the slow corner gives the figures.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the SRAMs need long hold times on ``A_DIN`` and
``A_ADDR``, so hold binds there and not at the fast corner (where ``A_DIN``
needs 0.39 ns). The early SRAM clock gives back Δ, so a data input needs at
least t_hold - Δ + 0.05 ns from the launching edge, or about 0.84 ns for
``A_DIN``, plus any lead of the launching flop's clock over the channel's.
The wrapper's multiplexer and the wire give part of that, and hold buffers
give the rest. One ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each of the
roughly 1,000 SRAM data and address pins would be 0.8% of the cell area by
estimate, against the limit of 2% for hold buffers.

Ports
~~~~~

Port delays are referred to the mean clock arrival at the registers of each
interface, as the sign-off requires, and not to the ``clk`` pin. The
``rec_`` and ``res_`` ports are registered in flops beside their pins, and
the registers of one interface sit on one branch of the tree so that they
see nearly the same edge.

==============================================  ==========  ============  ===========================
port                                            budget      left in the   path inside
                                                (ns)        block (ns)
==============================================  ==========  ============  ===========================
``rec_valid``, ``rec_data``                     2.8 in      3.26          input buffer, wire, setup
``rec_ready``                                   2.8 out     3.26          clock to output, buffer
``res_ready``                                   2.5 in      3.56          input buffer, skid stage
``res_valid``, ``res_data``, ``res_last``       2.5 out     3.56          clock to output, buffer
APB inputs and outputs                          9.0         10.81         on ``pclk``
``bist_done``, ``bist_fail``                    2.5 out     3.56          clock to output, buffer
==============================================  ==========  ============  ===========================

The third column is the period less the budget and the uncertainty. An
output from a flop through an output buffer into the 20 fF load takes
about 0.58 ns with derate (0.37 ns clock to output, 0.18 ns buffer), so
every port has more than 2.5 ns in hand.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Clock insertion is limited to 3.0 ns and skew to 0.6 ns at every corner,
over every flop and SRAM clock pin. The SRAM offset Δ counts in that skew,
so the tree holds skew among flops to 0.35 ns. Our target for insertion is
2.4 ns at the slow corner. The chip balances the neighbours' port
registers against ours, so the integration notes give it the routed
figure, and a shorter tree leaves less to balance.

Sizing parameter
----------------

``SLOTS`` (5 to 10, planned 8) is set at the first synthesis. That run is
made at ``SLOTS`` = 8 and gives the cell count of one slot, C_slot, and of
the crossbar, C_xbar. The rest is C_rest = C_total - 8 C_slot - C_xbar, and
at any slot count

    C(SLOTS) = C_rest + SLOTS x (C_slot + C_xbar / 8)

We choose the ``SLOTS`` within 5 to 10 whose C(SLOTS) is nearest 100,000.
By the estimates in the unit table (C_rest = 10,100, C_slot = 11,500,
C_xbar = 4,500) that gives C(7) = 94,538 and C(8) = 106,600, so the rule
would pick 7, and the first synthesis decides. The SRAM count (10 +
``SLOTS``), the slot array, the outline, the scan chains and the throughput
target follow the choice.

Scan
----

The flow stitches 16 muxed-D chains by location after global placement.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain crosses
a clock and no lockup latch is needed. The ``clk`` chains are balanced
within 5% of their mean length, near 1,400 flops each by estimate, which is
56 us of shift at 25 MHz. A synchronizer's stages are stitched in order, so
a first stage drives only its own second stage and no chain ends on a first
stage. ``scan_en`` gets its own buffer tree.

The RTL declares the scan ports, drives ``scan_out`` low and leaves
``scan_in`` unused. The SRAMs are not in the chains, and since their enables
come from flops that shift, they may be accessed during shift. Their
contents mean nothing after scan test.

MBIST
-----

``gilia_mbist`` runs March C- over every SRAM in parallel through the
functional port of its wrapper: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). That is ten operations for each of 256 addresses, so a
test takes 10 x 256 cycles plus about 20 to drain, or about 16 us at
160 MHz. The controller only issues operations with the expected value,
and each wrapper's collar compares its own read data two edges after the
read and keeps a sticky fail. The controller waits for the pipeline to
drain and then reads the OR of all ``bist_fail`` outputs.

A request comes from a rising edge of ``bist_start`` or from a write to
``CONTROL``. The controller first asserts ``bist_hold`` for one cycle, which
lowers ``rec_ready``, and then samples the idle condition:
``!ingest_busy & !resident_any & buffer_empty`` and no slot busy. Lowering
``rec_ready`` first means no record can enter between the check and the
start. A refused request sets ``bist_refused`` and changes nothing else.
While the test runs, ``bist_active`` keeps ``rec_ready`` low and opens every
unit clock gate, the slots' included, and the wrappers ignore their
functional ports. A core reset ends the test.

Throughput
----------

With every slot busy on typical dies, the block must retire a die every
80 x 8 / ``SLOTS`` cycles, so each slot must finish a typical die in 640
cycles or fewer at any slot count. The cycles of one die on one slot are

    T_die = T_start + T_load + sum over regions (c_region + n c_node + p c_push + q c_pop + c_grant + w) + f (c_save + T_load + c_restore)

where T_load = N + L + r for N records, the fetch latency L and r
requests issued again after a nack.

===============  ===========================================================
symbol           meaning
===============  ===========================================================
T_start          cycles from ``start_valid`` to the first request
N                records of the die (48 for a typical die)
r                requests nacked and issued again, per load
c_region         cycles to set up a region's mask and counts
n, p, q          nodes, pushes and pops of the region's search
c_node           cycles per node (2, or 3 if the forcing counts need a cycle)
c_push, c_pop    cycles a push or a pop adds beyond its node
c_grant          cycles from ``result_request`` to the first word
w                words of the region's packet (1 + spares used)
f                preemptions per die, on average
c_save           cycles to write the frame header
c_restore        cycles to read it back on resume
===============  ===========================================================

The cycle costs come from the slot's pipeline and the search counts n, p,
q and r from the workload run, which also measures T_die in the end. Their
values are entered here, with the run that measured them, once the slot's
pipeline is fixed. The other resources are not the limit. Ingest takes one
record a cycle, so at least N = 48 cycles per die. The fail store
serves eight accesses a cycle against 2N + fN per die. The ``res_`` link
sends one word a cycle, against about 6 packets of a few words each.
