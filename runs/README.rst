Runs
====

One line for each run that decided something. WNS and TNS are setup at the
slow corner in ns, hold is the worst hold slack at the fast corner in ns,
overflow is global-route overflow, DRC is the router's violation count and
area is standard-cell area in mm2. A dash means the stage did not produce
that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-01
     - 464cb7b
     - synthesis, 8 slots
     - -1.05 (estimate)
     - -
     - -
     - -
     - -
     - 2.45
     - synth-01-slot-count.rst
