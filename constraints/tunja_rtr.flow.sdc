# Tunja-RTR top, flow constraints

# The flow times the functional constraints with the test controls free, so that the scan
# paths get hold repair and scan_en gets a buffer tree. Sign-off holds them per mode.
# The flow copies this file, so the functional file is found from the project root.
source $::env(PROJECT_ROOT)/constraints/tunja_rtr.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# test controls
# They come from a test controller outside the router and settle long before a capture.
set_input_delay {*}$core -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]


# The controls also reach pclk flops, whose paths are timed against pclk. The clk-based
# delay is cut from them, because its core-clock latency counted against the 1 ns bound
# between the clocks (-148 ps at request_wdata[8]_reg/SE in tunja_rtr_cts_1).
set_input_delay {*}$apb -max 300 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] \
  -to [get_clocks pclk]

# test_mode only selects the scan outputs, and every sign-off mode holds it constant (0 in
# func, 1 in shift), so its path to them is never timed there. Left in, it was the worst
# path of the placed top (-120.8 ps to scan_out[0]) and took repair effort.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out*}]
