# Global routing close-down of a level
if { [env_var_exists_and_non_empty FLOW_POST_GLOBAL_ROUTE_TCL] } {
  source $::env(FLOW_POST_GLOBAL_ROUTE_TCL)
}
