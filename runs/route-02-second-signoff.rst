route-02: second routed layout and whole sign-off
=================================================

The flow ran from synthesis to GDS on commit d6fb0a0 (the match-and-mask
change and the crossbar gate of commit a4107cb, and the naming and
scan-buffer fixes that route-01 called for), and ``make signoff`` ran the
whole sign-off with the kit's extra DRC rules left out. The testbench in
the working tree was the one being extended at the time, which the
mutant and gate-simulation builds could not compile; those two checks are
therefore not judged by this run.

Sign-off, SIGNOFF FAIL, 21 checks passed::

    PASS  lock, design, size (98,596 logic cells), placement (66.2%),
          bench, antenna, grid, macros, equiv, coverage, parasitics,
          corners, constrained, clocks, sdc, power (88.49 mW),
          routing (0 violations), ir (0.93%), lvs, drc, goals (37.6)
    FAIL  rtl: 3258 of 22914 registers' next states differ from the RTL:
          g_slot[0].u_slot.done_saved, ... (unmatched registers
          g_slot[0].u_slot.u_search.active, context_shift[0..3],
          deciding, popping, read_tag, ...)
    FAIL  structure: 44 unread inputs not listed: pwdata[10], ...
    FAIL  crossings: 52 crossings with no [[crossing]] entry
    FAIL  electrical: scan_out[15] meets logic with no buffer
    FAIL  slack: setup/func/slow_1p08V_125C: -0.36925 ns,
          g_slot[0].u_slot.u_cache.key_region[3] to
          g_slot[0].u_slot.u_cache.column_mask[30]; 11 endpoints
          hold/shift/fast_1p32V_m40C: -0.049209 ns, bist_start to
          u_mbist.u_start_sync.stage1
    FAIL  exceptions: set_max_delay at constraints/shift.sdc:64 has no
          reason
    ERROR mutants, gatesim: the bench did not build (testbench in edit)
    ERROR record: no runs/signoff.csv

Own checks on the same layout: clock insertion 2.903 / 1.275 ns and skew
0.494 / 0.210 ns at slow / fast (flop skew 0.337 / 0.134 ns), hold buffers
1,229 cells or 0.59% of cell area, 99.59% of flops gated, every scan
chain shifts clean (15 chains of 1,523 flops and one of 107 on pclk), no
control output unknown after reset on the RTL or the final netlist, and
the route gate passes (setup +0.116 ns slow, hold +0.042 ns fast, with
the flow's extraction).

Diagnosis and fixes
-------------------

* rtl: synthesis joins the slot search's fan-out copies of its state bits
  (they are equal from reset on), and the check cannot pair them. The way
  out is a proof with the equivalence tool and the modules under
  [[retimed]]; that proof gave no answer on this netlist (see
  equivalence_rtl in signoff/pending).
* structure and crossings: the unread inputs (reserved record bits and
  unused APB write bits) and the crossings are now listed with reasons
  (commits 6ec5070 and cc6c257).
* electrical: the pclk chain's output gets a buffer at stitching
  (commit e158358).
* slack: the flow extracts with nominal RC and the sign-off's slow corner
  with the maximum; the slot path read +0.12 ns in the flow. Setup repair
  now aims at 0.5 ns (commit e158358). ``bist_start`` is asynchronous in
  shift mode too (commit 25a5ac4).

Before and after are in route-03.
