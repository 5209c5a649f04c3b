# Timing ECO on routed levels

# settings of the round
# A repair to exactly zero on the extracted routes read a few ps short in sign-off, so
# the round keeps a small margin in place of the levels' placement margins. Hold keeps
# the levels' margin of 8 ps: at 20 ps the top's round found 5,939 endpoints short, most
# of them scan inputs, and its 5,806 hold buffers left the detailed route stalled at
# 6,850 violations (tunja_rtr_route_11).
ECO_VARS ?= SETUP_SLACK_MARGIN=3
ECO_FILES := flow/common/eco_extract.tcl flow/common/eco.tcl flow/eco.mk

# repair the timing of a routed level and route the changes
# Each round starts from route.odb and writes eco.odb beside it. The parasitics are
# extracted in a session of their own first.
# $(1) level, $(2) level variables
flow_eco = rm -rf $(FLOW_BUILD)/$(1)/eco.odb $(FLOW_BUILD)/$(1)/eco_spef && \
	$(call flow_orfs,$(1),run,$(2) $(ECO_VARS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  FLOW_ODB=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/route.odb \
	  FLOW_SPEF_DIR=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/eco_spef) && \
	$(call flow_orfs,$(1),run,$(2) $(ECO_VARS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  FLOW_ODB=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/route.odb \
	  FLOW_SPEF_DIR=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/eco_spef \
	  FLOW_ECO_ODB=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1)/eco.odb) && \
	test -f $(FLOW_BUILD)/$(1)/eco.odb && \
	cp $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/eco.log $(FLOW_BUILD)/$(1)/eco.log
