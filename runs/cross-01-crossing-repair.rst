cross-01: the crossings around a reset of one domain
====================================================

Four faults sat in the register crossings between the core (``clk``,
``rst_n``) and the APB side (``pclk``, ``presetn``), in the RTL of release
1.2 and of the derivative of release 2.0 alike:

#. After a reset of one side, the source waited three of its own cycles
   and then took ``request == acknowledge`` as ready. The other side was
   not reset and could still be answering the toggle made before the
   reset and the one that the reset made by forcing ``request`` to 0, so
   a stale acknowledge completed the next word. Core events and the
   settings resend were lost after a short core reset at the rated
   clocks, and with ``pclk`` faster than ``clk`` a core register read
   after an APB reset returned the answer of an earlier read.
#. The core's copy of ``SLOT_ENABLE`` and ``BUDGET`` was the command
   crossing's destination register, reset by ``rst_n`` to the reset values,
   and the APB values came back only after a restart event and a command
   word had crossed, 26 to 141 ``clk`` cycles later. Dies started in
   between on the wrong settings.
#. A ``CONTROL`` write of 1 while the APB side saw the core in reset
   completed without ``pslverr`` and was dropped.
#. The held words (``read_answer``, and ``held_data`` of each crossing)
   were cleared by one domain's reset while the other side could load them.

The fix
-------

The repair is ``eco/eco2.patch``, applied after ``eco/eco1.patch`` to the
copy of the sources that the release and the derivative build from
(commits 7be54ac, dc5c8fc and 4c24941; the bench cases in 83ccf19 and
b2c7024).

* The toggles, their synchronizers and the held words take ``link_rst_n``,
  the OR of the two synchronized resets, so only a reset of both domains
  at once touches them. A word in flight is delivered once after a reset
  of either side, and every acknowledge answers the last toggle.
* The source loads its word and toggles the request one cycle later, from
  a flag that its own reset clears, so a word whose load a reset meets is
  never sent and nothing is sent during that reset. The destination's
  valid flag takes its own domain's reset, so a word that arrives during
  that reset waits in the crossing.
* The core's settings are the command crossing's word, which a core reset
  leaves alone. The restart event and the resend are gone (the event word
  is 4 bits). A word without the ``CONTROL`` bit is acknowledged as soon as
  the core's copy holds it, during a core reset too, so settings written
  in a reset cross one after another as they do outside it.
* A ``CONTROL`` request waits in the crossing through a core reset and
  then runs or is refused.
* The core register answer takes ``link_rst_n``. Beside it, the flag
  ``read_answered`` is set with each answer and cleared by the core reset.
  The APB side takes it into a flop in the cycle that the acknowledge
  arrives and judges it in the next, and a clear flag ends the read with
  ``pslverr``. That is one more ``pclk`` cycle a read: at most 5 ``pclk``
  plus 4 ``clk`` cycles of wait, 6 ``pclk`` cycles at the nominal clocks.

The held words and a reset of either domain
-------------------------------------------

A held word changes only when its own side loads a new word, and never
through a reset of one domain:

* ``held_data`` loads only when ``request`` equals the synchronized
  acknowledge and no load is pending, that is, once the destination has
  acknowledged the last word. The destination copies ``held_data`` only
  while its synchronized request differs from its acknowledge, so the two
  never overlap. ``destination_data`` loads only on such a copy.
* ``read_answer`` loads only when the core takes a read. The APB side
  sends the next read only after it has loaded the answer of the last one
  or abandoned it, and an abandoned read's answer is only ever loaded into
  a register that the APB side no longer reads.
* The one bit that a single-domain reset changes is ``read_answered``.
  The APB side samples it into a flop and judges it a cycle later, and
  either value that the flop settles to is a correct outcome, since the
  answer's bits do not move. If the core reset falls on the edge that
  loads an answer, the bits may load torn, but the flag is held at 0 by
  the reset that is still asserted, so the read ends with ``pslverr`` and
  its bits are not used.
* ``link_rst_n`` asserts only when the second domain enters reset, with
  every flop that reads the crossings in reset. It releases when either
  domain's reset ends. Then every flop that it resets has its data input
  at the reset value, since no load or toggle can happen until a source
  leaves its own reset, so the release is safe at any phase of either
  clock.

The sign-off's crossing check now carries these reasons: the held words
and ``read_answer`` as qualified crossings, and ``link_rst_n`` as a reset
crossing of scheme ``other``, which the check takes on its reason alone.
The check does not judge reset-domain crossings, and a simulation cannot
place a reset edge in a flop's window, so this part rests on the argument
above.

Bench cases
-----------

The cases are in the reset and mbist runs of the release's copy of the
testbench, and the derivative's copy gets them through the same patch.
Each was run with the repaired bench on the RTL before the repair
(release 1.2's and release 2.0's) and after it. The reset run prints its
first 20 failures, so each of the first three cases was also run alone.

.. list-table::
   :header-rows: 1

   * - case
     - before the repair (6 and 8 slots)
     - failures
     - after
   * - 128 core resets 0.03 to 130 ns after a core event, 0.31 to 25 ns
       long, with a protocol error, a drop and a searched die after each
     - "step 0, core reset 0.03 ns after a drop for 0.31 ns: die with fail
       records preempted 0 times under BUDGET 0, expected 3"; "step 13 ...
       IRQ_STATUS reads 00000004 ..., expected 00000006"
     - 26 alone; 47 and 45 in the whole reset run
     - pass
   * - a ``DIES_OUT`` read after an APB reset in an ``OVERFLOWS`` read,
       ``pclk`` 2.5, 3.2 and 5.5 ns
     - "pclk period 2.5 ns, APB reset 7.53 ns into an OVERFLOWS read:
       DIES_OUT read right after the reset gives 00000010, pslverr 0,
       abandoned 0, expected 00000003 without pslverr"
     - 14
     - pass
   * - four dies two cycles after a 2-cycle core reset, slot 0 alone,
       ``BUDGET`` 0 and 255
     - "4 dies after core reset 1 with slot 0 alone and BUDGET 0: die 112
       retired 333 cycles after die 113, expected at least 378 for one
       search"
     - 8
     - pass
   * - ``CONTROL`` writes from 40 ns before to 120 ns after the end of a
       core reset
     - "CONTROL write starting 14 ns after the core reset ends: no bist_done
       within 5360 cycles and no refusal, STATUS reads 00000010"
     - 8 of 10 cases (mbist run)
     - pass

The read case fails only with ``pclk`` at 5.0 ns or less on the old RTL,
and 2.5 and 3.2 ns are faster than the 20 ns at which the APB logic is
timed, so it shows the crossing's logic and not a timed configuration. Two
later cases came from the review below: settings written in three orders
during a 2.1 us core reset (two orders fail on the RTL of commit dc5c8fc
with "9 preemptions, expected 12", and all pass after 4c24941), and a
``CONTROL`` request with settings behind it in one reset, which passes on
both. The bench changed in three more places: ``pclk``'s half period is a
variable (10 ns unless the read case sets it), the APB master ends a
transfer whose setup phase an APB reset meets, and the SRAM checks judge
the accesses of a cycle whose rising edge came before a core reset fell as
accesses out of reset. All twelve runs pass on the repaired copies of
both levels.

Review
------

The change had a review of its own (Gilia-RAS design review, X1 to X5).
X1, settings written during a core reset queued behind the first, and X5,
a core reset on the edge that answers a read, changed the RTL (commit
4c24941). X2 to X4 changed the documents: both resets at once clear the
crossings, both must be low together at power-up and after scan test, and
a ``CONTROL`` request that waited through a core reset times its test from
the end of the reset.

What stays open
---------------

* ``link_rst_n`` is an OR of two resets, so a reset that begins within a
  few tens of picoseconds of the other's release passing its
  synchronizer can give the crossings a short pulse. The chip's reset
  sequence must avoid it (Gilia-RAS design, Clock and reset logic).
* Settings written after a ``CONTROL`` request in the same core reset take
  effect once the core has taken the request. If a record arrives in
  those cycles the request is refused and a die can start on the older
  settings. The interface says so; the bench does not test it.
* The SRAM checks' change was probed once with a read forced during a
  core reset, which neither the old nor the new bench reported, because no
  memory clock edge came in the reset. ``make check-sram-faults`` on the
  release's patched sources then reported all 19 seeded faults (run
  release-09), but none of them is an access during a core reset, so that
  part of the check has not been seen to fail.
* X5 rests on the argument above and was not simulated.
