# Global routing trial of a placed level

# route the placement as the flow's global router would
read_db $::env(FLOW_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_CONGESTION)
