ras8-03: the derivative's sign-off from a clean checkout, with its test modes
=============================================================================

``make signoff-ras8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit
f46a6e0 with an empty build folder: the derivative's source copy, its
flow from synthesis to GDS on 8 threads, the whole sign-off, every own
check and the MBIST and scan shift variants. It took 94 minutes. The flow
gave the same final DEF as ras8-01 and as the frozen outline's build
(sha256 df5b70f08fb50f81...), so the figures of ras8-02 repeat, and
runs/signoff.csv came out of ``--record`` with the same figures.

Full load
---------

::

  FAIL  ir  ...  drop/VDD: 1.8332 % (at most 1.6) [open: the derivative's first full pass drops ...]
  SIGNOFF OPEN gilia_ras8 (not signed off): 28 passed; open: ir; not applicable: frozen, rebuilt, levels, faults, record

The verdict is OPEN because signoff/pending now lists the drop. The own
checks gave the same results as in ras8-02: all pass but the clock tree
(3.131 ns, 0.603 ns), which stands in signoff/pending as
``gilia_ras8-clock-tree``.

Test modes
----------

===========  ==========  ===================  ================================
variant      power       drop VDD / VSS       worst point
===========  ==========  ===================  ================================
full load    145.21 mW   1.8332% / 1.7644%    east edge, (3210.3, 861.6) um
MBIST        114.98 mW   1.1405% / 1.1027%    crossbar clock buffers, (1003, 1247)
scan shift   110.17 mW   1.3189% / 1.2894%    east edge, (3210.3, 861.6) um
===========  ==========  ===================  ================================

The plan estimated 114 mW and 1.16% for MBIST and 111 mW and 1.34% for
shift (Derivative gilia_ras8, Power grid and taps). Both test modes keep
their drop within the 1.6% share, but each variant's run ends
``SIGNOFF FAIL`` on one item::

  FAIL  ir           2 of 3 items passed, 1572 s
        fail pending/*: nothing fails under the pending row gilia_ras8:ir: remove the row

The plain run's name, ``gilia_ras8``, is the configuration file's name,
and such a key covers every variant of the file. No key narrows a row to
the plain run alone, and the stale-row item itself cannot be listed: a
probe with a row on it left the failure in place and reported the row as
stale too. So while the full-load drop is open, the variants fail by
that rule alone. The row ``gilia_ras8-*:ir:pending/*`` in signoff/pending
says so with a reason starting 'tool:', and the variants' drop items
above are the figures that count. The make target ``signoff-ras8``
therefore ended with exit status 2 after the variants.

Releases beside it
------------------

In a clean clone of commit 2bdceb6 whose build had rebuilt both releases
(run rebuild-01), ``make signoff-release SIGNOFF_ARGS=--record`` ended
``SIGNOFF PASS gilia_ras: 29 passed`` with every own check passing, in 27
minutes, and then ``make signoff-eco1`` ended ``SIGNOFF PASS
gilia_ras_eco1: 30 passed`` with every own check passing. Its MBIST and
shift variants were stopped unfinished at the end of the session; they
last ran on the same layout in route-11.
