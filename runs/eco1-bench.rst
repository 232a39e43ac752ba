eco1-bench: testbench of ECO 1, MBIST over two memory groups
=============================================================

ECO 1 runs March C- over the 16 SRAMs in two groups of eight, group 0
first, and stops the clock of the other group's banks and stacks while a
group's march runs (Gilia-RAS interface, MBIST). The release's ``tb/`` stays
as signed off, so the testbench part of the change goes into
``eco/eco1.patch`` next to the RTL part, and ``make eco1-source`` applies
both to a copy in ``build/gilia_ras_eco1/source``.

Testbench changes
-----------------

``MBIST_CYCLES`` is now 2 x 10 x 256 + 40 = 5,160, and the run at idle
fails when ``bist_done`` comes later than that after the ``bist_start``
rise. The watchdog and the waits that derive from it scale with it. The
memory models count the rising edges of ``A_CLK`` of each instance in
``sram_activity``, and the SRAM checks judge every MBIST test at the
models, from their instance names, with nothing taken from inside ``dut``,
so they need no name that a netlist lacks.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - check
     - what must hold
     - seen to fail on
   * - MBIST groups
     - the operations of one cycle belong to one group, every memory of
       that group takes the same read or write of the same word with the
       same data, group 0's march begins first, and no group 0 operation
       follows the start of group 1's march
     - release 1.1 RTL, cases mbist-group-address and mbist-group-order
   * - MBIST clocks
     - a bank or stack takes no ``A_CLK`` edge from the first to the last
       operation of the other group's march, both included
     - release 1.1 RTL, the ECO's RTL (below)
   * - MBIST time
     - at most 5,160 cycles from the ``bist_start`` rise to ``bist_done``
     - case mbist-count on the ECO's copy (5,658 cycles)
   * - last compare
     - with ``+sram_fault=1`` two more tests from ``CONTROL`` run without
       the stuck bit. In each, the banks and stacks of one group take a
       coupling fault that only the last read of their march finds, and
       ``bist_fail`` must rise
     - a switch of one or two cycles between the groups

The context table and the result buffer keep their clock through the whole
test, as the specification allows, so only the banks and stacks are held
to the clock rule. The last-compare tests put the fault in those same
memories, because a fault in the context table was found even with a
one-cycle switch.

Runs
----

The bench runs of the patched copy::

    make eco1-source
    signoff run signoff/gilia_ras_eco1.toml -j 4 --only lock,design,bench --out build/eco1-bench

Ten of the twelve runs pass. Both MBIST runs fail on MBIST clocks alone.
The odd banks and the stacks of slots 1, 3 and 5 take one clock edge in
the last cycle of group 0's march, in every test (91 messages in 13 tests
of ``+test=mbist``, 28 in 4 tests of the fault run)::

    BENCH ERROR at 33868.8 ns, cycle 5419: MBIST clocks: bank 1: A_CLK rose in 1 cycles of group 0's march, which ran for 2560 cycles, first in its cycle 2559
    BENCH ERROR at 33868.8 ns, cycle 5419: MBIST clocks: bank 3: A_CLK rose in 1 cycles of group 0's march, which ran for 2560 cycles, first in its cycle 2559
    BENCH ERROR at 33868.8 ns, cycle 5419: MBIST clocks: bank 5: A_CLK rose in 1 cycles of group 0's march, which ran for 2560 cycles, first in its cycle 2559

The last operation of group 0 leaves the bus register in the first cycle of
``GROUP_SWITCH``, and ``bist_clock[1]`` (``bist_active && state != MARCH``)
already opens group 1's gates in that cycle. The RTL was left as it is.
``FIGURE mbist_cycles`` is 5,146 against the limit of 5,160. Release 1.1
printed 2,578, with ``MBIST_CYCLES`` at 2,580.

The patched testbench on release 1.1's ``rtl/`` was run the same way, with
``build/gilia_ras_eco1/source`` holding the release RTL and the patched
``tb/``, into ``build/eco1-tb-on-release``. The same ten runs pass, and
both MBIST runs fail because every memory of both groups is accessed and
clocked in every cycle (33,280 MBIST groups and 182 MBIST clocks messages
in 13 tests)::

    BENCH ERROR at 1781.2 ns, cycle 285: MBIST groups: bank 6 write of word 0 of group 0 and bank 7 write of word 0 of group 1 in the same cycle
    BENCH ERROR at 17818.8 ns, cycle 2851: MBIST clocks: bank 0: A_CLK rose in 2560 cycles of group 1's march, which ran for 2560 cycles, first in its cycle 0
    BENCH ERROR at 17818.8 ns, cycle 2851: MBIST clocks: bank 1: A_CLK rose in 2560 cycles of group 0's march, which ran for 2560 cycles, first in its cycle 0

The twelve runs took 12.0 s of simulation together, against 13.9 s before
the testbench change.

Coverage and mutants
--------------------

::

    signoff run signoff/gilia_ras_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-function-eco1

Coverage and mutants both end in ERROR, since each first needs every run to
pass on the RTL and ``+test=mbist`` does not. So there is no coverage
figure and no mutant figure of the ECO's design.

As a probe, and not as a change of the RTL, we ran the same command on a
copy whose ``bist_clock[1]`` stays low in the first switch cycle
(``&& !(state == GROUP_SWITCH && wait_count == 3'd0)``), into
``build/probe-eco1-clock``. All twelve runs passed on it. Its figures are
those of that copy only:

================  ==============================================
figure            probe copy
================  ==============================================
lines             99.60% (1,756 of 1,763)
branches          99.34% (756 of 761)
mutants, all      29 of 30 caught, a 31st proved equivalent
mutants, control  16 of 20 caught
================  ==============================================

The five survivors are those that mutants-02 lists for release 1.1, at the
same files and lines. Two mutants of the draw fell in the ECO's group
logic, ``~bist_group`` stuck at 1 in bank 0's read strobe and bank 0's
``bist_write`` inverted, and both were caught.

One weak spot in the ECO's MBIST logic was found by reasoning, not by the
draw. A switch of one or two cycles lets group 0's clock stop before its
last compare sets its fail flag, and the fault run as it was, whose stuck
bit is read early in the march, passed on it. The last-compare tests were
added for it. In the fault run through the simulator hook, on copies of
the probe with ``SWITCH_LAST`` from 0 to 6, they fail on a switch of one
or two cycles and pass on three to eight.

Fault cases
-----------

``make check-sram-faults`` now takes ``SOURCE`` and ``VARIANT``, applies
case patches without fuzz, and may patch the memory models in ``tb/``.
``make check-sram-faults-eco1`` runs the same cases on the ECO's copy, with
the files of ``tests/cases/sram_faults/eco1`` in place of those of the
same name. mbist-count has an eco1 variant with the same fault and
message, because its hunk needs fuzz on the ECO's shared
``MARCH, SECOND_MARCH`` branch. The new cases:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - case
     - fault
     - message
   * - mbist-fail-group0
     - bank 2 reads one bit of one word inverted
     - ``bist_fail 1 with sram_fault 0``
   * - mbist-fail-group1
     - the result buffer reads one bit of one word inverted
     - ``bist_fail 1 with sram_fault 0``
   * - mbist-group-order
     - group 1 is tested first (ECO only)
     - ``group 1's march began before group 0's``
   * - mbist-group-address
     - bank 2 takes MBIST address bit 0 inverted and still passes (ECO
       only)
     - ``bank 0 ... and bank 2 ... in the same cycle``

On the release all 17 cases passed, in about 70 s. On the ECO's copy 14 of 19
passed. The five MBIST cases failed because ``+test=mbist`` does not pass on
the ECO's RTL, although each faulty copy printed its message::

    FAIL mbist-count: '+test=mbist' does not pass on .../gilia_ras_eco1/source, ...; the faulty copy gave BENCH FAIL: 7 errors, first: MBIST: bank 0 word 0 read 5 and written 6 times in one test, expected 5 and 5, ...
    FAIL mbist-fail-group0: ... BENCH ERROR at 33871.9 ns, cycle 5420: bist_fail 1 with sram_fault 0
    FAIL mbist-fail-group1: ... BENCH ERROR at 33871.9 ns, cycle 5420: bist_fail 1 with sram_fault 0
    FAIL mbist-group-address: ... BENCH ERROR at 1781.2 ns, cycle 285: MBIST groups: bank 0 write of word 0 with 0, and bank 2 write of word 1 with 0 in the same cycle
    FAIL mbist-group-order: ... BENCH ERROR at 1781.2 ns, cycle 285: MBIST groups: bank 1 write of word 0: group 1's march began before group 0's

On the probe copy above, mbist-count, mbist-fail-group0, mbist-fail-group1
and mbist-group-address passed. mbist-group-order does not apply there,
because it changes the probed line.

After the fix
-------------

The RTL part of the patch now opens group 1's clock from the second cycle
of the switch (commit f59f2f7, review E3). On the patched copy the
sign-off's bench check then passed all twelve runs (16 items), with
``FIGURE mbist_cycles 5146``. ``make check-sram-faults-eco1`` reported all
19 cases at commit 914e0ee, after mbist-group-order was written again for
the changed line. The whole sign-off of the ECO's layout in run
route-09 gave coverage of 99.60% of lines and 99.34% of branches and
mutants 29 of 30 (16 of 20 in control, the five survivors of release 1.1), and the MBIST runs
passed on both netlists (gatesim).

Open
----

* The clock rule is judged only from the first to the last operation of
  each march. Edges in the clear, the switch and the drain are not judged,
  and the read data of one cycle are not compared between the memories of
  a group.
