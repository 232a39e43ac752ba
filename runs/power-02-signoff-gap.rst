power-02: the gap between our power check and the sign-off's
==============================================================

On route-07's layout (commit 58c35a1) the sign-off's power check gave
112.00 mW at full load and ours 86.21 mW with the SRAMs, nearly all of the
difference in internal power. We compared the two reports instance by
instance, on the same layout and the same extraction, sorted into SRAMs,
clock tree, clock gates, registers and logic as ``make power-breakdown``
sorts them, and found the cause in the way each counts the internal power
tables of a few Liberty cells. Along the way we found that our check timed
the clocks as ideal, which commit a202c62 corrects.

The sign-off's side is read from the files of its release run on
route-07's build (record release-01): its figures, its table of the power
of every instance, and the activity that it annotated on every pin. Our
side is the layout tool's power of the same final database with the
nominal SPEF (the sign-off's typical extraction, equal but for its date
line), the typical corner and the functional constraints, read as
``scripts/power_report.tcl`` reads them. The comparison scripts were kept
in the build folder and are not committed.

Comparison
----------

Four power reports that read the layout as our check does were set
against the sign-off's table. "Before" is the check as released, over its
own full-load window (15,184 to 31,091 ns of the netlist simulation).
"After" is the same activity with the clocks propagated. The next column
simulates the netlist over the sign-off's window (15,466 to 31,753 ns), and
the last but one reads the sign-off's own activity into our report,
converted pin by pin to SAIF.
All figures are in mW at full load, leakage included.

===========  =======  =======  =======  ===============  =================  ========
group        cells    before   after    after, sign-off  after, sign-off's  sign-off
                                        window           activity
===========  =======  =======  =======  ===============  =================  ========
SRAMs        16       4.576    4.576    4.653            4.779              4.779
clock tree   8,485    27.817   27.591   27.611           27.691             27.691
clock gates  458      1.277    1.255    1.257            1.262              1.284
registers    22,952   36.645   36.195   36.288           36.271             61.764
logic        104,518  15.893   15.893   15.962           16.151             16.483
all                   86.207   85.510   85.771           86.154             112.000
===========  =======  =======  =======  ===============  =================  ========

The fill, decap, tap and antenna cells of the layout draw nothing
measurable in either report. The sign-off's figures (in mW) and our
report's groups with its activity (in W) give the same sums as the
table::

    "power_mw": 111.99976781440367,
    "internal_power_mw": 82.99722795153741,
    "switching_power_mw": 28.96778682376351,
    "clock_power_mw": 28.974127823909456,
    "sequential_power_mw": 61.7637136358305,
    "combinational_power_mw": 16.482678322854593,
    "macro_power_mw": 4.779248031809402,

    Sequential           3.4279e-02 1.9752e-03 1.6283e-05 3.6271e-02  42.1%
    Combinational        4.0134e-03 1.2125e-02 1.2890e-05 1.6151e-02  18.7%
    Clock                1.4102e-02 1.4848e-02 3.1549e-06 2.8953e-02  33.6%
    Macro                4.7569e-03 1.9914e-05 2.4257e-06 4.7792e-03   5.5%
    Total                5.7151e-02 2.8968e-02 3.4753e-05 8.6154e-02 100.0%

With the sign-off's activity the two reports agree to the microwatt in
switching power (28.968 mW), in leakage (0.035 mW), in the SRAMs and in
the clock tree. What remains is 25.846 mW of internal power, of which
25.493 mW lies in the registers, 0.331 mW in the logic and 0.021 mW in the
clock gates. The window and the simulator move the total by 0.64 mW
between them.

Activity reached the pins the same way in every report. The sign-off
annotated all 497,652 pins that it counted and listed none without
activity. Our reports read 497,336 pins from the activity file and 300 pins
of the free-running clock network (clock gates' and registers' clock pins
and their tree buffers) from the constraints' clocks, at 320 and 100
million transitions a second and a duty of 0.5, which the simulation
gives within 0.05%. On our own activity the 16 antenna diodes, which the
netlist does not hold, take theirs from their nets' drivers. No pin was
left at a default rate.

Cause
-----

Every instance whose internal power differs is of a cell whose Liberty
gives, for one pin and arc, state-dependent tables with a ``when``
condition and a default table without one. In this netlist these are the
scan flops (``sg13g2_sdfrbpq_1`` and ``_2``), the clock gate
``sg13g2_slgcp_1`` and 16 logic cells, sizes of ``a21o``, ``a21oi``,
``a221oi``, ``a22oi``, ``mux2``, ``nand2b``, ``nand3b``, ``nor2b``,
``o21ai``, ``xnor2`` and ``xor2``. Every other cell agrees within 0.2 uW in all. The clock pin
of ``sg13g2_sdfrbpq_1`` has seven state tables and a default, and each
gives 9.5 to 11.1 fJ per clock edge, rise and fall averaged, at this
layout's slews.

In our check a flop draws about the same clock-pin power whatever the
probabilities of those states. With the sign-off's activity the flop
``g_slot[0].u_slot.die[0]`` reads 3.43 uW with the state conditions 62%
likely, and ``die[7]``, whose data stays low, 3.41 uW with them certain.
That fits weighting each state table by the probability of its condition
and giving the default table what is left. The sign-off's table fits adding
the default table at full weight on top. For each flop we multiplied our
power by one plus the probability of the clock pin's state conditions,
taken from the sign-off's own pin activity. That gives 58.19 mW for the
registers against the sign-off's 59.77 mW of internal power. The rest
lies in the same flops, whose data and scan pins also have a default table
beside state tables, and was not modelled. A flop whose data input and
output stay low through the window shows it plainly. The sign-off's
activity gives its clock pin 311.8 million transitions a second at a duty
of 0.487, and its ``D`` and ``Q`` pins none, at a duty of 0. These are its
lines in the sign-off's instance table and in ours with that activity
(internal, switching, leakage and total power in W)::

    g_slot[0].u_slot.die[7]$_DFFE_PP0P_  sg13g2_sdfrbpq_1  6.7797564042848535e-6  0.0  6.570249344584056e-10  6.7804135142068844e-6
    g_slot[0].u_slot.die[7]$_DFFE_PP0P_  sg13g2_sdfrbpq_1  3.405906619332504e-6   0.0  6.570249348181391e-10  3.406563644267322e-6

That is 21.7 and 10.9 fJ per clock edge, while no table of the cell
gives more than 11.1 fJ. The 2,274 flops whose data stays low read a
median of 2.02 times our figure in the sign-off.

=============================  =======  =======  =================  ========
share of the clock pin's       flops    ours     ours x (1 + p)     sign-off
state conditions (p)
=============================  =======  =======  =================  ========
0.2 to 0.4                     749      0.279    0.371              0.549
0.4 to 0.6                     15,046   17.233   26.096             27.830
0.6 to 0.8                     1,794    3.864    6.589              6.492
0.8 to 1.0                     5,363    12.904   25.135             24.901
=============================  =======  =======  =================  ========

Internal power of the registers in mW, ours with the sign-off's activity.

So the sign-off counts one clock edge of most flops one and a half to two
times. Our figure is the one that the Liberty tables give for the
simulated activity, and our check needs no change for the gap.

Fix
---

The gap aside, our check read the routed layout with its clock tree but
left the clocks ideal, so the clock pins took the slew of an ideal edge and
not the tree's. Commit a202c62 propagates the clocks in
``scripts/power_report.tcl`` and, for the same figures,
``scripts/power_breakdown.tcl``. With the clocks propagated and the
sign-off's activity, our clock tree matches the sign-off's to the
microwatt. On our own activity the ideal clocks had given 0.23 mW more in
the tree and 0.45 mW more in the registers.

``make check-power THREADS=4`` on route-07's layout, before (commit
8915977) and after (commit a202c62):

=========  ======================  ===========  ===========  =========  =========
load       window (ns)             cells (mW)   cells (mW)   clock      SRAMs
                                   before       after        group      (mW)
=========  ======================  ===========  ===========  =========  =========
full       15,184 to 31,091        81.631       80.934       28.85      4.576
quarter    5,984 to 29,228         31.313       31.047       11.82      0.978
idle       1,966 to 33,216         1.885        1.867        1.62       0.002
=========  ======================  ===========  ===========  =========  =========

::

    FIGURE idle_over_full_pct 2.31
    FIGURE quarter_over_full_pct 38.36
    PASS idle at 2.31% of full load, at most 15%
    PASS quarter load at 38.36% of full load, at most 40%

Both ratios read as before, because the fix lowers every load by about
the same share (0.85% at full and quarter load, 0.95% at idle), and 1.64
points remain to the 40% limit of quarter load. Each run took under 1.5
minutes. ``make power-breakdown`` gives the same totals on the fixed check,
with every unit up to 1.4% lower at full load.

The check's self-test cases still fail as designed on the fixed check
(``scripts/check_selftest.py --case power``)::

    PASS power-trunk: check-power failed in 73 s with 'FAIL idle at 24.09% of full load, more than 15%'
    PASS power-missing: check-power failed in 0 s with 'FAIL .../tools/gatesim.sh exited with 1, see ...'
    selftest: 2 passed, 0 failed

Not checked
-----------

* The sign-off's way of counting was inferred from its instance table and
  its activity, not read from its code, and the share of the default
  tables was modelled for the flops' clock pins alone. That model explains
  23.9 of the 25.5 mW in the registers. The data and scan pins of the same
  cells and the 16 logic cells were not modelled one by one.
* The sign-off gives full load only, so the comparison is at full load.
  Its quarter and idle figures would carry the same excess in the flops
  that take the clock.
* No self-test case fails when the clocks are left ideal again. The power
  cases above only show that the changed check still fails on its bad
  inputs.
* The IR drop was not computed again at our figure. It was signed off at
  112.00 mW, which is the higher one.
* Glitch power is in neither figure, and MBIST power was not measured.
