# Long-net buffering after placement repair
# Routed nets came out longer than placement estimated, and 862 pins of the routed top
# were over the slew limit, the worst at 1.66 ns (tunja_rtr_route_4). Every net is
# buffered at a maximum length, so that no single driver meets a routed detour alone.
estimate_parasitics -placement
repair_design -max_wire_length $::env(FLOW_MAX_WIRE_LENGTH) -verbose \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
