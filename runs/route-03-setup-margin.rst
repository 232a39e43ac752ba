route-03: setup margin and the listed crossings
===============================================

The flow ran from synthesis to GDS on commit e158358 (setup repair to
0.5 ns, every scan output buffered), and the sign-off ran the checks that
route-02 had failed: ``--only slack,electrical,structure,crossings,
exceptions,sdc,constrained,parasitics,clocks,corners,equiv``.

=====================================  ==================  ==================
item                                   route-02            route-03
=====================================  ==================  ==================
setup, func, slow                      -0.369 ns, 11 ends  -0.194 ns, 3 ends
hold, shift, fast                      -0.049 ns           met
structure                              44 unread inputs    pass
electrical                             scan_out[15]        pass
crossings, func                        52 unlisted         pass
crossings, shift                       47 unlisted         22,948 unlisted
route gate, setup slow (flow RC)       +0.116 ns           +0.256 ns
route gate, hold fast (flow RC)        +0.042 ns           +0.042 ns
=====================================  ==================  ==================

The remaining setup miss is in the result buffer: ``owner[5]`` to
``input_word[6]``, the one-hot select of the slots' result words, whose
wires come from all six slots. It is listed in signoff/pending and is the
first item for the ECO stage. The shift-mode crossings are the reset
bypass of scan test, which drives every reset from its pin; it now has an
entry of its own (commit cc6c257), run in the next sign-off.
