# Tunja-RTR synthesis
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# read the canonical design
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# map register arrays to flops
# Mapped later, an array loses its constant bit columns first and the rest are numbered
# afresh, so the ejection buffer's bit 133 was named 131 and the netlist no longer
# matched the RTL by name.
yosys proc
memory_collect
memory_map

# keep each register of the RTL
# Registers with the same next state are otherwise merged into one under either name
# (an input stage's last_choice into its arbiter's last_grant), and sign-off's rtl check
# then failed on 489 registers that depend on them.
if { [env_var_exists_and_non_empty FLOW_KEEP_REGISTERS] } {
  setattr -set keep 1 t:\$*dff* t:\$ff
}

# elaborate and flatten
set synth_args [concat -flatten [env_var_or_empty SYNTH_ARGS]]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# name registers after their bits
# Each flop takes the name of the register bit it drives, so that equivalence and scan
# scripts find it by its RTL name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# infer clock gates
# A set of fewer than four flops that share an enable keeps its enable mux. One ICGx1
# (0.26 um2) costs as much area as three enable muxes, and the small sets are the single
# control bits that the RTL keeps on the ungated clock. SE is tied low here, so these
# gates stay shut in shift until scan insertion joins SE to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt select -count t:ICGx1_ASAP7_75t_R

# map flops to cells with scan twins
dfflibmap {*}$lib_args {*}$lib_dont_use_args

# let registers that nothing reads go
# Mapped flops are no longer merged, so the keep attribute comes off before they are
# swept.
if { [env_var_exists_and_non_empty FLOW_KEEP_REGISTERS] } {
  setattr -unset keep
}
opt

# map logic
# A level may map with its own ABC script.
if { [env_var_exists_and_non_empty FLOW_ABC_SCRIPT] } {
  set abc_args [lreplace $abc_args 1 1 $::env(FLOW_ABC_SCRIPT)]
}
setundef -zero
log_cmd abc {*}$abc_args

# clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
