eco1-mbist and eco1-shift: test-mode power and drop of the ECO's layout
=======================================================================

Run modes-01 found MBIST over its drop share on release 1.1's layout, and
ECO 1 was made to remove the cause (runs eco1-estimate and eco1-stage). We
measured both test modes again on the ECO's final layout with the
sign-off's own power and ir checks and each mode's bench run as the
workload, as in modes-01 and with no discount for the flops' default-table
count of run power-02. The first measurement was on eco1-07's layout
(commit 360d616, final DEF sha256 419e335a..., the same as route-09's); the
second, after the ECO's routing was redone with the other nets held, on
eco1-11's layout (commit 222bcb0, final DEF sha256 43a61162..., in the
working build)::

    signoff run signoff/gilia_ras_eco1.toml -j 4 --only power,ir --out build/gilia_ras_eco1/modes/signoff-mbist -D variant=-mbist -D workload=test=mbist -D window=mbist
    signoff run signoff/gilia_ras_eco1.toml -j 4 --only power,ir --out build/gilia_ras_eco1/modes/signoff-shift -D variant=-shift -D power_mode=shift -D workload=+test=shift -D window=shift

These are ``make power-mbist-eco1`` and ``make power-shift-eco1``. The
MBIST window is the whole test, from the first ``clk`` edge with
``rec_ready`` low after ``bist_start`` to ``bist_done``: 1,747 to
33,872 ns, 5,140 cycles, both marches. Each run took 15 to 30 minutes at
4 threads beside a whole sign-off.

Figures
-------

On eco1-11's layout, the layout of release 1.2::

    signoff 1.6d: gilia_ras_eco1-mbist (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 554 s
    PASS  ir           2 of 2 items passed, 934 s
            drop/VDD  1.0014 % (at most 1.6), 12 mV at clock_trunk_1 (1239.12, 1942.41)
            drop/VSS  0.98242 % (at most 1.6), 11.8 mV at clkbuf_leaf_0_u_scheduler__0541_ (985.68, 1318.83)
    figures: power_mw=98.185

    signoff 1.6d: gilia_ras_eco1-shift (block, ihp-sg13g2)
    PASS  power        4 of 4 items passed, 301 s
    PASS  ir           2 of 2 items passed, 674 s
            drop/VDD  1.0835 % (at most 1.6), 13 mV at clkbuf_leaf_7_g_slot_2__u_slot_u_cache__00183_ (2898.31, 1368.64)
            drop/VSS  1.0498 % (at most 1.6), 12.6 mV at clkbuf_0_g_slot_2__u_slot_u_cache__00188_ (2862, 1463.25)
    figures: power_mw=89.849

Both variants gave the same figures to the last digit on route-10's
clean build of the same layout (run release-04).

On eco1-07's layout (route-09's ECO), for comparison::

    gilia_ras_eco1-mbist: power_mw=98.107, drop/VDD 1.0006 %, drop/VSS 0.98225 %
    gilia_ras_eco1-shift: power_mw=89.815, drop/VDD 1.0832 %, drop/VSS 1.0496 %

Power in mW at the typical corner, with the sign-off's typical
extraction, from the sign-off's table of every instance, on eco1-07's
layout; the table was not drawn again for eco1-11's, whose totals differ
by 0.08 and 0.03 mW. The clock row holds the tree's buffers and the clock
gate cells. Release 1.1's figures are modes-01's.

=====================  ===========  ===========  =============  ==============
part                   MBIST, 1.1   MBIST, 1.2   shift, 1.1     shift, 1.2
=====================  ===========  ===========  =============  ==============
SRAMs                  105.51       28.19        12.36          8.05
slots                  46.89        23.77        47.89          47.88
clock tree and gates   34.82        22.85        15.21          15.25
scheduler              9.86         9.77         3.67           3.67
rest                   16.01        13.52        14.92          14.97
total                  213.08       98.11        94.05          89.82
drop VDD / VSS (%)     1.822/1.817  1.001/0.982  1.109/1.074    1.083/1.050
=====================  ===========  ===========  =============  ==============

MBIST lost 115 mW, 54%, and its drop is now under the 1.6% share on both
rails, with 0.6 points in hand. The largest power of any mode is now full
load's (112.23 mW in route-10's sign-off, 112.19 mW in route-09's). The worst points moved from the stack SRAMs on
the north and south edges to the clock trunk on the north edge and a leaf
of the scheduler's tree, since the memories now draw much less.

The SRAMs fell further than run eco1-estimate expected: each bank draws
2.39 mW in place of 8.72 mW, each stack 0.89 mW in place of 4.20 mW, so
the memories give up three quarters of their power and not half. The
figure is the sign-off's, from the kit's Liberty of the macros; why a
memory that is accessed in half of the window and gets no clock in the
other half draws a quarter of its earlier power was not traced. The slots
lost half of their power as planned, and the clock tree 12 mW. Scan shift
lost 4 mW, all of it in the SRAMs, whose power in shift comes from the
random values that the flops hold on their enables.

Not checked
-----------

* Only the typical corner, as the sign-off's power check runs.
* The first march alone, which draws about 2 mW more in its SRAMs than
  the second (review E2), was not measured; the window is the whole test.
* One MBIST test at idle; the later tests of ``+test=mbist`` were not
  measured.
* Static drop only; the chip's straps and vias are not part of it.
