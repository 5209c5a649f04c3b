# Timing ECO on the routed port tile

# settings of the round
# A repair to exactly zero on the extracted routes read a few ps short in sign-off.
TILE_ECO_VARS ?= SETUP_SLACK_MARGIN=3

TILE_ECO_KEY := $(call flow_hash,flow/common/eco.tcl flow/eco.mk,$(TILE_ROUTE_KEY) $(TILE_ECO_VARS))

.PHONY: tile-eco
tile-eco: $(TILE_DIR)/eco.$(TILE_ECO_KEY).key

# The round starts from the routed database every time and writes eco.odb beside it.
$(TILE_DIR)/eco.$(TILE_ECO_KEY).key: | $(TILE_DIR)/route.$(TILE_ROUTE_KEY).key
	@echo "flow: repairing timing of the routed port_tile"
	rm -rf $(TILE_DIR)/eco.odb $(TILE_DIR)/eco_spef
	$(call flow_orfs,port_tile,run,$(TILE_VARS) $(TILE_ECO_VARS) FLOW_ECO_EXTRACT=1 \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco_extract \
	  FLOW_ODB=$(FLOW_ROOT)/$(TILE_DIR)/route.odb FLOW_SPEF_DIR=$(FLOW_ROOT)/$(TILE_DIR)/eco_spef)
	$(call flow_orfs,port_tile,run,$(TILE_VARS) $(TILE_ECO_VARS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  FLOW_ODB=$(FLOW_ROOT)/$(TILE_DIR)/route.odb FLOW_SPEF_DIR=$(FLOW_ROOT)/$(TILE_DIR)/eco_spef \
	  FLOW_ECO_ODB=$(FLOW_ROOT)/$(TILE_DIR)/eco.odb)
	test -f $(TILE_DIR)/eco.odb
	cp $(TILE_DIR)/logs/asap7/port_tile/base/eco.log $(TILE_DIR)/eco.log
	$(call flow_stamp,port_tile,eco,$(TILE_ECO_KEY))
