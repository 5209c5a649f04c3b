# Port tile, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their functional value. The scan mode has its own SDC.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# link receive side
# The partner's flit and its credit arrive 700 ps after the mean register clock.
set_input_delay {*}$outside -max 700 [get_ports {rx_flit* rx_valid tx_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {rx_flit* rx_valid tx_credit*}]

# link transmit side
# The output register and the credit register must reach the pin by 300 ps.
set_output_delay {*}$outside -max 700 [get_ports {tx_flit* tx_valid rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_flit* tx_valid rx_credit*}]

# crossbar
# The switch register reaches the pin within its 150 ps share of the crossbar cycle.
set_output_delay {*}$outside -max 850 [get_ports switch_flit*]
set_output_delay {*}$outside -min 0 [get_ports switch_flit*]
# The crossbar leaves 180 ps from the pin to the output register, setup included.
# Its shortest path, from a switch register through the crossbar's mux levels, takes
# at least 60 ps at FF. The top checks that against this tile's hold arcs.
set_input_delay {*}$outside -max 820 [get_ports {xbar_flit* xbar_valid}]
set_input_delay {*}$outside -min 60 [get_ports {xbar_flit* xbar_valid}]

# allocator
# The request registers drive their pins directly. Clocked late in the tile's tree, they
# get 150 ps and leave the rest of the cycle to the allocator.
set_output_delay {*}$outside -max 850 [get_ports {req_* credit_pulse*}]
set_output_delay {*}$outside -min 0 [get_ports req_*]
# The credit registers are clocked at the head of the ungated branch, about 160 ps ahead
# of the mean arrival at SS and 100 ps at FF, so a pulse may leave its pin up to 200 ps
# before the mean arrival. Hold on the rest of the path is the top's to meet.
set_output_delay {*}$outside -min 200 [get_ports credit_pulse*]
# Grants come from registers at the band centre, up to about 200 um away:
# 60 ps clock to output and about 140 ps of buffered wire, rounded up to 300 ps.
set_input_delay {*}$outside -max 300 [get_ports grant_*]
set_input_delay {*}$outside -min 0 [get_ports grant_*]
# The root-gate enables come from registers placed beside the tile, so 60 ps clock to
# output and 20 um of wire give 100 ps, taken as 150 ps.
set_input_delay {*}$outside -max 150 [get_ports cg_root_en*]
set_input_delay {*}$outside -min 0 [get_ports cg_root_en*]

# reset and configuration
# The reset register and the register file sit in the west half of the band, up to
# 350 um from a tile. Both only load registers at the tile's edge or route compute.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# scan ports, quiet in this mode
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
