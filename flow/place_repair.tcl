# Setup repair on the placed design, then the DEF for sign-off's early
# run and for pictures. Hold is repaired after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_def $::env(RESULTS_DIR)/placed.def
