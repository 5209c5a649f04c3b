# Floorplan and scan target check

FLOW_BUILD ?= build/flow
CHECK_DIR := build/fpcheck
CHECK_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# run the check on the placed databases
CHECK_TILE_DB ?= $(FLOW_BUILD)/port_tile/place.odb
CHECK_TOP_DB ?= $(FLOW_BUILD)/tunja_rtr/place.odb
CHECK_ENV = CHECK_TILE_CONFIG=flow/port_tile/config.mk CHECK_TOP_CONFIG=flow/tunja_rtr/config.mk \
	CHECK_LEFS='$(CHECK_LEFS)'

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@{ $(CHECK_ENV) CHECK_PENDING=signoff/pending CHECK_TILE_DB=$(CHECK_TILE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl; \
	  echo $$? > $(CHECK_DIR)/check.status; } 2>&1 | tee $(CHECK_DIR)/check.log
	@exit $$(cat $(CHECK_DIR)/check.status)

# regenerate the bad floorplan
tests/cases/bad_floorplan.def: tests/cases/bad_floorplan.tcl
	tclsh $< $@

# The check must fail on the bad floorplan and name the pin on the wrong edge and the
# cell in the keep-out, while the outline and the keep-out blockages still pass.
check-floorplan-selftest: tests/cases/bad_floorplan.def
	@mkdir -p $(CHECK_DIR)
	@echo "selftest: checking tests/cases/bad_floorplan.def"
	@{ $(CHECK_ENV) CHECK_LEVELS=top CHECK_TOP_DB=tests/cases/bad_floorplan.def \
	  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl; \
	  echo $$? > $(CHECK_DIR)/selftest.status; } > $(CHECK_DIR)/selftest.log 2>&1
	@cat $(CHECK_DIR)/selftest.log
	@test "$$(cat $(CHECK_DIR)/selftest.status)" -ne 0 || { echo "selftest: FAIL, the check passed"; exit 1; }
	@grep -q '^FAIL top east link pins: .*mesh_e_rx_valid (west)' $(CHECK_DIR)/selftest.log || \
	  { echo "selftest: FAIL, the pin on the west edge was not named"; exit 1; }
	@grep -q '^FAIL top keep-out cells: .*u_stray_buffer' $(CHECK_DIR)/selftest.log || \
	  { echo "selftest: FAIL, the cell in the keep-out was not named"; exit 1; }
	@grep -q '^PASS top outline' $(CHECK_DIR)/selftest.log || \
	  { echo "selftest: FAIL, the outline should pass"; exit 1; }
	@grep -q '^PASS top keep-out routing' $(CHECK_DIR)/selftest.log || \
	  { echo "selftest: FAIL, the keep-out blockages should pass"; exit 1; }
	@echo "selftest: PASS, the check failed on the bad floorplan and named both faults"
