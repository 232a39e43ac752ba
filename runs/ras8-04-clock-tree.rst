ras8-04: the derivative's clock tree at the clock-tree stage
============================================================

The first full pass (ras8-02) measured 3.131 ns of ``clk`` insertion and
0.603 ns of skew at the slow corner, over the 3.0 and 0.6 ns limits. The
specification's plan for the derivative was to move the clock entry
between stacks 0 and 1 and to add a fixed level of four ``sg13g2_buf_16``
at the centres of the core's quarters. We built both and judged them at
the clock-tree stage, before routing, on one placement of the frozen RTL
(commit e8b7378's sources, 141,817 cells). Each trial reran only the
clock-tree stage on that placement. Arrivals are the slow corner's with
placement parasitics, over every flop and SRAM clock pin of ``clk``, read
with a short timer script on ``4_cts.odb``. They run about 0.09 ns under
the routed sign-off's: ras8-02 read 3.046 ns here and 3.131 ns at
sign-off.

Trials
------

The entry is where ``clk`` enters the north edge, quarters says whether the
fixed quarter level was built, diameter is the tree builder's largest sink
cluster in micrometres, and ``buf_2`` says whether the builder could use
that cell.

=====  ===============  ========  ========  =======  ======  ========  =====  ========  ========  =======
trial  entry            quarters  diameter  buf_2    latest  earliest  flop   earliest  clock     setup
                                                     flop    flop      skew   SRAM      buffers   WNS
=====  ===============  ========  ========  =======  ======  ========  =====  ========  ========  =======
A      west of stack 0  no        60        yes      3.046   2.840     0.206  2.593     -         -0.12
B      stacks 0 and 1   yes       60        yes      3.014   2.652     0.362  2.282     10,823    +0.08
C      stacks 0 and 1   yes       150       yes      2.927   2.616     0.311  2.454     6,322     +0.20
D      stacks 0 and 1   yes       100       yes      3.012   2.636     0.376  2.461     7,604     +0.16
E      stacks 0 and 1   no        150       yes      2.943   2.783     0.160  2.575     6,350     +0.06
F      stacks 0 and 1   yes       150       no       2.943   2.597     0.346  2.447     6,259     +0.21
G      stacks 0 and 1   no        150       no       2.646   2.472     0.174  2.212     6,253     +0.33
=====  ===============  ========  ========  =======  ======  ========  =====  ========  ========  =======

A is the release's tree on the derivative. Setup WNS, in ns, is read the
same way from the database that the stage leaves, after its own repair.

What the paths showed
---------------------

The tree builder balances every branch, the ones behind gates included, so
insertion is set by the branch that is slowest by nature, and the others
are padded to it. In trial B that branch ran inside the slots: slot 5's
unit gate saw its clock at 1.17 ns, and its cache entries' gates and
leaf buffers took 1.67 ns more, on a cache entry whose flops spread over
300 um of the slot's height. The quarter buffers did shorten the top of
the tree, but the builder grew each quarter's tree from the centre of the
quarter's sinks, not from the buffer. In the north-west quarter that put
its first buffer 540 um south of the quarter buffer, and a bank gate was
reached over about 3 mm of wire for 1.1 mm of distance. The quarters'
loads were also uneven (7, 4, 61 and 3 loads, the 61 being the control
region's ungated flops and gates), and their flop skew stayed between
0.31 and 0.38 ns whatever the other settings.

Wider sink clusters (150 um) cut the clock buffers by 40% and took about
0.09 ns off the latest flop (B to C). Without ``sg13g2_buf_2`` and without
the quarter level (G), the builder's own trunk below the root reached the
unit gates at 1.18 to 1.24 ns and the slot trees were built in 0.58 ns to
the entry gates, against 0.85 ns in C. The latest flop came to 2.646 ns
and the flop skew to 0.174 ns, with the fewest buffers of all trials.

Decision
--------

The derivative keeps the moved entry (``flow/ras8_floorplan.tcl``, clk at
x = 1,695.4 um) and the builder settings of trial G, set in
``flow/gilia_ras8.mk``. The fixed quarter level is not used: it was built
and measured (trials B, C, D and F), and it cost 0.3 ns against G. The
hook that placed it moved a centre that fell on a macro's keep-out along
the diagonal that keeps its distance to the root, and refused a buffer
legalized onto a keep-out. It is not in the flow.

The post-tree SRAM tap step now takes a skew budget (0.55 ns for the
derivative) and refuses a tap that would put an SRAM clock more than that
before the latest flop. In trial G the earliest SRAM clock sits 0.434 ns
before the latest flop, within it.

Not checked here: the routed insertion and skew, the fast corner, and the
clock power, which come with the derivative's next routed run.
