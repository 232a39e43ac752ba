rtl-01: the slot search's state vector numbered from 0
======================================================

The sign-off's rtl check of route-05 (commit 8f630e7, version 1.6d of the
command) found 3,258 of 22,914 registers' next states different from the
RTL. Its points.txt showed the cause in twelve lines, two for each slot::

    only in the RTL: g_slot[0].u_slot.u_search.state[0]
    only in the final netlist: g_slot[0].u_slot.u_search.state[12]

The slot search kept its one-hot state in a ``typedef logic [STEPS-1:1]
state_t``. The RTL and both netlists number its bits 1 to 12, while the
check read them as 0 to 11. It then paired 11 of the 12 bits in each slot
with the wrong flop, and every register fed from the state (2,899 listed as
different, 359 unmatched) followed. The equivalence proof of the final
netlist had passed on the same layout, and the row stood in
signoff/pending as a fault of the check.

A vector whose low bit is not 0 is an uncommon form that tools read
differently, and the block has to sign off with whatever tools a team
moves to. Commit 505c153 therefore declares the vector ``[STEPS-2:0]``,
with the same one-hot encoding and step names, and every decode takes the
step's number less one (``state[COUNT - 1]``). This is the only change to
the RTL after freeze in this run.

Synthesis of the new RTL gives the same netlist size as before (110,618
cells, 22,952 registers; 0.31 ns to spare by the synthesis estimate). After
``make final THREADS=8`` on commit a13c828, the check alone
(``signoff run signoff/gilia_ras.toml --only rtl``, own output folder) read
the new final netlist in 125 s::

    PASS  rtl          6 of 6 items passed, 125 s
            note: compared only with scan_en = 0, test_mode = 0
    registers pass 22968 of 22968 registers' next states proved equal to the RTL

The ``gilia_ras:rtl`` row is removed from signoff/pending. The whole
sign-off of the closing run repeats the check.
