Gilia-RAS integration notes
===========================

Gilia-RAS is handed to the chip as one hard block, ``gilia_ras``, with its
GDS, LEF, Liberty, netlist, SPEF, SDC and scan chain views built by the
project's Makefile. It takes fault records from the fail-capture block on its
west edge and sends repair results to the host-link block on its east edge.
Its function, ports and registers are specified in Gilia-RAS interface, and
its inner design in Gilia-RAS design. These notes give what the chip team
needs to place it, clock it, feed it and test it. The section Derivative
gilia_ras8 gives the same for the eight-slot build, released as 2.1: the
block at the requirements' planned size, and the one to integrate. Release
1.3 of the six-slot ``gilia_ras`` stays buildable beside it.

These notes go with releases 1.3 and 2.1. Both carry the repair of the
register crossings (Changes in releases 1.3 and 2.1) and are laid out
from their patched sources: release 1.3 by the release's own flow (run
route-13) and release 2.1 by the derivative's flow (run ras8-12). Their
outlines, pins, supply grids, strap plans and taps are those of releases
1.2 and 2.0. The sign-off of each layout, with its own checks and
test-mode variants, is run release-09. Runs release-10 and release-11
rebuilt both layouts byte for byte from clean checkouts and signed them
off again, release-11 with the release bars at commit 8e72ab5, the
releases' commit. The hand-off views of both levels passed their checks
again in run views-02. A figure
below names the run that made it, and one measured on an earlier
release's layout says so.

Changes in releases 1.3 and 2.1
-------------------------------

The three handshakes between the core and the APB side now keep their
state through a reset of one domain, so a reset of either side no longer
loses settings or events or returns a stale register answer. For the
chip this means:

* ``rst_n`` and ``presetn`` must be low together at power-up and after
  scan test, and neither may be asserted while the other one's release
  passes its synchronizer, up to 3 cycles of that domain's clock after its
  pin rises (Gilia-RAS design, section Clock and reset logic). While both
  are low, the handshakes lose what they hold.
* A core reset keeps the core's ``SLOT_ENABLE`` and ``BUDGET``, and a
  ``CONTROL`` request made during it runs or is refused once it ends.
* ``pclk`` may stop between APB accesses, and the core keeps its settings.
* A core register read holds ``pready`` low for at most 5 ``pclk`` plus
  4 ``clk`` cycles, 6 ``pclk`` cycles at the nominal clocks.
* Release 1.3 is a new layout, not an ECO of release 1.2, so every view,
  the scan chains among them, must be taken from it anew. The ports, the
  outline and the pins are unchanged.
* Release 2.1 holds each bank pair's logic to the pair's height (run
  ras8-09), and its views are likewise new.

Pins and edges
--------------

The positions are pin centres in micrometres from the south-west corner of
the die. The outline and the pins are fixed since RTL freeze, and the
handed-off LEF gives them exactly.

=====  =========  ==========================================  ========================================
edge   layer      ports                                       where
=====  =========  ==========================================  ========================================
west   Metal3     ``rec_valid``, ``rec_data[63:0]``,          y = 150.78 to 210.84, at the ingest strip
                  ``rec_ready``                               near the south-west corner
east   Metal3     ``res_valid``, ``res_data[31:0]``,          y = 881.58 to 921.48, at the result band
                  ``res_last``, ``res_ready``                 near the middle of the edge
north  Metal2     ``clk``, ``rst_n``                          x = 1230.72 and 1240.80, just west of
                                                              slot 0's stack SRAM
north  Metal2     APB (``pclk``, ``presetn``, ``psel``,       x = 33.60 to 618.72, over the control
                  ``penable``, ``pwrite``, ``paddr[11:0]``,   region
                  ``pwdata[31:0]``, ``prdata[31:0]``,
                  ``pready``, ``pslverr``, ``irq``), MBIST
                  (``bist_start``, ``bist_done``,
                  ``bist_fail``), ``test_mode``, ``scan_en``
north  Metal2     ``scan_in[15:0]``, ``scan_out[15:0]``       x = 624.96 to 724.80 and 731.52 to 831.36
=====  =========  ==========================================  ========================================

The outline is a 3:2 rectangle, wider than tall, sized from the synthesized
area at 62% starting utilization. The die is 2,930.88 x 1,961.82 um, and
the core is 2,910.72 x 1,939.14 um, inset by 10.08 um on the west and east
and 11.34 um on the south and north.

Clocks
------

``clk`` is the core clock, 160 MHz (6.25 ns). ``pclk`` is the APB clock,
50 MHz (20 ns), and may have any phase relation to ``clk``, since every
crossing inside is synchronized. It may also run slower. The constraints
of the crossings cover any ``pclk`` period of 3.2 ns or more (Gilia-RAS
design, section Clocks, resets and modes), but the APB logic and its port
budgets are timed at 20 ns, which is therefore the shortest period.
``pclk`` may stop between APB accesses, and the core goes on with the
settings that it holds. A write of ``SLOT_ENABLE``, ``BUDGET`` or a 1 to
``CONTROL`` reaches the core only once ``pclk`` has run on for at least
two edges after it, or longer while an earlier word is on its way (the
interface section "APB registers"). ``IRQ_STATUS`` and ``irq`` follow the
core's events only while ``pclk`` runs. In scan shift the tester drives
both at 25 MHz. The block generates and divides no clock, and it forwards
none.

The block's clock tree starts at its ``clk`` pin. Insertion delay is
limited to 3.0 ns and skew to 0.6 ns. On release 1.3's layout (run
route-13, checked in run release-09) the ``clk`` tree reaches 2.842 ns at
the slow corner and 1.234 ns at the fast one, with 0.460 and 0.208 ns of
skew over flops and SRAM clock pins, and 0.261 and 0.136 ns among the
flops alone. The ``pclk`` tree reaches 0.944 and 0.415 ns.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously, may be asserted alone, and is released inside
through a two-flop synchronizer on its own clock, so the chip need not
align the release with a clock edge. The handshakes between the domains are
reset only while both resets are low, so the chip's reset sequence must
keep to the limits that Gilia-RAS design gives in section Clock and reset
logic. The effect of each reset is given in the interface section "Resets".
In short, ``rst_n`` drops all dies and queued results but keeps the APB
registers and the settings that the core uses, and ``presetn`` returns the
APB registers and those settings to their defaults without losing a die.

In scan test (``test_mode`` = 1) the synchronizers are bypassed and the
reset pins drive the flops' resets directly, so they are no longer
asynchronous. The section Scan test below gives what that asks of the
tester.

Port timing
-----------

Every port budget counts from the clock arrival at the block's own
registers, and not from the ``clk`` or ``pclk`` pin. The handed-off
constraints take as that reference the register clock pin nearest the mean
arrival over all registers of the clock. The ``rec_`` and ``res_`` ports
are registered in flops beside their pins. ``rec_valid`` and ``rec_data``
load straight into flops, and ``rec_valid`` also enables the clock gate of
ingest's record bits, behind the port's input buffer. ``rec_ready`` and the
``res_`` outputs come from flops, and ``res_ready`` reaches only a skid
flag and the enable of a clock gate.

=============================================  ===========  ==========  ========
ports                                          clock        budget      edge
=============================================  ===========  ==========  ========
``rec_valid``, ``rec_data``, ``rec_ready``     ``clk``      2.8 ns      west
``res_valid``, ``res_data``, ``res_last``,     ``clk``      2.5 ns      east
``res_ready``
APB inputs and outputs                         ``pclk``     9.0 ns      north
``bist_done``, ``bist_fail``                   ``clk``      2.5 ns      north
scan ports, in ``shift``                       shift        9.0 ns      north
scan ports, ``test_mode`` and ``scan_en``,     ``clk``      2.5 ns      north
in ``func`` (chain 15 on ``pclk``)
=============================================  ===========  ==========  ========

A budget is the time that the outside may take. An input arrives at most
that long after the clock edge, and an output must be valid that long
before the next edge. Minimum delays are 0 ns. Inputs are timed as driven
by an ``sg13g2_buf_2`` and outputs into a 20 fF load.

Because the reference is the register clock, the chip must clock the
fail-capture and host-link blocks' port registers at nearly the same time
as ours, and any difference comes out of the budgets above. The table gives
the rising-edge arrival from each clock pin at the registers behind each
group of ports, midway between early and late as the budgets take it, and
the mean over all registers of the clock that sets the reference. They are
timed as the sign-off times the block, with its timer on the final DEF and
extraction and with the constraints whole, so each clock pin is driven by
the ``sg13g2_buf_2`` that the constraints name. Each corner was timed in
its own session with that corner's libraries and SPEF (slow 1.08 V and 125
C with the slow extraction, typical 1.2 V and 25 C with the nominal one,
fast 1.32 V and -40 C with the fast one). The figures are those that ``make
handoff-views`` wrote into ``logs/arrivals_CORNER.log`` on release 1.3's
final layout (run release-09).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, 47 ``rec_`` registers, mean (range)
     - ``clk``, 54 ``res_`` registers, mean (range)
     - ``pclk``, 66 APB registers, mean (range)
     - mean over all registers, ``clk`` / ``pclk``
   * - slow
     - 2.588 (1.415 to 2.648)
     - 2.650 (1.884 to 2.682)
     - 0.885 (0.302 to 0.899)
     - 2.600 / 0.890
   * - typ
     - 1.662 (0.920 to 1.704)
     - 1.682 (1.206 to 1.705)
     - 0.568 (0.194 to 0.579)
     - 1.661 / 0.570
   * - fast
     - 1.126 (0.636 to 1.157)
     - 1.126 (0.820 to 1.143)
     - 0.386 (0.133 to 0.396)
     - 1.121 / 0.387

All times are in ns. The early end of each range is a clock gate, not a
flop. ``rec_valid`` enables the gate of ingest's record bits, ``res_ready``
the result output register's gate and the APB inputs the APB unit gates,
and the clock pins of these gates lie higher in the tree than the flops.
The ``rec_`` registers are 46 flops and the record gate, and not 66 flops,
because ``rec_data[19:0]`` is reserved and read by nothing.
``pwdata[31:8]`` reaches no register either, so the models hold no arc for
these inputs.

The Liberty models count from the bare pin instead, because the chip puts
its own driver in front of it (see Hand-off views). Their clock-tree arcs
are earlier than the table by the delay of the ``sg13g2_buf_2``. Taken as
the difference between the table's means and the model sessions' means, it
is 0.089, 0.054 and 0.032 ns on ``clk`` and 0.086, 0.054 and 0.033 ns on
``pclk`` at the slow, typical and fast corners (run release-09). If the
chip's driver of ``clk`` or ``pclk`` is faster or slower than
an ``sg13g2_buf_2`` into our pin, the arrivals move by the difference.

``bist_start``, ``rst_n`` and ``presetn`` are asynchronous in functional
use. ``bist_start`` is synchronized to ``clk`` and acts on its rising edge,
so it must stay high and low for at least two ``clk`` periods each.
``bist_done`` and ``bist_fail`` are levels in the ``clk`` domain, and logic
on another clock must synchronize them. ``test_mode`` is static.

Power
-----

The block has one supply pair, VDD and VSS. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to VDD inside.

The grid uses Metal1 rails, TopMetal1 straps at a 75.6 um pitch, Metal5
straps at a 98.28 um pitch between them, and Metal5 straps at a 20 um pitch
over every SRAM. TopMetal1 runs vertically, and its VDD and VSS straps
alternate, 37.8 um apart. TopMetal2 is the chip's and runs horizontally.

Supply enters from the chip's TopMetal2 straps, which must follow the plan
below. At a quarter, a half and three quarters of the core height, the
chip runs one VDD and one VSS strap across the block, VDD below. Each strap
is 10 um wide and the two are 10 um apart. That is well over the kit's
minimum width of 2 um, under the 30 um at which TopMetal2 needs slits, and
at least the 5 um that the kit recommends beside a line wider than 5 um.
Heights are centre lines, in um from the block's lower left corner.

======  =====================  =====================
height  VDD strap              VSS strap
======  =====================  =====================
low     486.12 (481.12 to      506.12 (501.12 to
        491.12)                511.12)
middle  970.91 (965.91 to      990.91 (985.91 to
        975.91)                995.91)
high    1455.69 (1450.69 to    1475.69 (1470.69 to
        1460.69)               1480.69)
======  =====================  =====================

A tap lies where a strap crosses the block's TopMetal1 strap of its own net
nearest the centre of the core or a quarter point of its diagonals. There
the chip puts TopVia2 between its strap and ours. The sign-off feeds each
rail at these five points and nowhere else, so vias at further crossings
of the same net can only lower the drop.

======  ====================  ====================
point   VDD tap (x, y)        VSS tap (x, y)
======  ====================  ====================
centre  1497.88, 970.91       1460.08, 990.91
SW      741.88, 486.12        704.08, 506.12
SE      2178.28, 486.12       2216.08, 506.12
NW      741.88, 1455.69       704.08, 1475.69
NE      2178.28, 1455.69      2216.08, 1475.69
======  ====================  ====================

``scripts/power_taps.py`` writes the taps into the sign-off configuration
from the final DEF and the plan, and ``make check-taps`` refuses a tap that
lies off a TopMetal1 wire or a TopMetal2 strap of its net.

The block takes 1.6% of each rail as its static IR drop at the full-load
power, measured from these taps. That is the limit of 2% at 1.25 times the
full-load power, since static drop scales with current. On release 1.3's
layout the sign-off gives 1.37% (16.5 mV) on VDD and 1.35% (16.2 mV) on
VSS at its full-load power of 112.53 mW (typical corner, run release-10).
The worst point of each rail is given in the drop table below. The drop in
the chip's own grid down to the taps adds to the block's, so the chip must
budget its share separately.

The table gives the block's power in each mode on release 1.3's final
layout, from run release-10, whose final DEF is route-13's byte for byte.
Each row is a bench run on the final netlist, measured over a window that
the run prints, at the typical corner (1.2 V, 25 C), from a simulation
without cell delays, so glitch power is left out of all of them. Two
checks measure them. The sign-off's power check reads its own typical
extraction of the final DEF, and its ir check solves the static drop of
each rail at that power from the ten taps. The project's power check
(``make check-power``) reads the nominal extraction of the same DEF, which
equals the sign-off's, and estimates the SRAMs. MBIST and scan shift are
measured by the sign-off's own checks, each as a variant of the sign-off
configuration with its run as the workload (``make power-mbist`` and
``make power-shift``).

.. list-table::
   :header-rows: 1

   * - mode
     - bench run
     - window (ns)
     - clocks (MHz)
     - corner, parasitics
     - total (mW)
     - cells (mW)
     - clock (mW)
     - SRAMs (mW)
     - check
   * - full load
     - ``+test=workload``
     - 15,372 to 31,872
     - 160, 50
     - typical, sign-off extraction
     - 112.53
     - 107.94
     - 29.77
     - 4.59
     - sign-off
   * - full load
     - ``+test=workload``
     - 15,091 to 29,203
     - 160, 50
     - typical, nominal extraction
     - 88.770
     - 83.449
     - 30.003
     - 5.321
     - power check
   * - quarter load
     - ``+test=quarter``
     - 6,328 to 29,572
     - 160, 50
     - typical, nominal extraction
     - 32.006
     - 31.028
     - 11.890
     - 0.978
     - power check
   * - idle
     - ``+test=idle``
     - 2,303 to 33,553
     - 160, 50
     - typical, nominal extraction
     - 1.688
     - 1.686
     - 1.462
     - 0.002
     - power check
   * - MBIST
     - ``+test=mbist``, its first test, at idle
     - 2,084 to 34,209
     - 160, 50
     - typical, sign-off extraction
     - 97.38
     - 69.20
     - 23.35
     - 28.19
     - sign-off, variant ``gilia_ras-mbist``
   * - scan shift
     - ``+test=shift``
     - 63,570 to 104,530
     - 25, 25
     - typical, sign-off extraction
     - 89.79
     - 81.86
     - 15.60
     - 7.93
     - sign-off, variant ``gilia_ras-shift``

The clocks are ``clk`` and ``pclk``. The clock column is each report's
clock group, and is part of the cells' figure. The power check's SRAM
figures are estimates from the kit's Liberty, and so are the sign-off's,
which reads the same models. Leakage is 0.034 to 0.035 mW in each run.

Quarter load draws 37.18% of the full-load cell power and idle 2.02%, by
the power check's figures, against limits of 40% and 15%.

The MBIST window is the first test of ``+test=mbist``, which starts at idle
with a record held at the port until it ends. It opens at the first ``clk``
edge at which ``rec_ready`` is low after ``bist_start``, and closes when
``bist_done`` is seen, 5,140 cycles. It holds both marches and the switch
between them, so every memory is idle for one march of the window. The
scan shift run holds ``test_mode`` and ``scan_en`` at 1, drives both clocks
in step at 25 MHz, and shifts random data into every chain. Its window is
the 1,024 cycles after the first 1,539, by which time the longest chain
holds only shifted data. Every flop's output then toggles at half the
clock rate, and every SRAM is enabled at random by the flops that drive
it, as on a tester. The run has no capture cycle.

The two checks differ by 23.76 mW at full load (112.53 against 88.770 mW).
On release 1.1's layout, where they differed by 26.5 mW, run power-02
traced the difference. With the sign-off's activity read into the
project's check, the two agreed within a microwatt in switching power,
leakage, the SRAMs and the clock tree, and in every cell whose Liberty has
one internal power table for each pin and arc. They differed by 25.8 mW of
internal power in the cells whose Liberty has a default table without a
``when`` condition beside state-dependent tables, 25.5 mW of it in the scan
flops. The project's figures fit a default table that takes only the
states that the others leave out, and the sign-off's fit adding it at full
weight on top, which counts most clock edges of a flop one and a half to
two times. A flop whose data stays low, for example, draws 10.9 fJ per
clock edge in the project's check and 21.7 fJ in the sign-off, where no
table of the cell gives more than 11.1 fJ. The difference was not traced
again on release 1.3's layout.

The chip should take the sign-off's full-load figure above as the block's
full-load power at the typical corner when it sizes its supply, its grid
and its package. It is the signed-off figure, the IR drop above was
checked at it, and it counts the flops' default tables on top, which also
leaves room for the glitch power that neither check counts. For an
estimate of the average power or heat of that workload, the power check's
full-load figure is the closer one.

MBIST tests the memories in two groups, one after the other. A cycle
accesses only the eight memories of one group, and the slots and banks of
the group that waits take no clock. The gates of the scheduler, the result
buffer, ingest and the crossbar stay open for the whole test. MBIST draws
97.38 mW, and the chip's supply must carry it (about 81.2 mA at 1.2 V) for
the 32.2 us that a test takes. Scan shift draws 89.79 mW, with both clocks
at 25 MHz. Full load, at 112.53 mW, draws the most of any mode.

Both test-mode figures come from the sign-off's power check, which counts
the flops' default clock-pin tables on top of their state tables as run
power-02 found at full load. By that reasoning their register power is
high as well, but the project's check was not run on their windows, so by
how much was not measured.

The static drop of each mode, from the ten taps above (run release-10):

.. list-table::
   :header-rows: 1

   * - mode
     - power (mW)
     - VDD drop
     - VSS drop
     - worst VDD point (um)
     - worst VSS point (um)
   * - full load
     - 112.53
     - 1.3732% (16.5 mV)
     - 1.3478% (16.2 mV)
     - 2909.81, 1110.83, east edge, a flop of slot 2's search
     - 2875.16, 1107.84, east edge, a clock buffer
   * - MBIST
     - 97.38
     - 0.98483% (11.8 mV)
     - 0.99425% (11.9 mV)
     - 1012.56, 1081.59, the crossbar's clock buffer
     - 1034.36, 1085.16, a clock buffer of the scheduler
   * - scan shift
     - 89.79
     - 1.0848% (13.0 mV)
     - 1.0627% (12.8 mV)
     - 2911.18, 1724.17, east edge, a clock leaf buffer of slot 2's cache
     - 2906.82, 480.36, east edge, a flop of slot 5's cache

Each test mode's drop is within the block's 1.6% share on both rails, so
the chip needs no allowance beyond it while MBIST or scan shift runs.

Layers
------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid, and it blocks those layers over its whole area. TopMetal2 is the
chip's, and the chip may route over the block on it. On release 1.3's
layout the signal wires lie on Metal2 to Metal5, with 1,913.6, 3,168.4,
3,120.2 and 2,661.9 mm on them (10,864.0 mm in all), and none on Metal1 or
TopMetal1 (sign-off of run release-10).

MBIST
-----

MBIST runs March C- at the core clock over the 16 SRAMs in two groups of
eight, group 0 first. It starts on a rising edge of ``bist_start`` or on an
APB write of 1 to ``CONTROL`` bit 0, and only when the block is idle, as
the interface section "MBIST" defines. Otherwise the request is refused
and flagged in ``STATUS`` and ``IRQ_STATUS``.

=====  ============================================================  ======
group  memories                                                      march
=====  ============================================================  ======
0      banks 0, 2, 4 and 6, the stacks of slots 0, 2 and 4, and the  first
       context table
1      banks 1, 3, 5 and 7, the stacks of slots 1, 3 and 5, and the  second
       result buffer
=====  ============================================================  ======

Every memory of a group takes the same operation in the same cycle, and
the other group's memories are not enabled while a march runs. The slots
and banks of the group that waits take no clock then. A test takes 5,145
``clk`` cycles from the ``bist_start`` rise to ``bist_done`` in the bench
run ``+test=mbist`` (its figure ``mbist_cycles`` in the sign-off of run
release-10), about 32.2 us at 160 MHz. The interface allows 2 x 10 x 256 +
40 = 5,160 cycles.
``bist_done`` then rises, and ``bist_fail`` shows whether any read
differed, in either group. The memories hold no useful data afterwards,
which has no effect on later traffic. A core reset ends a running test
without ``bist_done``.

Scan test
---------

The block has 16 muxed-D chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 shift on ``clk`` and hold 1,522 or 1,523 flops each, and chain 15
shifts on ``pclk`` and holds 103, 22,941 flops in all on release 1.3's
layout (run release-10). No chain crosses a clock, and none inverts.

For scan test the tester sets these pins.

======================  ==================================================
pin                     in scan test
======================  ==================================================
``test_mode``           1 for the whole test, which opens every clock gate
                        and bypasses the reset synchronizers
``scan_en``             1 to shift, 0 for a capture cycle
``clk``, ``pclk``       both from the tester, in step, at 25 MHz (40 ns)
``rst_n``, ``presetn``  held high through shift
``scan_in[15:0]``       chain inputs, each timed against its chain's clock
======================  ==================================================

With ``test_mode`` at 1 the reset pins reach every flop's reset, so they
have recovery and removal checks. ``rst_n`` also reaches the crossings'
flops on ``pclk`` then, since their reset ``link_rst_n`` takes both pins.
At the smallest slews the slow shift model asks that ``rst_n`` be released
at least 3.47 ns before the ``clk`` pin's edge and held 1.51 ns after it,
and released at least 4.34 ns before the ``pclk`` pin's edge (release
1.3's views, run views-02). The tester must not move it during shift.
The SRAMs are not in the chains. Their enables come from flops that shift,
so they may be accessed during shift and hold no useful data after scan
test.

The chain description is the hand-off view ``gilia_ras_scan.def``, the
SCANCHAINS section of a DEF. Each chain names its ports, its clock (as
``PARTITION``) and its flops in shift order, the first being the one that
``scan_in`` feeds. A comment line above each chain gives its length and
whether it inverts, for example::

    # chain 15: scan_in[15] to scan_out[15], clock pclk, 103 flops, not inverted
      - chain_15
        + PARTITION pclk
        + START PIN scan_in[15]
        + ORDERED
          u_apb_reset_sync.stage1$_DFF_PN0_ ( IN SCD ) ( OUT Q )
          u_apb_regs.prdata\[12\]$_DFFE_PP0P_ ( IN SCD ) ( OUT Q )

Instance names are escaped as in the final DEF. On release 1.3's final
netlist, ``make check-scan`` shifted 64 bits through each of the 16 chains
with no error and ended with ``scan shift: pass`` (run release-10).

In functional use the chip must tie ``test_mode`` and ``scan_en`` to 0.

What the chip provides
----------------------

* ``clk`` at 160 MHz and ``pclk`` at 50 MHz, each balanced at our port
  registers against the neighbouring block's, using the arrivals above.
* ``rst_n`` and ``presetn``, each of which may be asserted alone, both low
  together at power-up and after scan test, and neither asserted while the
  other's release passes its synchronizer (Gilia-RAS design, section Clock
  and reset logic).
* ``test_mode`` and ``scan_en`` tied to 0 outside scan test, and held at 0
  by case analysis in the chip's functional timing (see Exceptions that the
  models drop).
* The tester connection for the 16 chains in scan test, with both clocks at
  25 MHz and the resets held high during shift.
* Port registers in the fail-capture and host-link blocks that leave the
  block the budgets above, and drivers and loads no worse than an
  ``sg13g2_buf_2`` and 20 fF.
* Clock uncertainty of at least 0.19 ns for setup and 0.05 ns for hold on
  ``clk`` and ``pclk``, and cell-delay derates of 0.95 early and 1.05 late
  on the block instance, in the chip's timing with the models (see Hand-off
  views).
* VDD and VSS TopMetal2 straps on the plan in the section Power, with
  TopVia2 at the ten taps, and the chip's own IR drop budgeted apart from
  the block's 1.6% at full load.
* TopMetal2 routing only over the block.

Hand-off views
--------------

The views are built from the release's final stage. ``make handoff``
brings the release's layout up to date with ``make final`` and then
builds the views into ``build/gilia_ras/handoff`` with ``make
handoff-views``, which needs only the stamp of the final stage. ``make
check-handoff`` checks that they agree.

==============================  ================================================  ========================================
file                            content                                           built by
==============================  ================================================  ========================================
``gilia_ras.gds``               the final GDS, SRAMs merged in                    copy of the final stage's GDS
``gilia_ras.def``               the final DEF                                     copy of the final stage's DEF
``gilia_ras.v``                 the final netlist, without filler cells           copy of ``6_final.v``
``gilia_ras.lef``               abstract with pins, supply pins and               ``flow/handoff_abstract.tcl``
                                obstructions
``gilia_ras_slow.lib``          functional timing model at 1.08 V, 125 C          ``flow/handoff_timing.tcl`` with the
``gilia_ras_typ.lib``           functional timing model at 1.2 V, 25 C            functional constraints, one session
``gilia_ras_fast.lib``          functional timing model at 1.32 V, -40 C          a corner
                                (SRAMs at -55 C)
``gilia_ras_shift_slow.lib``    shift timing model at 1.08 V, 125 C               ``flow/handoff_timing.tcl`` with the
``gilia_ras_shift_fast.lib``    shift timing model at 1.32 V, -40 C               shift constraints, one session a
                                (SRAMs at -55 C)                                  corner
``gilia_ras_slow.spef``         parasitics, nominal extraction with 1.12 x C      copies of the final stage's extraction
``gilia_ras_typ.spef``          parasitics, nominal extraction
``gilia_ras_fast.spef``         parasitics, nominal extraction with 0.88 x C
``gilia_ras_func.sdc``          constraints of the functional mode                ``flow/handoff_sdc.tcl``, slow and
``gilia_ras_shift.sdc``         constraints of scan shift                         fast corner in one session
``gilia_ras_scan.def``          scan chains in shift order                        ``scripts/scan_chains.py --def`` on
                                                                                  ``6_final.v``
==============================  ================================================  ========================================

``make handoff-views`` also writes ``logs/arrivals_CORNER.log`` at each
corner, the register arrivals of Port timing, from
``flow/handoff_arrivals.tcl`` in the sign-off's timer.

The GDS, DEF, netlist and SPEF files are copies of what the final stage
wrote. The SPEF files are the extraction that the sign-off reads, so the
slow and fast files differ from the typical one in ``*C_UNIT`` alone. The
flow writes no netlist with supply connections, and the block's netlist and
DEF have no supply ports, so none is handed off.

The LEF is the layout tool's abstract of the final database. Every layer
that the block uses (Metal1 to Metal5 and TopMetal1) is blocked over the
whole die, and only the signal pins and the VDD and VSS pins are drawn. The
supply pins are the grid's shapes, and the chip reaches them on TopMetal1
from its TopMetal2 straps as described under Power.

Each Liberty model is written in a session of its own, with only that
corner's cell and SRAM libraries and that corner's SPEF loaded. With several
corners in one session, the layout tool is known to give the fast model the
slow corner's clock-to-output delays. The library inside each file is named
after the file, so a shift model reads ``gilia_ras_shift_slow`` or
``gilia_ras_shift_fast`` and can't be taken for a functional one. The cell
is ``gilia_ras`` in every model. Each model holds the block's clock
insertion delay as clock-tree arcs on ``clk`` and ``pclk``, and its setup,
hold and output arcs count from those pins. The session reads the
constraints without their ``set_driving_cell`` lines, so every arc starts
at the pin, the clock pins included, and the chip's timing puts its own
driver in front of each one.

The models leave three things to the chip's timing, which must give them
as the block's own constraints do. A setup or hold arc holds no clock
uncertainty, so the chip's constraints must put at least 0.19 ns for setup
and 0.05 ns for hold on the clocks that reach ``clk`` and ``pclk``. The
clock-to-output and clock-tree arcs are nominal delays, without on-chip
variation, so the chip must derate the block instance's cell delays by
0.95 early and 1.05 late. The setup and hold arcs already hold the block's
derates, and a cell-delay derate does not touch them. Each output's table
counts the load from the pin's own capacitance (56 fF on ``res_last``, for
example), which a timer adds to the chip's load by itself. With these, the
models give every port arc that flat timing of the block gives, within the
10 ps or 2% that ``make check-views`` allows (see Checks of the views).
Without them, each setup arc is 190 ps and each hold arc 50 ps short, and
the late clock-to-output arcs 5% short, all on the optimistic side.

The functional models time the functional mode as the layout flow does,
with ``test_mode`` at 0 and ``scan_en`` left free, so that the scan ports
keep their setup, hold and output arcs. The shift models read the shift
constraints as they stand, with both clocks at 40 ns, ``test_mode`` held at
1 and ``scan_en`` under its input delay. They carry the same clock-tree
arcs as the functional models of their corner.

The worst slack in each model's session is given below beside the
sign-off's of release 1.3 (run release-10) for the same mode and corner,
and the sessions are those of run views-02, on the same final DEF. There
is no typical shift model. The sessions time without the driving cells,
so the two need not agree.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - sign-off setup
     - sign-off hold
     - session setup
     - session hold
   * - func
     - slow
     - +0.064
     - +0.213
     - +0.062
     - +0.188
   * - func
     - typ
     - +1.802
     - +0.139
     - +1.637
     - +0.112
   * - func
     - fast
     - +2.330
     - +0.069
     - +2.323
     - +0.062
   * - shift
     - slow
     - +3.213
     - +0.213
     - +3.260
     - +0.188
   * - shift
     - typ
     - +3.425
     - +0.139
     - (no model)
     - (no model)
   * - shift
     - fast
     - +3.545
     - +0.069
     - +3.561
     - +0.062

All slacks are in ns.

The SDC of each mode is the mode's constraints read on the extracted final
layout at the slow and the fast corner together and written back as plain
SDC. Each port's reference is then a fixed register clock pin, the one
nearest the mean arrival at both corners, and the file no longer needs the
sign-off's helper. The name of the slow library is taken out of the
``set_driving_cell`` lines, so that the file can be read at any one
corner. The shift file is large (7.8 MB in run views-02) because its
crossing bounds list every register by name.

The scan view is traced on the final netlist, from each ``scan_in`` port
through buffers, inverters and each flop's ``SCD`` pin to ``scan_out``.
The script writes it only if the chains equal the layout flow's record of
them, stay on one clock and cover every scan flop. OpenROAD's DEF reader
read an earlier layout's scan view once (run route-05), joined to the
final DEF, with all 16 chains, but dropped the ``PARTITION`` lines when it
wrote the chains back. Release 1.3's view was not read back that way.

Exceptions that the models drop
-------------------------------

The layout tool leaves out of a model every path exception with ``-to`` or
``-through`` and says so in its log. Exceptions with ``-from`` alone stay,
which shows in the functional models, where ``rst_n``, ``presetn`` and
``bist_start`` have no hold arc. Neither mode's constraints use
``-through``. The lines with ``-to`` are the crossing bounds and hold
waivers between ``clk`` and ``pclk``.

In the functional constraints they run from clock to clock, so they cover
port paths too. A port path crosses when its port's budget clock differs
from the clock of the register at its other end. In the functional models
every port has arcs against its budget clock only, except ``scan_en``. Its
budget counts from ``clk``, and it also reaches the scan enables of chain
15's flops on ``pclk``. Flat timing bounds that path by 6.25 ns with no
hold check. The models hold plain setup and hold arcs of ``scan_en``
against ``pclk`` instead (-0.112 and 0.365 ns for a rising ``scan_en``
at the smallest slews in the slow functional model of run views-02),
which the chip's timing would judge by whatever relation its clocks have.
The layout flow's multicycle of six core periods on ``scan_en`` can't be
held in a Liberty model either, so its setup arc against ``clk`` is a
single-cycle check. The chip must therefore hold ``scan_en`` and
``test_mode`` at 0 by case analysis in its functional timing, which removes
these arcs, as the block's own functional constraints do. If the chip
drives ``scan_en`` from logic that can switch in functional use, it must
bound that logic's path to our ``pclk`` registers by 6.25 ns with no hold
check in its own constraints.

In the shift constraints the four lines run from registers to registers
(``all_registers``), so they change no port path of the shift models.
``scan_en`` is timed there at 40 ns against both clocks, in flat timing and
in the models alike. The inner crossings are in no model, and the chip
relies on the sign-off of the block for them.

Checks of the views
-------------------

``make check-handoff`` reads every view and fails on a missing, empty or
unreadable file. These are its checks.

* The port names and directions of the DEF, the LEF, each Liberty model and
  each SPEF equal the netlist's. The LEF is as large as the DEF's die and
  has one power and one ground pin.
* Each model holds exactly one cell ``gilia_ras`` with setup or hold
  checks, output arcs and clock-tree arcs for both clocks.
* Each shift model is named as a shift library after its file, times every
  scan port against the clock that the netlist gives its chain (``scan_en``
  against both), and has no arc on ``test_mode``.
* The GDS holds the structure ``gilia_ras`` and ends properly, and each SDC
  creates both clocks and names only ports of the netlist.
* In the scan view, every chain starts at a ``scan_in`` port and stops at a
  ``scan_out`` port, each port ends exactly one chain, and its length,
  clock and inversion are those of its flops. Each flop's ``SCD`` is
  driven, through buffers and inverters only, by the flop before it or by
  the chain's ``scan_in``, the ``scan_out`` port by the last flop, and each
  flop's ``SCE`` by ``scan_en``. Every scan flop of the netlist lies in
  exactly one chain.

On release 1.3's build, ``make handoff check-handoff`` built all 15
views, and the check closed with ``16 passed, 0 failed`` (run release-09,
final DEF sha256 f3b1b499..., route-13's). The handed-off GDS is the file
that the sign-off reads.

``make check-views`` compares the Liberty models with flat timing of the
layout that they stand for. For each model it times the final DEF with the
extraction of the model's corner (the files that the sign-off reads) and
the constraints of the model's mode, in the sign-off's timer and in a
session of its own. The session reads the constraints as the model's was
read, without ``set_driving_cell`` and with every port delay counted from
the clock pin's edge, so that inputs see no slew and outputs the 20 fF of
``set_load``. From each path it takes the constraint that gives a
single-cycle check at the pin the path's flat slack. Every arc of the model
is then read as the chip's timing reads it (zero slew, the load beside the
pin's capacitance, the block's derates and uncertainty) and compared: the
setup and hold of each input (recovery and removal among them), each
output's clock-to-output, early and late, and the clock pins' latency.

An arc passes within 10 ps or 2% of the flat value. Beyond both, it passes
only where the model asks more of the chip than the layout does: a larger
setup or hold constraint, a later late clock-to-output or an earlier early
one. The clock-tree latency has no such side, because the chip balances its
clocks against it and an error either way moves the edges that the port
budgets count from. An arc that the model holds and flat timing does not
asks more of the chip, and passes. A flat arc that the model lacks fails,
and so does a missing or unreadable model or a timer error. Arcs that flat
timing bounds by ``set_max_delay -ignore_clock_latency`` (the asynchronous
inputs and ``scan_en`` toward ``pclk``) are listed as bounded. The model
holds them as clocked checks at the pin, and since the chip times these
inputs as asynchronous (see Port timing and Exceptions that the models
drop), the bound inside the block is the sign-off's and not the chip's.
Pulse width and minimum period arcs are not compared.

On release 1.3's views, ``make check-views`` closed with ``views: 3572
passed, 0 failed`` (runs release-09 and views-02), and in views-02 the
largest difference of an arc that agreed was 10 ps. Its pessimistic arcs
are the single-cycle setup of ``scan_en`` against ``clk`` in the
functional models (31.250 to 31.251 ns more than the flat multicycle
path), the hold of ``scan_en`` against ``pclk``, which flat timing waives,
and the hold of ``paddr[4]`` and the falling hold of ``res_ready`` (16 to
39 ps more).

Every check must be seen to fail once. ``make check-selftest`` builds each
handoff case's bad input in the case's folder, with links to the other
views, and expects check-handoff to fail with the line given
(``SELFTEST_CASES=handoff`` runs these cases alone). On release 1.3's
build, with its views, it closed with ``selftest: 46 passed, 0 failed`` in
12 minutes at 4 threads (run views-02, at commit 2784191).

========================  ==============================================  ==================================================
case                      bad input                                       line printed
========================  ==============================================  ==================================================
handoff-lef               LEF without ``PIN irq``                         ``LEF lacks port irq``
handoff-missing           an empty folder                                 ``.../gilia_ras.v: missing``
handoff-shift-port        slow shift model without ``pin("scan_en")``     ``gilia_ras_shift_slow.lib lacks port scan_en``
handoff-shift-clock       slow shift model with the arcs of               ``scan_in[15] is timed against clk, the netlist
                          ``scan_in[15]`` on ``clk``                      shifts it on pclk``
handoff-shift-functional  the functional slow model in place of the       ``library gilia_ras_slow is not named as a shift
                          slow shift model                                model after its file``
handoff-scan-order        scan view with the ninth and tenth flops of     ``chain 5: flop 9 ... takes SCD from
                          chain 5 swapped                                 ...g_entry[56].stored_row[0]$_DFF_PN0_.Q, not
                                                                          from ...g_entry[59].stored_row[3]$_DFF_PN0_.Q``
handoff-scan-length       scan view whose comment gives chain 3           ``chain 3: lists 1523 flops, its comment says
                          1,524 flops                                     1524``
handoff-scan-end          scan view with chain 7 ending at                ``chain 7: scan_out[8] is driven from
                          ``scan_out[8]``                                 ...stored_row[15]$_DFF_PN0_.Q, not from the last
                                                                          flop ...``
handoff-scan-clock        scan view with chain 3 on ``pclk``              ``chain 3: flop 1 ... is clocked from clk, the
                                                                          chain from pclk``
handoff-scan-enable       netlist with the ``SCE`` of chain 5's tenth     ``chain 5: flop 10 ... takes SCE from constant 0,
                          flop tied low                                   not from scan_en``
views-arc                 slow model with the rise setup of               ``FAIL func-slow setup rec_valid clk rise: model
                          ``rec_valid`` 0.2 ns smaller                    -0.571, flat -0.371, difference -0.200 ns``
views-missing             a folder without models                         ``FAIL func-slow: .../gilia_ras_slow.lib: missing
                                                                          or empty``
========================  ==============================================  ==================================================

The lines are those of run views-02, and views-arc prints the model and
flat values of the layout that it reads. There, in every handoff case but
handoff-missing only the check named failed, and the other 15 passed. In
views-arc only that arc of the 712 failed.

Derivative gilia_ras8
---------------------

Release 2.1's layout is run ras8-12's (final DEF sha256 f0cdd621...),
signed off in run release-09; the figures below that name those runs are
its own.

``gilia_ras8`` is the same function at eight solver slots, with 18 SRAMs
and an 8 x 8 crossbar, built by ``make ras8`` from a patched copy of the
sources (Gilia-RAS design, section Derivative gilia_ras8). Its ports,
registers, port budgets, resets, scan ports and MBIST control are those
of release 1.3 above, with eight bits of ``SLOT_ENABLE`` and MBIST over
two groups of nine memories. Its cell is named ``gilia_ras8``, in the GDS,
the LEF, the Liberty models and the flat netlist, so that a chip library
can hold it beside ``gilia_ras``. Its views come from ``make ras8-handoff``
into ``build/gilia_ras8/handoff``, with the file names of Hand-off views
and ``gilia_ras8`` in place of ``gilia_ras``, and ``make
check-handoff-ras8`` and ``make check-views-ras8`` check them.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3,238.56 x 2,169.72 um and the core runs from (10.08, 11.34)
to (3,228.48, 2,158.38) um, fixed at the derivative's RTL freeze. The
pins keep their layers and, but for the clock, their places along the
west and north edges.

=====  =========  ==========================================  ========================================
edge   layer      ports                                       where
=====  =========  ==========================================  ========================================
west   Metal3     ``rec_valid``, ``rec_data[63:0]``,          y = 150.78 to 210.84
                  ``rec_ready``
east   Metal3     ``res_valid``, ``res_data[31:0]``,          y = 985.32 to 1025.64
                  ``res_last``, ``res_ready``
north  Metal2     ``clk``, ``rst_n``                          x = 1695.36 and 1705.44, between the
                                                              keep-outs of the stacks of slots 0
                                                              and 1
north  Metal2     APB, MBIST, ``test_mode``, ``scan_en``      x = 33.60 to 618.72
north  Metal2     ``scan_in[15:0]``, ``scan_out[15:0]``       x = 624.96 to 724.80 and 731.52 to 831.36
=====  =========  ==========================================  ========================================

Power and taps
~~~~~~~~~~~~~~

The grid is release 1.3's, with TopMetal1 straps at the same 75.6 um
pitch, but its Metal5 spreading straps run every 52.92 um (14 rows) from
an offset of 38.69 um. The chip's TopMetal2 straps follow the plan of
Power at this die's quarter heights: VDD centred at 538.10, 1,074.86 and
1,611.62 um and VSS 20 um higher, each 10 um wide. The taps are not at the
quarter points of the diagonals. The east pair stands at 0.85 of the core
width, because the full-load current builds up in the slot array's east
columns, and the west pair at the quarter points, over the bank column.
The chip places TopVia2 at these ten crossings, given in micrometres from
the die's south-west corner, which is the origin of the LEF.

=====  ==========================  ==========================
point  VDD tap (x, y)              VSS tap (x, y)
=====  ==========================  ==========================
C      1,649.08, 1,074.86          1,611.28, 1,094.86
SW     817.48, 538.10              779.68, 558.10
SE     2,783.08, 538.10            2,745.28, 558.10
NW     817.48, 1,611.62            779.68, 1,631.62
NE     2,783.08, 1,611.62          2,745.28, 1,631.62
=====  ==========================  ==========================

The block takes 1.6% of each rail as its static drop at the full-load
power, measured from these taps, as in Power. The sign-off gives these
figures on the final layout of run ras8-12, at the typical corner (run
release-09).

==============  ==============  ===================  ==========================
mode            power (mW)      drop, VDD / VSS      source
==============  ==============  ===================  ==========================
full load       142.92          1.47% / 1.48%        sign-off, ``gilia_ras8``
MBIST           114.69          1.10% / 1.09%        ``make power-mbist-ras8``
scan shift      109.43          1.08% / 1.09%        ``make power-shift-ras8``
==============  ==============  ===================  ==========================

The project's power check puts the standard cells at 104.89 mW at full
load, 31.90 mW at quarter load (two slots searching) and 2.08 mW at idle
(``make check-power``; 30.41% and 1.98% of full load).

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters between the stacks of slots 0 and 1 and runs straight down
to a root at the core centre, and the tree builder grows the tree from
there. Insertion and skew at the slow corner are 2.854 ns and 0.491 ns
(0.308 ns among the flops), and at the fast corner 1.230 ns and 0.203 ns
(0.118 ns) (``make check-clock-tree``, run release-09). The port budgets count from the register clock, as in Port
timing, and the table gives the arrivals that ``make ras8-handoff`` wrote
into ``logs/arrivals_CORNER.log`` on the final layout of run ras8-12, in
ns (run release-09). The APB group holds 68 registers here, against 66 in
release 1.3.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, 47 ``rec_`` registers, mean (range)
     - ``clk``, 54 ``res_`` registers, mean (range)
     - ``pclk``, 68 APB registers, mean (range)
     - mean over all registers, ``clk`` / ``pclk``
   * - slow
     - 2.573 (1.177 to 2.659)
     - 2.532 (2.000 to 2.552)
     - 0.889 (0.305 to 0.901)
     - 2.545 / 0.894
   * - typ
     - 1.640 (0.757 to 1.698)
     - 1.626 (1.290 to 1.642)
     - 0.571 (0.195 to 0.580)
     - 1.631 / 0.571
   * - fast
     - 1.112 (0.521 to 1.150)
     - 1.107 (0.884 to 1.118)
     - 0.389 (0.133 to 0.395)
     - 1.106 / 0.388

The Liberty models count from the bare pin. Their sessions' mean ``clk``
arrival is 2.455 ns at the slow corner and 1.073 ns at the fast one, and
``pclk``'s 0.808 and 0.356 ns, earlier than the table by the delay of
the ``sg13g2_buf_2`` that the constraints put in front of each clock pin.

What the chip provides for gilia_ras8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list of What the chip provides holds, with these changes:

* ``clk`` and ``rst_n`` reach the pins at x = 1,695.36 and 1,705.44 um on
  the north edge, balanced at our port registers by the arrivals above.
* VDD and VSS TopMetal2 straps at the heights of Power and taps above,
  with TopVia2 at its ten crossings, and the chip's own drop budgeted
  apart from the block's 1.6% at full load.
* A library that holds the cell ``gilia_ras8``; it can hold ``gilia_ras``
  beside it, since no name of the flat netlist or the views is shared.

Weaknesses
----------

* A model holds only the paths that reach the block's pins. It can't show
  inner slack, and a top that times the block through it sees port paths
  only.
* The port budgets in the SDC count from inner register pins, which only a
  flat timing of the block can use. With the models, the chip must take the
  clock-tree arcs into account instead when it balances its clocks.
* There is no model and no constraint of the capture cycles of scan test,
  and no ATPG was run, so the fault coverage of the chains is unknown. The
  SRAMs are not in the chains and have no bypass, so by reasoning the paths
  into and out of them are left to MBIST and functional test.
* The scan view gives length and inversion in comment lines, since DEF has
  no field for them, and the clock as ``PARTITION``, which OpenROAD's
  reader did not keep. It has not been loaded into a test tool.
* The drop is computed from the ten taps alone. The chip's TopMetal2
  straps, their vias and their own drop are not part of the sign-off's
  grid, so the chip adds its share on top.
* The sign-off's full-load power stands 23.76 mW above the project's
  check on release 1.3's layout (run release-10). On release 1.1's layout
  the gap was 26.5 mW, and run power-02 traced 25.8 mW of it to counting
  the default internal power tables of the scan flops and 17 other library
  cells on top of their state tables, and the rest to the two load windows
  and simulations. The cause was found from the sign-off's table of every
  instance's power, and not from its code. The gap was not traced again on
  release 1.3's layout. Glitch power is left out of both.
* MBIST and scan shift are measured by the sign-off alone (``make
  power-mbist`` and ``make power-shift``), whose flop figures
  count the same default tables on top, so their cell power is high by the
  same mechanism. Both are measured at the typical corner only, on one
  MBIST test and 1,024 shift cycles, and scan test's capture cycles were
  not simulated.
* The bench holds only the banks and stacks to the MBIST clock rule, and
  judges it only from the first to the last operation of each march. Edges
  in the clear, the switch and the drain are not judged, and the read data
  of one cycle are not compared between the memories of a group. The
  context table and the result buffer take the clock through the whole
  test, as the specification allows.
* The power check's quarter-load ratio depends on the load windows of the
  netlist simulation, which move with the testbench. It is 37.18% on
  release 1.3's layout (run release-10) against the 40% limit, and it
  stood at 38.39% on release 1.2's (run eco1-11), so a testbench change
  can move it by a point.
* The clock tree is built anew with each layout, and at the slow corner
  its insertion delay, 2.842 ns on release 1.3's layout (run release-09),
  is 0.158 ns under the 3.0 ns limit. A layout change can use that up, as
  it did for the derivative's tree before its bank pairs were held to their
  regions (run ras8-09).
* The SRAMs are black boxes. Timing and power see them only through the
  kit's Liberty models (the power check's SRAM figures are estimates), and
  the sign-off's DRC and LVS do not look inside them.
* The models agree with flat timing of the layout only when the chip's
  timing gives them the block's clock uncertainty and derates (see Hand-off
  views). ``make check-views`` reads the models under those conditions and
  can't see whether the chip's constraints hold them.
* ``make check-views`` reads each table at zero slew and at the 20 fF load
  alone, which is where flat timing of the block can be compared. The other
  points of the tables, and the pulse width and minimum period arcs, were
  not compared. The conversion of a model arc to the chip's view of it was
  seen in a chip timer on two arcs (the late clock-to-output of
  ``res_last`` and the hold of ``rec_valid``), not on all.
* The setup arcs of ``rst_n``, ``presetn`` and ``bist_start``, and in the
  functional models those of ``scan_en`` against ``pclk``, are clocked
  checks at the pin, while flat timing bounds these paths without clock
  latency. At the slow corner the model lets ``rst_n`` arrive 2.15 ns
  later than the block's bound does (run views-02). The chip must time
  these inputs as asynchronous and not read the arcs as a bound.
* The views themselves were not put through the sign-off, beyond the GDS,
  which is the file that release 1.3's DRC and LVS read. The LEF was not
  tried in a chip floorplan.