# Flow hooks shared by both levels

# scan
# Flops become SDFH after the floorplan and are stitched after global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/hooks/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/hooks/post_global_place.tcl

# clock tree
# The SDC is read again after the tree is built, so that port budgets count from the
# mean clock arrival, and timing is repaired then.
export PROJECT_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/hooks/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export FLOW_CTS_SETUP_ITERATIONS = 800

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/hooks/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/hooks/pre_final_report.tcl
