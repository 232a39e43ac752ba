# Timing repair once the clock tree is built.
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers of this tree.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
