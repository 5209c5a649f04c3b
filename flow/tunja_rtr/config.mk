# Tunja-RTR top flow settings

export DESIGN_NAME = tunja_rtr
export DESIGN_NICKNAME = tunja_rtr
export PLATFORM = asap7

# design
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tunja_rtr.flow.sdc
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/tunja_rtr.func.sdc

# hard tiles and register files
REGISTER_FILES = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(name).lef) \
	$(TILE_VIEWS)/port_tile.lef
export ADDITIONAL_LIBS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) \
	$(TILE_LIBS)/port_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
# Registers of the same next state are kept apart, so that every RTL register has its
# own flop and sign-off's rtl check pairs them by name (flow/common/synth.tcl).
export FLOW_KEEP_REGISTERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
# ABC maps for delay without buffering. Its buffers (4,579 in the top of tunja_rtr_place_5) were sized
# again in placement anyway, and they took the synthesized count over 1.5 times the
# planned cells.
export FLOW_ABC_SCRIPT = $(PROJECT_ROOT)/flow/tunja_rtr/abc.script

# Vt flavours
export ASAP7_USE_VT = LVT RVT SLVT

# corners
# The register files have a typical view only, so it stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
	$(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(TILE_LIBS)/port_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
	$(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(TILE_LIBS)/port_tile_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The band holds the top's cells at about 20%, so they are spread to half density, which
# leaves M2 room for the wires that pass through.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement diverged (GPL-0305) with the die pins fixed, so the
# placer runs on wire length and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
# No rows stand between the tile rows and the die edge, so a buffer that repair puts on
# a link net by its pin can be 30 um or more from the nearest row, in a channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 300}
export HOLD_SLACK_MARGIN = 8
# Repair setup to 50 ps of slack, the allocator's margin at placement. Repaired to zero,
# the allocator stood at -7.6 ps, and to this margin at +23.5 ps, on the same placement.
export SETUP_SLACK_MARGIN = 50

# long nets
# Repair works on placement estimates, which fell short of the routed wires by enough to
# leave 862 slew misses (tunja_rtr_route_4). Slew and capacitance are repaired with 20% to
# spare, and no net is left longer than 100 um.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export FLOW_MAX_WIRE_LENGTH = 100
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/place_wires.tcl
# Buffers that legalization set side by side are merged before the timing repair.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/place_pairs.tcl

# scan
# The tiles bring their own chains on scan_in[31:0]. The top's flops form four chains on
# clk and one on pclk.
export SCAN_CHAINS = clk:32,33,34,35 pclk:36

# clock tree
# The builder makes the band's tree alone. The register files' and the tiles' clock pins
# are detached while it runs, and the tiles are then clocked from a trunk of their own.
export FLOW_PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/cts_memories.tcl \
	$(PROJECT_ROOT)/flow/tunja_rtr/cts_tiles.tcl
export FLOW_POST_CTS_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/cts_memories_join.tcl \
	$(PROJECT_ROOT)/flow/tunja_rtr/cts_trunk.tcl $(PROJECT_ROOT)/flow/tunja_rtr/cts_far_flops.tcl

# routing
# Global routing ends without overflow once the pins over the tiles are on M7 and
# spread over two tiles (tunja_rtr_route_check_4), so congestion is no longer allowed.
# The route stage skips repair on the global routes (flow/flow.mk).
export FLOW_PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/route_rules.tcl
export FLOW_POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tunja_rtr/route_rules_end.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

include $(PROJECT_ROOT)/flow/common/hooks.mk
