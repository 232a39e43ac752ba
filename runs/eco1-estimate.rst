eco1-estimate: the power that the MBIST group change should save
================================================================

Run modes-01 measured MBIST on release 1.1's layout at 213.08 mW, with a
static drop of 1.822% on VDD and 1.817% on VSS from the strap-plan taps,
over the 1.6% share. Before the change was written, we estimated what each
part of it saves from modes-01's table of every instance's power. Nothing
was run for this record.

=====================  =======  ==========================================  ========
part                   MBIST    change                                      saving
                       (mW)                                                 (mW)
=====================  =======  ==========================================  ========
SRAMs                  105.51   each memory accessed in half the cycles     about 53
slots                  46.89    each slot clocked in its group's half only  about 23
clock tree and gates   34.82    the slots' subtrees idle half the time      5 to 10
scheduler              9.86     unchanged (its gates keep bist_active)      0
rest                   16.01    the banks' channel logic clocked by group   about 1
=====================  =======  ==========================================  ========

The sign-off's power check averages over the run's window, which is the
whole test, so a memory that is idle for one march counts at half its
access power. The groups are not quite equal (review E2): group 0 holds
the 256 x 48 context table and group 1 the 256 x 32 result buffer, so the
first march draws about 2 mW more in the SRAMs than the second.

Together the parts should bring MBIST to about 125 to 135 mW. The drop
scales with the current, but modes-01 found that its ratio to power
differs between modes, since the current is spread differently. Two ways
to carry the figures over:

* with MBIST's own ratio (1.822% at 213.08 mW), 130 mW gives 1.11%;
* with the line through full load (1.306% at 112.00 mW) and MBIST, 130 mW
  gives 1.40%.

Either is under 1.6%, so the change was made as planned. The test takes
twice as long, 5,146 cycles in place of 2,578 (run eco1-bench), which the
interface's bound of 2 x 10 x 256 + 40 cycles allows.

Not covered: the new buffers and cones of the ECO, whose power is small
beside these figures, and the extra test time, which leaves energy per
test about the same.
