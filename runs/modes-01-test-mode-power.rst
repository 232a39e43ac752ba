modes-01: power and static drop in MBIST and scan shift
=======================================================

Release 1.0 measured power and drop only on the full-load workload. MBIST
runs March C- over all 16 SRAMs at the core clock, and scan shift clocks
every flop at 25 MHz with every clock gate held open. We measured both on
route-07's final netlist and layout (commit 58c35a1) with the sign-off's
own power and ir checks, each with the test mode's bench run as the
workload. Nothing stood in for the sign-off.

Windows and variants
--------------------

The testbench gives each mode a window (commit 6a9a159).

* ``+test=mbist`` prints ``FIGURE mbist_start_ns`` and ``FIGURE
  mbist_end_ns`` around its first March C- pass, which starts at idle from
  the pin with a record held at the port. The window opens at the first
  ``clk`` edge with ``rec_ready`` low after ``bist_start`` and closes when
  ``bist_done`` is seen: 1,747 to 17,822 ns, 2,572 cycles, the same on the
  RTL and on the final netlist.
* ``+test=shift`` is a new run, outside the twelve of design.json. After
  the reset and register checks it stops the functional clocks, sets
  ``test_mode`` and ``scan_en`` to 1 and drives ``clk`` and ``pclk`` in step
  at 25 MHz, with new random data on all 16 ``scan_in`` a quarter period
  after each rising edge. The window is the 1,024 cycles after the first
  1,539, so that the longest chain (1,523 flops) holds only shifted data:
  63,230 to 104,190 ns. The output and SRAM checks stand down, since the
  flops and the SRAM enables hold random data. It passed on the RTL, which
  has no chains, in the bench check's build (``BENCH PASS`` after
  104,190 ns, 0.3 s), and on the final netlist in both of the sign-off's
  runs of it, which must pass.

The sign-off configuration takes the power check's mode, workload and
window from ``[vars]``, and its name from ``variant``. The plain run keeps
the name ``gilia_ras`` and the full-load workload. The variants run as
``make power-mbist`` and ``make power-shift``. In our build folder they
were run by the same commands with other output folders::

    signoff run signoff/gilia_ras.toml -j 4 -D variant=-mbist -D workload=test=mbist -D window=mbist --only power,ir --out build/modes/signoff-mbist-taps
    signoff run signoff/gilia_ras.toml -j 4 -D variant=-shift -D power_mode=shift -D workload=+test=shift -D window=shift --only power,ir --out build/modes/signoff-shift-taps

The shift variant runs in the sign-off's mode ``shift``, so the power
check compares the run's clocks with the shift constraints' 40 ns. The
command keeps the bench's own ``test_mode`` and ``scan_en``, since the RTL
has them too, and [[inserted]] holds only ports that the RTL lacks. In the
activity that it counted, each of the 22,952 flops' outputs toggled at
12.5 million times a second, half the clock rate, and every ``scan_out`` the
same, so every chain shifted random data.

Each variant ran twice, first with release 1.0's taps and then with the
taps of the strap plan (commit 12217b7, run taps-01), merged in at commit
3a1f1b2. Each run
took 13 to 15 minutes at 4 threads, with up to four side by side.

Figures
-------

From the strap plan's taps::

    signoff 1.6d: gilia_ras-mbist (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 494 s
            note: activity is counted from 1747 to 17822 ns of the run's 251709
    FAIL  ir           0 of 2 items passed, 908 s
            fail drop/VDD: 1.8217 % (at most 1.6), 21.9 mV at g_slot[5].u_slot.u_stack.g_256x32.u_macro (2631.36, 47.997)
            fail drop/VSS: 1.8171 % (at most 1.6), 21.8 mV at g_slot[0].u_slot.u_stack.g_256x32.u_macro (1473.6, 1891.01)

    signoff 1.6d: gilia_ras-shift (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 392 s
            note: activity is counted from 63230 to 104190 ns of the run's 104190
    PASS  ir           2 of 2 items passed
            drop/VDD  1.1085 % (at most 1.6), 13.3 mV at g_slot[2].u_slot.u_cache.g_entry[39].stored_row[3]$_DFF_PN0_ (2911.73, 1368.85)
            drop/VSS  1.0744 % (at most 1.6), 12.9 mV at clkbuf_0_g_slot_2__u_slot_u_cache__00178_ (2845.2, 1462.47)

The power items passed with activity on 100% of 497,652 pins, and with
each clock at the period of its mode (6.25 and 20 ns in MBIST, 40 and
40 ns in shift). Power is in mW at the typical corner, with the sign-off's
typical extraction. Cells are the total less the SRAMs. Full load is run
taps-01's.

============  ======  ========  =========  ======  ======  ======  ======
mode          total   internal  switching  cells   clock   SRAMs   window
                                                                   (ns)
============  ======  ========  =========  ======  ======  ======  ======
full load     112.00  83.00     28.97      107.22  28.97   4.78    16,287
MBIST         213.08  190.49    22.56      107.57  35.05   105.51  16,075
scan shift    94.05   68.19     25.83      81.70   15.25   12.36   40,960
============  ======  ========  =========  ======  ======  ======  ======

=============================  ========  ========  ========  ========
taps                           MBIST     MBIST     shift     shift
                               VDD       VSS       VDD       VSS
=============================  ========  ========  ========  ========
release 1.0                    1.854%    1.834%    1.122%    1.082%
strap plan (commit 12217b7)    1.822%    1.817%    1.109%    1.074%
=============================  ========  ========  ========  ========

Both the old and the new taps put the MBIST drop over the 1.6% share on
both rails. The miss stands in signoff/pending as ``gilia_ras-mbist:ir``.
A run of the MBIST variant with that row ended as follows, and the plain
configuration, run with no ``-D``, still named itself ``gilia_ras`` and
gave taps-01's full-load figures::

    signoff 1.6d: gilia_ras-mbist (block, ihp-sg13g2)
    OPEN  ir           0 of 2 items passed, 929 s
    SIGNOFF PARTIAL gilia_ras-mbist (not signed off): 1 passed; open: ir; not run: lock, design, ...

    signoff 1.6d: gilia_ras (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 426 s
            note: activity is counted from 15466 to 31753 ns of the run's 79114.7
    PASS  ir           2 of 2 items passed, 847 s
    figures: power_mw=112

The plain run's drop was 1.3064% on VDD and 1.2908% on VSS, at the same
points as in taps-01. With ``--only lock,design,bench`` the changed
testbench passed all twelve runs in 34 s, and the MBIST run printed the
same ``mbist_cycles`` (2,578) as before.

Where MBIST's power goes
------------------------

Sorted from the sign-off's table of every instance's power (mW), against
full load from release-01's table. The clock row holds the tree's buffers
and inverters and the clock gate cells, and the slots and the scheduler
every other cell under their names.

=====================  =========  ======  ==========
part                   full load  MBIST   scan shift
=====================  =========  ======  ==========
SRAMs                  4.78       105.51  12.36
slots                  56.09      46.89   47.89
clock tree and gates   28.76      34.82   15.21
scheduler              2.74       9.86    3.67
rest                   19.64      16.01   14.92
=====================  =========  ======  ==========

Each bank draws 8.72 mW, the context table 6.37 mW and each stack and the
result buffer 4.20 mW, all 16 in every cycle. The slots draw nearly their
full-load power with no die in them. ``bist_active`` is part of the enable
and of the test enable of each slot's unit clock gate (``gilia_slot``), so
in MBIST every flop of every slot takes the clock. The search flops of slot
0, for example, see 320 million clock transitions a second with their
outputs still.

Where the drop peaks
--------------------

The drop maps (ir/VDD.voltage.csv and ir/VSS.voltage.csv) are nearly flat
in MBIST. On VDD the pins under the centre tap sit 8.8 mV down, the median
pin 18.9 mV and the worst 21.9 mV, at slot 5's stack SRAM on the south
edge. The bank column on the west reaches 21.5 mV on VDD and 20.7 mV on
VSS, and the stack rows on the north and south edges 21.9 and 21.8 mV. So
the drop comes from the total current through five taps per rail, much of
it already in the path from each tap down to the rails, and not from the
grid over one group of memories. By this map, a denser grid over the bank
column would leave the worst points where they are. Scan shift peaks at the east edge,
as full load does, at 13.3 mV.

Proposed fix, not made: MBIST power must come down by roughly 40 mW for the
drop to fall under 1.6%, going by the two modes measured here and full
load. Two RTL changes after release could do it. MBIST could test the
memories in two groups of eight, each with half the banks, which halves the
SRAM power (about 53 mW less) and doubles the test to about 32 us. And the
slots' unit gates could leave ``bist_active`` out, with only the stack's
own path opened in MBIST, which would take most of the 47 mW of the slots.
Each needs a patch in eco/, its own configuration with a ``[frozen]``
table, a review and a run. More TopVia2 at further crossings of the chip's
straps would also lower the drop, and that is the chip's to decide. None
of these was measured.

Not checked
-----------

* Only the typical corner was run, as the sign-off's power check does.
  The slow and fast corners' power and drop were not computed.
* Both figures come from the sign-off, whose flop power counts the
  default clock-pin tables on top of the state tables (run power-02). The
  project's power check was not run on these windows.
* One March C- pass at idle. The later passes of ``+test=mbist`` (after a
  refused start, and around a core reset) were not measured.
* The shift run has no capture cycles and 1,024 shift cycles. Its SRAM
  power comes from random enables and is an estimate from the kit's
  Liberty, as every SRAM figure is.
* The shift run judges no output. ``make check-scan`` shifts a known
  pattern through every chain of the same final netlist (route-07), and
  was not run again here.
* Static drop only, and the chip's straps and vias are not part of it.
