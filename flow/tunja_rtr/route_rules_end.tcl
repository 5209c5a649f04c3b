# Detailed routing keeps to M2 to M7
# The global-routing range and the M8 blockage of route_rules.tcl are undone before the
# database is written for detailed routing.
flow_route_close_top_layer
