release-09: sign-off of releases 1.3 and 2.1
=============================================

The two levels, laid out again with the crossing repair (runs route-13
and ras8-12), were signed off one after the other, each in the working
checkout that had built its layout, with ``SIGNOFF_ARGS=--record``:

* ``make signoff-release SIGNOFF_ARGS=--record THREADS=4`` in a clean
  checkout of commit 4c24941, brought to commit a250bcb before the run.
  Every stage from synthesis to GDS was kept by its stamp, and the final
  DEF is route-13's (sha256 f3b1b499...). A clean checkout of commit
  76dfb0d with a copy of that build rebuilt the timing ECO and final
  stages, whose script had changed, to the same DEF byte for byte, and
  ``make final`` at 7 threads, as CI runs it, gave the same DEF again.
* ``make signoff-ras8 SIGNOFF_ARGS=--record`` in a checkout of commit
  43bac91 that carried the region change of 939a0f6 and the ECO change of
  76dfb0d as working files, identical to the committed ones, and then was
  brought to commit 76dfb0d. Its stages are kept by their stamps, and the
  final DEF is ras8-12's (sha256 f0cdd621...).

So both layouts are those of commit 76dfb0d's sources and scripts, but
neither was built in one ``make signoff`` from a clean checkout here; run
release-10 did that afterwards and rebuilt both byte for byte.

Release 1.3, gilia_ras
----------------------

The first run of the sign-off failed on the crossing that the answer's
flag added, which had no entry::

    FAIL  crossings    11 of 13 items passed, 310 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_regs.read_answered (clk) to u_apb_regs.answer_flag (pclk).

The flag is one flop by design (run cross-01), so it is listed with its
reason as scheme ``other``, which the check takes on its reason alone
(commit a250bcb); a synchroniser entry needs two stages or more. The
second run::

    SIGNOFF PASS gilia_ras: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks all passed (``PASS check-floorplan`` to ``PASS
check-taps``), and so did the test-mode variants::

    SIGNOFF PARTIAL gilia_ras-mbist (not signed off): 2 passed
    SIGNOFF PARTIAL gilia_ras-shift (not signed off): 2 passed

The variants run only ``power`` and ``ir``, so PARTIAL with both passed
is their full result. The hand-off views built from this layout passed
``make check-handoff`` (16 passed) and ``make check-views`` (3,572
passed).

================================  ====================  =====================
figure                            release 1.2           release 1.3
================================  ====================  =====================
layout                            ECO on release 1.1    route-13, own flow
setup, func slow                  +0.048 ns             +0.064 ns
hold, fast                        +0.054 ns             +0.069 ns
clock insertion, slow             2.968 ns              2.842 ns
flop skew, slow                   0.350 ns              0.261 ns
full-load power                   112.23 mW             112.53 mW
full-load drop, VDD / VSS         1.31% / 1.29%         1.37% / 1.35%
MBIST power, drop                 98.19 mW, 1.00%       97.38 mW, 0.99%
scan shift power, drop            89.85 mW, 1.08%       89.79 mW, 1.08%
idle, quarter load                2.31%, 38.39%         2.02%, 37.18%
hold buffers                      0.555%                0.615%
coverage, lines / branches        99.60% / 99.34%       99.61% / 99.09%
mutants, all / control            29 of 30, 16 of 20    29 of 30, 16 of 20
================================  ====================  =====================

The release 1.2 column is from runs route-10, eco1-11, eco1-mbist and
eco1-shift. The mutants that survive are 25 in the whole draw and 90, 99,
102 and 107 among the control mutants, as in release 1.2's draw.

Release 2.1, gilia_ras8
-----------------------

The first run on ras8-11's layout failed the electrical check on four
drivers over 300 fF, which the timing ECO now repairs (run ras8-09,
section ras8-12). On ras8-12's layout::

    SIGNOFF PASS gilia_ras8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All nine own checks passed, and the test-mode variants passed
their power and ir checks: MBIST 114.69 mW with 1.10% / 1.09% of drop on
VDD / VSS, and scan shift 109.43 mW with 1.08% / 1.09%.
The mutant check's survivors are 10 and 25, as in release 2.0 (run
ras8-bench-02). The hand-off views, ``make ras8-handoff`` on this layout,
passed ``make check-handoff-ras8`` (16 passed) and ``make
check-views-ras8`` (3,572 passed).

================================  ====================  =====================
figure                            release 2.0           release 2.1
================================  ====================  =====================
layout                            ras8-06               ras8-12, bank regions
setup, func slow                  +0.095 ns             +0.140 ns
hold, fast                        +0.045 ns             +0.088 ns
clock insertion, slow             2.806 ns              2.854 ns
skew / flop skew, slow            0.462 / 0.291 ns      0.491 / 0.308 ns
full-load power                   145.59 mW             142.92 mW
full-load drop, VDD / VSS         1.47% / 1.49%         1.47% / 1.48%
idle, quarter load                2.47%, 30.61%         1.98%, 30.41%
hold buffers                      0.503% (1,423)        0.469% (1,258)
die interval, 8 slots             30.95 cycles          33.0 cycles
coverage, lines / branches        99.60% / 99.21%       99.61% / 99.22%
global route overflow             1,562 edges           6,656 edges
================================  ====================  =====================

The hold aim of +0.05 ns at the fast corner, which release 2.0 missed by
5 ps, is met. The die interval rose by two cycles; its cause was not
traced, and it stays well within the 80 cycles of the requirement.

Not run
-------

* The release bars (``--release``) at either level. One ``make signoff``
  from a clean checkout is run release-10.
* The kit's extra DRC rules and density, left out at this size as in
  every release; the SRAMs are black boxes to DRC and LVS.
* ``make check-selftest`` on these builds. ``make check-sram-faults`` ran
  on release 1.3's patched sources: each of the 19 seeded faults failed
  its bench run as it must, and the runs without a fault passed.
