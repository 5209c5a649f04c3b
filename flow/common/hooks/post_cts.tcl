# Timing repair on the built tree
# The port budgets count from the mean clock arrival at the registers, so the SDC is read
# again once the tree exists, before repair.
if { [env_var_exists_and_non_empty FLOW_POST_CTS_TCL] } {
  foreach script $::env(FLOW_POST_CTS_TCL) {
    source $script
  }
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# repair setup within a bound, then hold
# On the top, unbounded setup repair ran 2,900 iterations over 823 endpoints and held
# at -150 ps, so its effort is capped and hold repair follows in any case.
repair_timing_helper -setup -max_iterations $::env(FLOW_CTS_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
