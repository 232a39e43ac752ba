# Wire and via parasitics of the flow's estimates
# The platform's layer values stand, but its cuts are given 2 ohm, a tenth
# of the technology LEF's 20 ohm on Via1 to Via4. The sign-off extraction
# takes the LEF's values, so the flow read the long result-buffer paths
# 0.45 ns faster than sign-off did (route-03). The LEF's values are put back.
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
