Gilia-RAS integration notes
===========================

Gilia-RAS is handed to the chip as one hard block, ``gilia_ras``, with its
GDS, LEF, Liberty, netlist, SPEF and SDC built by the project's Makefile.
It takes fault records from the fail-capture block on its west edge and
sends repair results to the host-link block on its east edge. Its function,
ports and registers are specified in Gilia-RAS interface, and its inner
design in Gilia-RAS design. These notes give what the chip team needs to
place it, clock it, feed it and test it.

Pins and edges
--------------

The positions are those of the final layout of run route-05 (commit
8f630e7), in micrometres from the south-west corner of the die, pin
centres. The outline and the pins are fixed since RTL freeze; the
handed-off LEF gives them exactly.

=======  ==========================================  ========================================
edge     ports                                       where
=======  ==========================================  ========================================
west     ``rec_valid``, ``rec_data[63:0]``,          y = 150.78 to 210.84, at the ingest strip
         ``rec_ready``                               near the south-west corner
east     ``res_valid``, ``res_data[31:0]``,          y = 881.58 to 921.48, at the result band
         ``res_last``, ``res_ready``                 near the middle of the edge
north    ``clk``, ``rst_n``                          x = 1230.72 and 1240.80, just west of
                                                     slot 0's stack SRAM
north    APB (``pclk``, ``presetn``, ``psel``,       x = 33.60 to 831.36, over the control
         ``penable``, ``pwrite``, ``paddr[11:0]``,   region
         ``pwdata[31:0]``, ``prdata[31:0]``,
         ``pready``, ``pslverr``, ``irq``), MBIST
         (``bist_start``, ``bist_done``,
         ``bist_fail``), scan (``test_mode``,
         ``scan_en``, ``scan_in[15:0]``,
         ``scan_out[15:0]``)
=======  ==========================================  ========================================

The outline is a 3:2 rectangle, wider than tall, sized from the synthesized
area at 62% starting utilization. The die is 2,930.88 x 1,961.82 um, and
the core is 2,910.72 x 1,939.14 um, inset by 10.08 um on the west and east
and 11.34 um on the south and north. The outline was fixed at RTL freeze.

Clocks
------

``clk`` is the core clock, 160 MHz (6.25 ns). ``pclk`` is the APB clock,
50 MHz (20 ns), and may have any phase and frequency relation to ``clk``,
since every crossing inside is synchronized. In scan shift the tester
drives both at 25 MHz. The block generates and divides no clock, and it
forwards none.

The block's clock tree starts at its ``clk`` pin. Insertion delay is
limited to 3.0 ns and skew to 0.6 ns. On route-05 the ``clk`` tree reaches
2.823 ns at the slow corner and 1.245 ns at the fast one, with 0.493 and
0.251 ns of skew over flops and SRAM clock pins; the ``pclk`` tree reaches
1.055 and 0.457 ns.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously, may be asserted alone at any time, and is released
inside through a two-flop synchronizer on its own clock, so the chip need
not align the release with a clock edge. The effect of each is given in
the interface section "Resets". In short, ``rst_n`` drops all dies and
queued results but keeps the APB registers, and ``presetn`` returns the
APB registers to their defaults without losing a die. In scan test
(``test_mode`` = 1) the synchronizers are bypassed and the reset pins act
directly.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers for that interface, and not from the ``clk`` or ``pclk`` pin. The
handed-off constraints take that reference from the sign-off's
``at_mean_arrival``. The ``rec_`` and ``res_`` ports are registered in flops
beside their pins. ``rec_valid`` and ``rec_data`` load straight into flops,
``rec_ready`` and the ``res_`` outputs come from flops, and ``res_ready``
reaches only a skid flag and the enable of a clock gate.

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
before the next edge. Minimum delays are 0 ns. Inputs are timed as driven by an
``sg13g2_buf_2`` and outputs into a 20 fF load.

Because the reference is the register clock, the chip must clock the
fail-capture and host-link blocks' port registers at nearly the same time
as ours, and any difference comes out of the budgets above. The chip
therefore needs our insertion delay from the ``clk`` pin to the mean
arrival at the ``rec_`` and at the ``res_`` registers, and from the
``pclk`` pin to the APB registers, at the slow and the fast corner. On the
final layout of run route-05 (commit 8f630e7) the sign-off gives a mean
``clk`` arrival at the port registers of 2.556 ns at the slow corner,
1.640 ns at the typical and 1.112 ns at the fast one, with every port
register within 0.138 ns of the mean, and a mean ``pclk`` arrival of
0.984, 0.625 and 0.421 ns. These are the figures of the database that is
handed off.

``bist_start``, ``rst_n`` and ``presetn`` are asynchronous. ``bist_start``
is synchronized to ``clk`` and acts on its rising edge, so it must stay
high and low for at least two ``clk`` periods each. ``bist_done`` and
``bist_fail`` are levels in the ``clk`` domain, and logic on another clock
must synchronize them. ``test_mode`` is static.

Power
-----

The block has one supply pair, VDD and VSS. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to VDD inside.

The grid uses Metal1 rails, TopMetal1 straps at a 75.6 um pitch, Metal5
straps at a 98.28 um pitch between them, and Metal5 straps at a 20 um pitch
over every SRAM. Supply enters at five taps per rail on TopMetal1: one at
the centre of the core and one at each quarter point of its diagonals. The
VDD tap of each point lies on the nearest VDD TopMetal1 strap, and the VSS
tap on the nearest VSS strap. On the final layout the VDD taps lie at
(1497.88, 980.91), (741.88, 496.12), (2178.28, 496.12), (741.88, 1465.69)
and (2178.28, 1465.69) um from the south-west corner of the die, and the
VSS taps at the same heights at x = 1460.08, 704.08, 2216.08, 704.08 and
2216.08 um. The chip's TopMetal2 VDD and VSS straps
must cross the block over these taps, which means straps at the height of
the centre and of the quarter points.

The block's static IR drop is limited to 2% of the supply on each rail at
1.25 times its full-load power, measured from these taps. The drop in the chip's
own grid down to the taps adds to it, so the chip must budget its share
separately.

On route-05 the sign-off gives 113.51 mW in all at the typical corner over
the full-load window of the testbench's workload run, in which every slot
searches (internal 84.84, switching 28.64, leakage 0.03 mW; 29.93 mW of it
in the clock network and 4.79 mW in the SRAMs), and a static IR drop of
1.361% on VDD and 1.331% on VSS from the taps, against 1.6% at that power.
The standard cells alone draw 84.26 mW at full load, 33.47 mW at quarter
load and 2.47 mW idle, on the final netlist with extracted parasitics.
These figures leave out glitch power, since the activity comes from a run
without cell delays. MBIST accesses all 16 SRAMs in every cycle, and by
estimate it can draw more than the full-load workload while it runs; it
was not measured.

Layers
------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, and it blocks those layers over its whole area. TopMetal2 is the
chip's, and the chip may route over the block on it.

Scan
----

The block has 16 muxed-D chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 shift on ``clk`` and chain 15 on ``pclk``. For scan test the tester
holds ``test_mode`` at 1, which opens every clock gate and bypasses the
reset synchronizers, and shifts with ``scan_en`` at 1, both clocks at
25 MHz. In the final layout chains 0 to 14 hold 1,523 flops each and
chain 15 holds 107; every chain shifts a pattern through on the final
netlist (``make check-scan`` on route-05).
The SRAMs are not in the chains and hold no useful data after scan test.

In functional use the chip must tie ``test_mode`` and ``scan_en`` to 0.

MBIST
-----

MBIST runs March C- over all SRAMs at the core clock. It starts on a rising
edge of ``bist_start`` or on an APB write of 1 to ``CONTROL`` bit 0, and
only when the block is idle, as the interface section "MBIST" defines.
Otherwise the request is refused and flagged in ``STATUS`` and
``IRQ_STATUS``. A test takes 2,577 ``clk`` cycles in the bench run
``+test=mbist``, or about 16 us.
``bist_done`` then rises, and ``bist_fail`` shows whether any read differed.
The memories hold no useful data afterwards, which has no effect on later
traffic.

What the chip provides
----------------------

* ``clk`` at 160 MHz and ``pclk`` at 50 MHz, each balanced at our port
  registers against the neighbouring block's, using our insertion delay.
* ``rst_n`` and ``presetn``, each of which may be asserted alone.
* ``test_mode`` and ``scan_en`` tied to 0 outside scan test, and the tester
  connection for the 16 chains in scan test.
* Port registers in the fail-capture and host-link blocks that leave the
  block the budgets above, and drivers and loads no worse than an
  ``sg13g2_buf_2`` and 20 fF.
* VDD and VSS TopMetal2 straps over the ten taps, with the chip's own IR
  drop budgeted apart from the block's 2%.
* TopMetal2 routing only over the block.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into
``build/gilia_ras/handoff``, after ``make final`` has brought the layout up
to date, and ``make check-handoff`` checks that they agree.

=========================  ================================================
file                       content
=========================  ================================================
``gilia_ras.gds``          the final GDS, SRAMs merged in
``gilia_ras.def``          the final DEF
``gilia_ras.v``            the final netlist, without filler cells
``gilia_ras.lef``          abstract with pins, supply pins and obstructions
``gilia_ras_slow.lib``     timing model at 1.08 V, 125 C
``gilia_ras_typ.lib``      timing model at 1.2 V, 25 C
``gilia_ras_fast.lib``     timing model at 1.32 V, -40 C (SRAMs at -55 C)
``gilia_ras_slow.spef``    parasitics, nominal extraction with 1.12 x C
``gilia_ras_typ.spef``     parasitics, nominal extraction
``gilia_ras_fast.spef``    parasitics, nominal extraction with 0.88 x C
``gilia_ras_func.sdc``     constraints of the functional mode
``gilia_ras_shift.sdc``    constraints of scan shift
=========================  ================================================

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
corners in one session, the layout tool is known to give the fast model
the slow corner's clock-to-output delays. The models time the functional mode as the layout
flow does, with ``test_mode`` at 0 and ``scan_en`` left free, so that the
scan ports keep their setup, hold and output arcs. Each model holds the
block's clock insertion delay as clock-tree arcs on ``clk`` and ``pclk``,
and its setup, hold and output arcs count from those pins.

The SDC of each mode is the mode's constraints read on the extracted final
layout at the slow and the fast corner together and written back as plain
SDC. Each port's reference is then a fixed register clock pin, the one
nearest the mean arrival at both corners, and the file no longer needs the
sign-off's helper. The name of the slow library is taken out of the
``set_driving_cell`` lines, so that the file can be read at any one corner.
The shift file is large (7.8 MB) because its crossing bounds list every
register by name.

``make check-handoff`` reads every view and fails on a missing, empty or
unreadable file. The port names and directions of the DEF, the LEF, each
Liberty model and each SPEF must equal the netlist's, the LEF must be as
large as the DEF's die and have one power and one ground pin, and each
model must hold exactly one cell ``gilia_ras`` with setup or hold checks,
output arcs and clock-tree arcs for both clocks. The GDS must hold the
structure ``gilia_ras`` and end properly, and each SDC must create both
clocks and name only ports of the netlist. On a copy of the LEF without
the pin ``rec_data[5]`` it failed with "LEF lacks port rec_data[5]", on a
cut-off model with the line at which reading stopped, and on a missing
model with its path.

Run on the final layout of commit 1eabff7 at 4 threads, ``make handoff``
took 54 s and 38 s in two runs (up to 12 s for each model, 6 s for each
SDC and 1 s for the LEF), and ``make check-handoff`` took 6 to 9 s and
passed on every view. The
timing sessions gave these figures, with the extraction above.

======  ==================  ===================  ======================
corner  mean ``clk``        mean ``pclk``        ``clk`` tree arcs, at
        arrival at the      arrival at the       the smallest slew
        registers           registers            (min to max)
======  ==================  ===================  ======================
slow    2.556 ns            0.984 ns             2.132 to 2.601 ns
typ     1.639 ns            0.625 ns             1.365 to 1.680 ns
fast    1.112 ns            0.421 ns             0.915 to 1.154 ns
======  ==================  ===================  ======================

The views have these limits:

* A model holds only the paths that reach the block's pins. It can't show
  inner slack, and a top that times the block through it sees port paths
  only. The layout tool leaves out path exceptions with ``-to`` or
  ``-through``. In the functional constraints those are the bounds and
  hold waivers of the crossings between ``clk`` and ``pclk``. Which port
  arcs they would have changed was not checked, and the models were not
  compared with a flat timing of netlist, SPEF and SDC.
* The port budgets in the SDC count from inner register pins, which only a
  flat timing of the block can use. With the models, the chip must take the
  clock-tree arcs into account instead when it balances its clocks.
* There is no model of the shift mode. With ``test_mode`` at 0 the reset
  pins have no path that bypasses the synchronizers.
* The views themselves were not put through the sign-off, the GDS was not
  checked by DRC or LVS in this run, and the LEF was not tried in a chip
  floorplan.
