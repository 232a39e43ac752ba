Gilia-RAS interface
===================

Gilia-RAS takes fault records for up to 256 DRAM dies from the fail-capture
block and returns, for every die and repair region, the spare rows and
columns that repair it, or the reason that it can't be repaired. This
document gives everything that can be seen at the ports and registers of
``gilia_ras``, and of the eight-slot derivative, whose top module
``gilia_ras8`` has the same ports. The testbench and the reference model
are written from it.

Ports
-----

==================  =====  =====  ======  ==============================================
port                dir    width  clock   function
==================  =====  =====  ======  ==============================================
``clk``             in     1              core clock, 160 MHz
``rst_n``           in     1      async   core reset, active low
``rec_valid``       in     1      clk     fault record offered
``rec_data``        in     64     clk     fault record
``rec_ready``       out    1      clk     record accepted when high with ``rec_valid``
``res_valid``       out    1      clk     result word offered
``res_data``        out    32     clk     result word
``res_last``        out    1      clk     last word of a packet
``res_ready``       in     1      clk     result word taken when high with ``res_valid``
``pclk``            in     1              APB clock, 50 MHz, asynchronous to ``clk``
``presetn``         in     1      async   APB reset, active low
``psel``            in     1      pclk    APB select
``penable``         in     1      pclk    APB enable
``pwrite``          in     1      pclk    APB write
``paddr``           in     12     pclk    APB byte address
``pwdata``          in     32     pclk    APB write data
``prdata``          out    32     pclk    APB read data
``pready``          out    1      pclk    APB ready
``pslverr``         out    1      pclk    APB error response
``irq``             out    1      pclk    interrupt, active high, level
``bist_start``      in     1      async   MBIST start request, rising edge
``bist_done``       out    1      clk     MBIST finished, level
``bist_fail``       out    1      clk     MBIST found a fault, valid with ``bist_done``
``test_mode``       in     1      static  scan test mode, 0 in functional use
``scan_en``         in     1      shift   scan shift enable, 0 in functional use
``scan_in``         in     16     shift   scan chain inputs
``scan_out``        out    16     shift   scan chain outputs
==================  =====  =====  ======  ==============================================

Both links follow the usual valid/ready rule. A word moves on a rising edge
of ``clk`` at which valid and ready are both high. Once ``res_valid`` is
raised, ``res_data`` and ``res_last`` hold until the word is taken. The
block never waits for ``rec_valid`` before raising ``rec_ready``, and never
waits for ``res_ready`` before raising ``res_valid``.

The scan ports are stitched by the physical flow. In the RTL ``scan_out``
is driven low and ``scan_in`` is unused. ``test_mode`` and ``scan_en`` must
be held at 0 in functional use.

Fault records
-------------

=======  =============  ===============================================
bits     field          meaning
=======  =============  ===============================================
63:56    ``die``        die number, 0 to 255
55:52    ``region``     repair region, 0 to 15
51:36    ``row``        row address in the region
35:24    ``column``     column address in the region
23:22    ``type``       0 single cell, 1 row line, 2 column line, 3 no fail
21       ``last``       last record of this die
20       ``first``      first record of this die
19:0                    reserved, ignored
=======  =============  ===============================================

A die's records arrive together, from a record with ``first`` set to one
with ``last`` set, and one record may carry both. A die with no fail sends
a single record of type 3. Records of type 3 take a place in the store but
never need a spare. A row-line fail (type 1) ignores its ``column`` field
and can only be repaired by a spare row at ``row``. A column-line fail
(type 2) ignores its ``row`` field and can only be repaired by a spare
column at ``column``.

Stream rules
~~~~~~~~~~~~

Ingest keeps one open die at a time. For every accepted record, in order:

#. A record with ``first`` set while a die is open, or a record whose
   ``die`` differs from the open die, closes the open die with
   protocol-error status and increments ``PROTOCOL_ERRORS``. The record is
   then treated as if no die were open. This holds for an overflowed die
   too, which counts in ``PROTOCOL_ERRORS`` and not in ``OVERFLOWS``.
#. A record without ``first`` while no die is open is dropped and
   increments ``DROPPED``.
#. A record with ``first`` while no die is open opens its die. If that die
   is resident (closed and not yet fully reported), ingest holds the
   record and ``rec_ready`` stays low until the last word of that die's
   last packet has left on the ``res_`` link. If all 32 places of the
   store are taken, the record is held in the same way until one is
   freed. Ingest has room for two records, so at most one record more
   than the one that waits is accepted before ``rec_ready`` falls.
#. Records 0 to 63 of the open die are stored. Further records are accepted
   and dropped, and the die is marked overflowed.
#. A record with ``last`` set closes the die. A die that was marked
   overflowed is closed with overflow status.

Once a die is closed it is resident until its last result word has left.
A die's result depends only on the records that it closed with, so the
slot that runs it, the other traffic and the register settings never change
its result words.

Results
-------

Result words are 32 bits. Bits 31:30 of every word give its kind: 0 for a
header, 1 for a spare row, 2 for a spare column. Kind 3 is never sent. A
packet is a header followed by one word for each spare used, spare rows
first and then spare columns, and ``res_last`` is high on its last word
(on the header itself when the packet has no spare word).

Header
~~~~~~

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
31:30    kind         0
29:22    die          die number
21:18    region       repair region, 0 for a clean, overflow or
                      protocol-error packet
17:15    status       see below
14:12    rows         spare rows used, 0 to 4
11:9     columns      spare columns used, 0 to 4
8        die_last     last packet of this die
7:0                   0
=======  ===========  ==============================================

=======  ==================  ===========================================
status   name                meaning
=======  ==================  ===========================================
0        repaired            the region is repaired by the spares listed
1        unrepairable        no assignment of 4 rows and 4 columns
                             covers the region, so no spare word follows
2        overflow            the die sent more than 64 records
3        protocol error      the die was closed by a stream error
4        clean               the die sent no fail record
=======  ==================  ===========================================

Spare words
~~~~~~~~~~~

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
31:30    kind         1 spare row, 2 spare column
29:28    index        spare index, 0 to 3, in the order of the search
27:16                 0
15:0     address      row address (a spare column uses bits 11:0,
                      and bits 15:12 are 0)
=======  ===========  ==============================================

Packets of a die
~~~~~~~~~~~~~~~~

A die closed with overflow or protocol-error status gets exactly one
packet of that status, with no spare word and ``die_last`` set. A die with
no record of type 0, 1 or 2 gets one clean packet. Any other die gets one
packet for each region that holds a record of type 0, 1 or 2, in
ascending region order, and ``die_last`` is set on the last of them.

The words of one packet leave back to back in the packet's order, although
``res_valid`` may drop between them. Packets of different dies may
interleave in any order, since the slots finish dies in an order that
depends on load. The testbench therefore compares each die's packets,
taken in order, with the model and takes no view on the order between
dies.

Repair search
-------------

Each region is solved on its own with four spare rows and four spare
columns. The search runs over the region's fail records (types 0 to 2),
in record order, after duplicates are removed: a record with the same
region, row, column and type as an earlier record of the same die is left
out. A spare row at address r covers every single-cell and row-line record
with row r. A spare column at c covers every single-cell and column-line
record with column c.

The search is a depth-first branch and bound. Its state is the set of
uncovered records, the rows chosen and the columns chosen, and the best
repair found so far starts as none, with a cost of 9.

#. If no record is uncovered, the chosen spares are a repair. It becomes
   the best repair if it uses fewer spares than the best one.
#. Otherwise, if the spares chosen plus one are at least the cost of the
   best repair, the branch ends.
#. Otherwise the first uncovered record (lowest record index) is taken.
   A row-line record allows only a row at its row, and a column-line record
   only a column at its column. For a single-cell record at (r, c), let n_r
   be the number of uncovered single-cell records in row r and n_c the
   number in column c, counting itself. If n_r is greater than the
   spare columns left, only the row is allowed. Otherwise, if n_c is greater
   than the spare rows left, only the column is allowed. Otherwise the row
   is tried first and then the column.
#. An allowed branch is taken only while a spare of its kind is left.

The result is the best repair when the search ends, with spare indices in
the order in which the rows (and the columns) were chosen. If none was
found the region is unrepairable. The forcing in step 3 only removes
branches that hold no repair better than one already reachable, so the
number of spares always equals the fewest that an exhaustive search finds.

Example: a region holds, in order, column-line fails at columns 5, 6 and
7, the cell (9, 9) twice, and row-line fails at rows 1 to 4. The second
(9, 9) is a duplicate and is left out. Columns 5, 6 and 7 are forced. At
(9, 9) one column is left and n_r is 1, so the row branch is tried first,
takes row 9 and then fails on row-line 4 with no row left. The column
branch takes column 9 and rows 1 to 4. The packet is a repaired header with
4 rows and 4 columns, rows 1, 2, 3, 4 and columns 5, 6, 7, 9.

Scheduling and preemption
-------------------------

Scheduling is invisible in the results. It shows only in throughput, in the
counters and in the order between dies. Closed dies start in arrival order
on free enabled slots. Each die has a cost estimate

    E = 4 x records + 16 x regions + 32 x line-fail records (in cycles),

where regions counts the regions with a fail record and line-fail records
counts types 1 and 2. A run of a die on a slot has a budget of
``(E x BUDGET) / 4`` cycles, doubled for every earlier preemption of the
die. A run that passes its budget is preempted, its stack is saved on its
slot and ``PREEMPTIONS`` is incremented. After three preemptions a die
has no budget and runs to the end. A preemption that falls while the slot
is loading records takes effect as soon as they are loaded, and one that
falls after the die's last packet has started is ignored. With ``BUDGET``
at 0, every die that is searched (closed normally with a fail record) is
therefore preempted exactly three times. A slot holds at most three saved
searches. A free slot resumes its oldest saved search when it holds three,
when no new die is waiting, when four dies have finished on it since that
search was saved, or when its bit in ``SLOT_ENABLE`` is clear. Otherwise
it starts the oldest waiting die.

With every slot busy on typical dies (48 records over 6 regions), the
block retires a die every 80 cycles or fewer at 8 slots, and every
80 x 8 / SLOTS cycles at other slot counts.

APB registers
-------------

The APB port follows AMBA APB with ``pready`` and ``pslverr``. Addresses are
byte addresses of 32-bit registers. Bits not listed read as 0 and ignore
writes. A write to a read-only register changes nothing and completes
without ``pslverr``. An address not in the table reads as 0, ignores
writes and completes with ``pslverr``.

======  ===================  ======  ===========  =====================================
offset  name                 access  reset        content
======  ===================  ======  ===========  =====================================
0x000   ``ID``               RO      see text     31:16 0x4752, 15:8 version 0x01,
                                                  7:0 SLOTS
0x004   ``CONTROL``          RW      0            0 bist_start (write 1 to request,
                                                  reads 0)
0x008   ``SLOT_ENABLE``      RW      all ones     SLOTS-1:0 slot may start new dies
0x00C   ``BUDGET``           RW      8            7:0 budget factor, in quarters
0x010   ``IRQ_STATUS``       RW1C    0            0 bist_done, 1 protocol_error,
                                                  2 dropped (a record counted in
                                                  ``DROPPED``), 3 bist_refused
0x014   ``IRQ_ENABLE``       RW      0            3:0 as ``IRQ_STATUS``
0x100   ``STATUS``           RO, C   see text     0 bist_active, 1 bist_done,
                                                  2 bist_fail, 3 bist_refused,
                                                  4 idle, 5 die_open
0x104   ``DIES_IN``          RO, C   0            15:0 dies closed by ingest
0x108   ``DIES_OUT``         RO, C   0            15:0 dies whose last word left
0x10C   ``PROTOCOL_ERRORS``  RO, C   0            15:0 dies closed by a stream error
0x110   ``DROPPED``          RO, C   0            15:0 records dropped without a die
0x114   ``OVERFLOWS``        RO, C   0            15:0 dies closed with overflow
0x118   ``PREEMPTIONS``      RO, C   0            15:0 searches preempted
======  ===================  ======  ===========  =====================================

Registers marked C are core registers. A read of one goes to the core
domain and back through a handshake, so it holds ``pready`` low for at most
5 ``pclk`` cycles plus 4 ``clk`` cycles (6 ``pclk`` cycles at the nominal
clocks). A write of one has no wait state. This figure and the others
below that cross between the clocks take each synchronizer as passing a
change on the first edge of its clock after it, and metastability can add
one cycle of that clock. The counters wrap at 16 bits. In ``STATUS``,
``idle`` is 1 when no die is open or resident and the result buffer is
empty, and ``die_open`` is 1 while ingest holds an open die. After a core
reset ``STATUS`` reads 0x10.

A write to ``SLOT_ENABLE`` whose bits SLOTS-1:0 are all 0 is refused,
whatever the bits above them hold: the register keeps its value and the
access completes with ``pslverr``. A cleared bit stops new dies on
that slot, which still finishes its saved searches.

A write of ``SLOT_ENABLE``, ``BUDGET`` or a 1 to ``CONTROL`` sends one word
to the core. The word is sent on the second ``pclk`` edge after the write,
or, while an earlier word is on its way, once the core has taken that one,
which is at most 4 ``clk`` cycles plus 4 ``pclk`` cycles after it was
sent. The core takes a word at most 3 ``clk`` cycles after it is sent,
while it is in reset too, except a ``CONTROL`` request that reaches it in
reset, which it takes once the core reset has ended (see Resets). A change
of ``SLOT_ENABLE`` or ``BUDGET`` never alters a result.
``IRQ_STATUS`` bits are set by core events and cleared by writing 1.
``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set.

MBIST
-----

MBIST runs March C- over the 10 + ``SLOTS`` SRAMs in two groups, one group
after the other (two groups of eight at ``SLOTS`` = 6, and of nine in the
eight-slot derivative ``gilia_ras8``), at the core clock, through the functional port of each
memory. It is requested by a rising edge of
``bist_start`` or by a write of 1 to ``CONTROL`` bit 0. A request is
accepted only when the core is idle: no die open, no die resident, the
result buffer empty and no record held by ingest. To decide, ingest first
lowers ``rec_ready`` and then the condition is sampled, so no record slips
in between. A refused request sets ``bist_refused`` in
``STATUS`` and ``IRQ_STATUS`` and changes nothing else. An accepted one
clears ``bist_done``, ``bist_fail`` and ``bist_refused``, sets
``bist_active`` and keeps ``rec_ready`` low until it ends. At the end
``bist_active`` falls, ``bist_done`` rises (on the port and in
``STATUS``) and ``bist_fail`` shows whether any read differed, in either
group. The memories hold no useful data afterwards, which is harmless
since residency is held in flip-flops.

=======  ==========================================================  =====================
group    memories                                                    March C-
=======  ==========================================================  =====================
0        banks 0, 2, 4 and 6, the stacks of the even slots, and the   first
         context table
1        banks 1, 3, 5 and 7, the stacks of the odd slots, and the    second
         result buffer
=======  ==========================================================  =====================

Within a group all memories take the same operation in the same
cycle. A memory of the other group is never enabled while a group's march
runs, and the stacks and banks of the other group get no clock edge then.
The test takes 2 x 10 x 256 + 40 cycles or fewer from the ``bist_start``
edge, or from the ``pclk`` edge on which a ``CONTROL`` request is sent to
the core (see APB registers) or the end of the core reset that it waited
for, to ``bist_done``: two start cycles, three to
clear the fail flags, 2,560 for each group, eight between the groups and
eight to drain the last compares.

A request while a test runs, or while an earlier request is being decided,
is ignored. A ``bist_start`` edge while the core is in reset is ignored,
and so may be one in the first 3 ``clk`` cycles after ``rst_n`` rises. A
``CONTROL`` request that the core has not yet taken when ``rst_n`` falls,
or that is written while the core is in reset, waits, and the core accepts
or refuses it once it leaves reset.

Resets
------

``rst_n`` resets the core domain alone. While it is low, ``rec_ready`` and
``res_valid`` are low and ``bist_done`` and ``bist_fail`` are low. Every
open and resident die and every queued or partly sent result is dropped.
After it rises, ingest drops records until one with ``first`` arrives, and
the first word sent is a header. ``rec_ready`` may rise in the first cycle
after the synchronized reset ends. A running MBIST test ends without
``bist_done``, and a request that the core is deciding is dropped. A core
event that shows in ``STATUS`` or in its counter less than 6 ``clk`` cycles
plus 4 ``pclk`` cycles before ``rst_n`` falls (19 ``clk`` cycles at the
nominal clocks) may not set its ``IRQ_STATUS`` bit.

An APB access to a core register while the core is in reset completes with
``pslverr`` and reads 0. Because the APB side sees the end of the reset
through a synchronizer, such an access that starts less than 3 ``clk``
cycles plus 1 ``pclk`` cycle after ``rst_n`` rises may complete this way
too. A core register read in flight when ``rst_n`` falls also ends with
``pslverr``, and the core answers it once it leaves reset, so the next core
register read may first wait for that answer. If the reset is too short for
the APB side to see, the read gets the register's value after the reset,
or ends with ``pslverr`` if the reset fell after the core had answered it.
The APB registers keep their values, and so does the core's copy of
``SLOT_ENABLE`` and ``BUDGET``. Writes of them while the core is in reset
take effect as any write does (see APB registers), so a write whose word
has reached the core by the end of the reset is in force from the first
die after it. A ``CONTROL`` request that waited through the reset starts
its test at once, and ``STATUS`` then reads 0x11 instead of 0x10. Settings
written after such a request in the same reset wait behind it and are in
force once the core has taken it, at most 4 ``clk`` cycles plus 4 ``pclk``
cycles after the reset ends. Dies then wait for the test, unless a record
accepted in those cycles gets the request refused, in which case a die can
start on the settings that the request carried.

``presetn`` resets the APB domain alone. The APB registers return to their
reset values, ``irq`` falls, and the core goes on with the reset values of
``SLOT_ENABLE`` and ``BUDGET``. No die or result is lost. A core event that
has not set its ``IRQ_STATUS`` bit when ``presetn`` falls sets it once the
reset ends. A ``CONTROL`` request that ``presetn`` meets before it has been
sent to the core (see APB registers) is lost, and so is one that waits for
the core to leave reset. An APB access in the first ``pclk`` cycle after
``presetn`` rises completes normally. Inside, the APB reset ends on the
second ``pclk`` edge after ``presetn`` rises, so with ``pclk`` stopped the
APB domain stays in reset.

While both domains are in reset at once, the handshakes between them
return to their reset state. An event that has not yet set its
``IRQ_STATUS`` bit, a ``CONTROL`` request on its way and a core register
read in flight are then lost, and the core's copy of ``SLOT_ENABLE`` and
``BUDGET`` returns to the reset values. Both resets must be low together
at power-up and after scan test, since the handshakes start from that
state, and the chip's reset sequence keeps to the limits of Gilia-RAS
design, section Clock and reset logic.

Requests that meet
------------------

==========================================  ================================================
case                                        outcome
==========================================  ================================================
ingest write and slot read on one bank      the write goes first, the read is retried
several slots read one bank                 round robin among them, the others retry
several slots finish a packet at once       packets are sent whole, one after another, in
                                            an order that is free
APB write of ``SLOT_ENABLE`` while a die    the die keeps its slot; the setting applies to
starts                                      the next start
``bist_start`` and a record in one cycle    a record accepted before ``rec_ready`` falls
                                            comes first and the request is then refused
                                            (a record dropped under rule 2 may let it
                                            run), and a later record is held until
                                            MBIST has been refused or has ended
``bist_start`` and ``CONTROL`` write        one test runs
``CONTROL`` write while the core is in      the write completes without ``pslverr``, and
reset                                       the request is accepted or refused once the
                                            core leaves reset
APB reset during a core register read       the read is abandoned and the core still
                                            answers it, so a core register read after
                                            the reset may first wait for that answer
==========================================  ================================================
