views-02: release 1.3's hand-off views and the self-test
========================================================

The integration notes gave release 1.2's figures for the views, the
power by mode, the scan chains and the self-test, because release 1.3's
views had been built and checked in run release-09 in a build folder that
was not kept. This run built them again and read them.

Setup
-----

A clean checkout of commit 8e72ab5 with ``build`` linked to the build
folder of run release-10 (a clean checkout of commit 76dfb0d; between the
two commits only documents and run records changed). Every stage from
the sources to the final GDS was kept by its content stamp, so the final
DEF is route-13's (sha256 f3b1b499...). Then, at 4 threads::

    make handoff THREADS=4 && make check-handoff && make check-views THREADS=4
    make check-selftest THREADS=4

The first line took 22 minutes, beside run release-11 in another
checkout.

Views
-----

``make check-handoff`` closed with ``16 passed, 0 failed`` and ``make
check-views`` with ``views: 3572 passed, 0 failed``::

    func-slow: 699 agree, 7 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 699 agree, 7 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 699 agree, 7 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 713 agree, 3 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 713 agree, 3 pessimistic, 2 bounded, 0 differ, 0 missing

The largest difference of an arc that agreed is 10 ps (the hold of
``rst_n`` against ``pclk`` in shift-slow). The pessimistic arcs are the
single-cycle setup of ``scan_en`` against ``clk`` in the functional models
(31.250 to 31.251 ns), the hold of ``scan_en`` against ``pclk``, which
flat timing waives, and the holds of ``paddr[4]`` and of a falling
``res_ready`` (16 to 39 ps). The arrivals that the views step wrote equal
the table of run release-09 in the integration notes, every figure.

From the views, for the integration notes: the shift constraints are
7,783,448 bytes; the slow functional model's ``scan_en`` arcs against
``pclk`` are -0.112 ns setup and 0.365 ns hold for a rising input at the
smallest slews; the slow shift model's ``rst_n`` arcs are 3.471 ns setup
and 1.506 ns hold against ``clk`` and 4.339 ns setup against ``pclk``;
check-views bounds the slow functional ``rst_n`` setup at 1.246 ns as a
check at the pin where the model gives -0.902 ns, 2.148 ns apart. The
scan view holds chains of 1,522 and 1,523 flops on ``clk`` and one of 103
on ``pclk``, 22,941 flops.

The model sessions' worst slacks (ns):

=====  ======  ======  ======
mode   corner  setup   hold
=====  ======  ======  ======
func   slow    +0.062  +0.188
func   typ     +1.637  +0.112
func   fast    +2.323  +0.062
shift  slow    +3.260  +0.188
shift  fast    +3.561  +0.062
=====  ======  ======  ======

Release 2.1's views
-------------------

On the same build, at commit 0aca795 (the same stage inputs), the
derivative's final DEF is ras8-12's (sha256 f0cdd621...), and::

    make ras8-handoff THREADS=4 RAS8_THREADS=4 && make check-handoff-ras8 && make check-views-ras8 THREADS=4 RAS8_THREADS=4

took 31 minutes and closed with ``16 passed, 0 failed`` and::

    func-slow: 700 agree, 6 pessimistic, 6 bounded, 0 differ, 0 missing
    func-typ: 697 agree, 9 pessimistic, 6 bounded, 0 differ, 0 missing
    func-fast: 700 agree, 6 pessimistic, 6 bounded, 0 differ, 0 missing
    shift-slow: 714 agree, 2 pessimistic, 2 bounded, 0 differ, 0 missing
    shift-fast: 714 agree, 2 pessimistic, 2 bounded, 0 differ, 0 missing
    views: 3572 passed, 0 failed

as in run release-09.

Self-test
---------

At commit 8e72ab5 the self-test closed with ``selftest: 44 passed, 2
failed``::

    FAIL clock-flop-skew: the bad input could not be built: weak_leaf.def: 0 edits made, 1 wanted
    FAIL scan-missing: check-scan failed (exit 2) without the expected line on the bad input in 0 s

Neither check had passed a bad input; each case was wrong for the current
build.

* clock-flop-skew weakens the leaf buffer above the latest ``clk`` flop.
  It named that leaf by the instance of an earlier layout's tree, which in
  release 1.3's layout is a ``sg13g2_buf_2`` above two flops of bank 7
  and not the leaf of the latest flop. check-clock-tree names the latest
  flop, ``u_result_buffer.read_pointer[8]`` at 2.842 ns, whose leaf is
  ``clkbuf_leaf_2_u_result_buffer__0035_``, a ``sg13g2_buf_4``. Made two
  sizes smaller, as the case did, it moved that flop by 28 ps, to a flop
  skew of 0.290 ns, and the check passed: release 1.3's flop skew has
  89 ps to spare where the earlier tree had 6. As the shortest delay cell
  it gives a flop skew of 0.404 ns and a skew of 0.602 ns, and the check
  fails on both (commit 2784191).
* scan-missing gives check-scan a netlist that does not exist and expects
  the missing file to be named. Since commit 92a4ee9 the check read the
  top module from the netlist first, and so ended with ``scan shift: no
  module in ...``. It still failed, but without saying why. The check now
  names a missing netlist (commit a90874e).

No whole self-test run since commit 92a4ee9 is on record, so the second
case may have failed unseen since then.

With both commits the four cases clock-flop-skew, clock-leaf, scan-missing
and scan-input passed alone, and the whole self-test at commit 2784191
closed with ``selftest: 46 passed, 0 failed`` in 12 minutes::

    PASS clock-flop-skew: check-clock-tree failed in 8 s with 'FAIL slow clk: flop skew 0.404 ns, more than 0.35 ns'
    PASS scan-missing: check-scan failed in 0 s with 'ERROR: .../selftest/scan-missing/missing: No such file'

In each handoff case but handoff-missing, check-handoff closed with ``15
passed, 1 failed``, and in views-arc only the changed arc of the 712
failed.

Not run
-------

* The self-test runs at the release level only.
