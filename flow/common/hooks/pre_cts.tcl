# Clock tree set-up
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 and M5,
# whose resistance is about 20 ohm/um, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# A level may detach clock pins here, to hang them on trees of its own after the builder
# has run.
if { [env_var_exists_and_non_empty FLOW_PRE_CTS_TCL] } {
  foreach script $::env(FLOW_PRE_CTS_TCL) {
    source $script
  }
}
