# Physical design flow targets

FLOW_BUILD ?= build/flow
FLOW_CORES ?= 4
FLOW_ROOT := $(abspath .)

# The platform's list is replaced on the command line, so keep its entries. DFFHQx4 and
# DFFLQx4 have no scan twin, so the flops map to DFFHQN, which SDFH replaces.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# content hash of files and settings
flow_hash = $(shell (echo '$(2)'; cat $(1)) 2>/dev/null | sha1sum | cut -c1-12)

# run an ORFS target for a level
# $(1) level, $(2) targets, $(3) extra variables
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1) \
	PROJECT_ROOT=$(FLOW_ROOT) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3) $(2)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# replace a stage's stamp
# $(1) level, $(2) stage, $(3) key
flow_stamp = rm -f $(FLOW_BUILD)/$(1)/$(2).*.key && touch $(FLOW_BUILD)/$(1)/$(2).$(3).key

# port tile

TILE_RTL ?= rtl/rtr_pkg.sv rtl/port_tile.sv rtl/rtr_input_stage.sv rtl/rtr_vc_buffer.sv \
	rtl/rtr_route_compute.sv rtl/rtr_clock_gate.sv
TILE_DIR := $(FLOW_BUILD)/port_tile
TILE_RESULTS := $(call flow_results,port_tile)
TILE_VARS := TILE_RTL='$(abspath $(TILE_RTL))'

TILE_SYNTH_KEY := $(call flow_hash,$(TILE_RTL) flow/common/synth.tcl \
	flow/port_tile/config.mk constraints/port_tile.func.sdc,$(FLOW_DONT_USE))
TILE_FLOOR_KEY := $(call flow_hash,flow/port_tile/floorplan.tcl flow/port_tile/pins.tcl \
	flow/port_tile/pdn.tcl,$(TILE_SYNTH_KEY))
TILE_PLACE_KEY := $(call flow_hash,flow/common/place_report.tcl,$(TILE_FLOOR_KEY))
TILE_CORNERS := slow fast typical
TILE_ABSTRACT_KEY := $(call flow_hash,flow/common/abstract.tcl,$(TILE_PLACE_KEY) $(TILE_CORNERS))

.PHONY: tile-synth tile-floorplan tile-place tile-abstract
tile-synth: $(TILE_DIR)/synth.$(TILE_SYNTH_KEY).key
tile-floorplan: $(TILE_DIR)/floorplan.$(TILE_FLOOR_KEY).key
tile-place: $(TILE_DIR)/place.$(TILE_PLACE_KEY).key
tile-abstract: $(TILE_DIR)/abstract.$(TILE_ABSTRACT_KEY).key

$(TILE_DIR)/synth.$(TILE_SYNTH_KEY).key:
	@echo "flow: synthesizing port_tile"
	mkdir -p $(TILE_DIR)
	$(call flow_orfs,port_tile,clean_synth synth,$(TILE_VARS))
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_DIR)/synth.v
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_DIR)/synth.odb
	$(call flow_stamp,port_tile,synth,$(TILE_SYNTH_KEY))

$(TILE_DIR)/floorplan.$(TILE_FLOOR_KEY).key: $(TILE_DIR)/synth.$(TILE_SYNTH_KEY).key
	@echo "flow: floorplanning port_tile"
	$(call flow_orfs,port_tile,do-floorplan,$(TILE_VARS))
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_DIR)/floorplan.odb
	$(call flow_stamp,port_tile,floorplan,$(TILE_FLOOR_KEY))

$(TILE_DIR)/place.$(TILE_PLACE_KEY).key: $(TILE_DIR)/floorplan.$(TILE_FLOOR_KEY).key
	@echo "flow: placing port_tile"
	$(call flow_orfs,port_tile,do-place do-3_6_place_repair_timing,$(TILE_VARS))
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_DIR)/place.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_DIR)/place.sdc
	$(call flow_orfs,port_tile,run,$(TILE_VARS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report FLOW_ODB=$(FLOW_ROOT)/$(TILE_DIR)/place.odb)
	cp $(TILE_DIR)/logs/asap7/port_tile/base/place_report.log $(TILE_DIR)/place_report.log
	QT_QPA_PLATFORM=offscreen FLOW_ODB=$(TILE_DIR)/place.odb FLOW_PNG=$(TILE_DIR)/place.png \
	  FLOW_PNG_RESOLUTION=0.3 openroad -no_init -exit flow/common/picture.tcl
	$(call flow_stamp,port_tile,place,$(TILE_PLACE_KEY))

$(TILE_DIR)/abstract.$(TILE_ABSTRACT_KEY).key: $(TILE_DIR)/place.$(TILE_PLACE_KEY).key
	@echo "flow: writing port_tile views"
	$(foreach corner,$(TILE_CORNERS),$(call flow_orfs,port_tile,run,$(TILE_VARS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	  FLOW_CORNER=$(corner) FLOW_ODB=$(FLOW_ROOT)/$(TILE_DIR)/place.odb FLOW_OUT=$(FLOW_ROOT)/$(TILE_DIR)) && ) true
	$(call flow_stamp,port_tile,abstract,$(TILE_ABSTRACT_KEY))

# top

TOP_RTL ?= rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv rtl/port_tile.sv rtl/rtr_input_stage.sv \
	rtl/rtr_vc_buffer.sv,$(sort $(wildcard rtl/*.sv)))
TOP_DIR := $(FLOW_BUILD)/tunja_rtr
TOP_RESULTS := $(call flow_results,tunja_rtr)
TOP_VARS := TOP_RTL='$(abspath $(TOP_RTL))' TILE_VIEWS=$(FLOW_ROOT)/$(TILE_DIR)

TOP_SYNTH_KEY := $(call flow_hash,$(TOP_RTL) flow/common/synth.tcl flow/tunja_rtr/config.mk \
	constraints/tunja_rtr.func.sdc,$(FLOW_DONT_USE) $(TILE_ABSTRACT_KEY))
TOP_FLOOR_KEY := $(call flow_hash,flow/tunja_rtr/floorplan.tcl flow/tunja_rtr/pins.tcl \
	flow/tunja_rtr/macros.tcl flow/tunja_rtr/pdn.tcl,$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call flow_hash,flow/common/place_report.tcl,$(TOP_FLOOR_KEY))

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/synth.$(TOP_SYNTH_KEY).key
top-floorplan: $(TOP_DIR)/floorplan.$(TOP_FLOOR_KEY).key
top-place: $(TOP_DIR)/place.$(TOP_PLACE_KEY).key

$(TOP_DIR)/synth.$(TOP_SYNTH_KEY).key: $(TILE_DIR)/abstract.$(TILE_ABSTRACT_KEY).key
	@echo "flow: synthesizing tunja_rtr"
	mkdir -p $(TOP_DIR)
	$(call flow_orfs,tunja_rtr,clean_synth synth,$(TOP_VARS))
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_DIR)/synth.odb
	$(call flow_stamp,tunja_rtr,synth,$(TOP_SYNTH_KEY))

$(TOP_DIR)/floorplan.$(TOP_FLOOR_KEY).key: $(TOP_DIR)/synth.$(TOP_SYNTH_KEY).key
	@echo "flow: floorplanning tunja_rtr"
	$(call flow_orfs,tunja_rtr,do-floorplan,$(TOP_VARS))
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/floorplan.odb
	$(call flow_stamp,tunja_rtr,floorplan,$(TOP_FLOOR_KEY))

$(TOP_DIR)/place.$(TOP_PLACE_KEY).key: $(TOP_DIR)/floorplan.$(TOP_FLOOR_KEY).key
	@echo "flow: placing tunja_rtr"
	$(call flow_orfs,tunja_rtr,do-place do-3_6_place_repair_timing,$(TOP_VARS))
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_DIR)/place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/place.sdc
	$(call flow_orfs,tunja_rtr,run,$(TOP_VARS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report FLOW_ODB=$(FLOW_ROOT)/$(TOP_DIR)/place.odb)
	cp $(TOP_DIR)/logs/asap7/tunja_rtr/base/place_report.log $(TOP_DIR)/place_report.log
	QT_QPA_PLATFORM=offscreen FLOW_ODB=$(TOP_DIR)/place.odb FLOW_PNG=$(TOP_DIR)/place.png \
	  FLOW_PNG_RESOLUTION=0.6 openroad -no_init -exit flow/common/picture.tcl
	$(call flow_stamp,tunja_rtr,place,$(TOP_PLACE_KEY))
