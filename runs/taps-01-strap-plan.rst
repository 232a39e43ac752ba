taps-01: supply taps on a TopMetal2 strap plan
==============================================

Release 1.0 fed each rail at five points, and the VDD and VSS taps of each
point shared one height (980.91 um at the centre, for example). The chip's
TopMetal2 runs horizontally, so its VDD and VSS straps could not both lie
on that height, and the drop along TopMetal1 from a strap off the tap's
height was never computed.

We now start from a strap plan that the chip can build. At a quarter, a
half and three quarters of the core height, one VDD and one VSS strap cross
the block, each 10 um wide, 10 um apart, VDD below. Each tap lies where a
strap crosses the TopMetal1 strap of its own net nearest the old point, so
the taps keep their x and move 10 um down (VDD) or up (VSS).
``scripts/power_taps.py`` writes the ten taps from the final DEF and the
plan, and with ``--check`` it refuses a tap that lies off a TopMetal1 wire
or a TopMetal2 strap of its net. ``make check-taps`` runs that check on the
configuration, and is one of the own checks of ``make signoff``.

The check was seen to fail on a bad input. Two self-test cases (commit
12217b7), run against route-07's final DEF:

::

   PASS taps-off-wire: check-taps failed in 2 s with 'FAIL VDD tap 1 at (704.08, 486.12) lies off every TopMetal1 wire of VDD'
   PASS taps-missing: check-taps failed in 0 s with 'FAIL [Errno 2] No such file or directory: ...'

The old configuration also fails the check, since each of its ten taps lies
between the two straps of its height.

The drop was run with ``signoff run signoff/gilia_ras.toml -j 4 --only
power,ir`` on route-07's layout (commit 58c35a1, build of release 1.0)
with the configuration of commit 12217b7.

::

   PASS  ir           2 of 2 items passed, 843 s
         drop/VDD  1.3064 % (at most 1.6), 15.7 mV at g_slot[2].u_slot.u_cache.g_entry[40].stored_region[0]$_DFF_PN0_ (2904.53, 1451.03)
         drop/VSS  1.2908 % (at most 1.6), 15.5 mV at clkbuf_leaf_11__05828_ (2868.92, 1470.12)

=========  ==========  =============  =============
taps       power (mW)  VDD drop       VSS drop
=========  ==========  =============  =============
route-07   112.00      1.318%         1.300%
taps-01    112.00      1.306%         1.291%
=========  ==========  =============  =============

The drop fell a little, because the worst points lie near the north-east
tap's height and the VDD tap there moved 10 um toward them. The power is
the same run's, on the same window.

Not checked: the chip's straps are not drawn, so TopVia2 at the taps, the
straps' own drop and their current density are the chip's to check. The
plan takes the core as centred in the die, as the outline script builds it.
