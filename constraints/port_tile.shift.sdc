# Port tile, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the tile in shift. Every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# They hold still while the chains shift, and get the scan budget so that no path is left
# unconstrained.
set functional_inputs [get_ports {rx_flit* rx_valid tx_credit* grant_*
  cg_root_en* rst_n cfg_*}]
set functional_outputs [get_ports {tx_flit* tx_valid rx_credit* switch_flit* req_* credit_pulse*}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
# The credit registers are clocked at the head of the ungated branch, as in the functional
# mode, so their pins keep its hold budget of 200 ps.
set_output_delay {*}$outside -min 200 [get_ports credit_pulse*]
# The crossbar's shortest path is the same as in the functional mode.
set_input_delay {*}$outside -max 3000 [get_ports {xbar_flit* xbar_valid}]
set_input_delay {*}$outside -min 60 [get_ports {xbar_flit* xbar_valid}]
