# Hierarchy checks

HIER_MK := $(lastword $(MAKEFILE_LIST))
FLOW_BUILD ?= build/flow
PYTHON ?= python3
HIER_DIR ?= build/hier
HIER_THREADS ?= 2

# design and stage
HIER_TOP ?= tunja_rtr
HIER_TILE ?= port_tile
HIER_STAGE ?= final
HIER_WORK ?= $(HIER_DIR)/$(HIER_STAGE)
HIER_SDC ?= constraints/tunja_rtr.func.sdc
HIER_PENDING ?= signoff/pending
HIER_PATHS ?= 10
HIER_VIOLATORS ?= 2000
HIER_CLOCKS ?= clk pclk

# databases and netlists
# The routed stage has the flow's netlists and extracted wires. An earlier stage gets
# netlists written from its databases and wires estimated from placement.
HIER_TILE_DB ?= $(FLOW_BUILD)/$(HIER_TILE)/$(HIER_STAGE).odb
HIER_TOP_DB ?= $(FLOW_BUILD)/$(HIER_TOP)/$(HIER_STAGE).odb
ifeq ($(HIER_STAGE),final)
HIER_PARASITICS ?= extract
HIER_TILE_NETLIST ?= $(FLOW_BUILD)/$(HIER_TILE)/final.v
HIER_TOP_NETLIST ?= $(FLOW_BUILD)/$(HIER_TOP)/final.v
else
HIER_PARASITICS ?= placement
endif
HIER_TILE_SPEF ?= $(HIER_WORK)/$(HIER_TILE).spef
HIER_TOP_SPEF ?= $(HIER_WORK)/$(HIER_TOP).spef

# copies in the work folder
# The flow may replace its databases during a run, so every check reads a copy.
HIER_TILE_COPY := $(HIER_WORK)/$(HIER_TILE)$(suffix $(HIER_TILE_DB))
HIER_TOP_COPY := $(HIER_WORK)/$(HIER_TOP)$(suffix $(HIER_TOP_DB))
HIER_TILE_V := $(HIER_WORK)/$(HIER_TILE).v
HIER_TOP_V := $(HIER_WORK)/$(HIER_TOP).v

# fail on a missing input by name
# The inputs are checked here rather than given rules, since other checks read them too.
hier_require = @for file in $(1); do test -f $$file || { echo "hier: FAIL missing input $$file" >&2; exit 1; }; done
HIER_GIVEN := $(HIER_SDC) $(HIER_TILE_NETLIST) $(HIER_TOP_NETLIST) \
	$(filter-out $(HIER_WORK)/%,$(HIER_TILE_SPEF) $(HIER_TOP_SPEF))

.PHONY: hier-databases hier-given
hier-databases:
	$(call hier_require,$(HIER_TILE_DB) $(HIER_TOP_DB))

hier-given:
	$(call hier_require,$(HIER_GIVEN))

$(HIER_TILE_COPY): $(wildcard $(HIER_TILE_DB)) | hier-databases
	@mkdir -p $(@D)
	cp $(HIER_TILE_DB) $@

$(HIER_TOP_COPY): $(wildcard $(HIER_TOP_DB)) | hier-databases
	@mkdir -p $(@D)
	cp $(HIER_TOP_DB) $@

# copy the given netlists, or write them with the estimated wires
ifeq ($(HIER_PARASITICS),placement)
$(HIER_WORK)/%.spef $(HIER_WORK)/%.v &: $(HIER_WORK)/%.odb scripts/hier/parasitics.tcl scripts/hier/extract.tcl scripts/hier/liberty.tcl
	@echo "hier: writing the netlist of $* and estimating its wires from placement"
	@HIER_DB=$< HIER_SPEF=$(HIER_WORK)/$*.spef HIER_NETLIST=$(HIER_WORK)/$*.v HIER_PARASITICS=placement \
	  openroad -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/hier/parasitics.tcl \
	  > $(HIER_WORK)/$*.parasitics.log 2>&1 || { tail -5 $(HIER_WORK)/$*.parasitics.log; exit 1; }
else
ifeq ($(strip $(HIER_TILE_NETLIST)),)
$(error HIER_TILE_NETLIST must name the tile netlist for $(HIER_PARASITICS) parasitics)
endif
ifeq ($(strip $(HIER_TOP_NETLIST)),)
$(error HIER_TOP_NETLIST must name the top netlist for $(HIER_PARASITICS) parasitics)
endif
$(HIER_TILE_V): $(wildcard $(HIER_TILE_NETLIST)) | hier-given
	@mkdir -p $(@D)
	cp $(HIER_TILE_NETLIST) $@

$(HIER_TOP_V): $(wildcard $(HIER_TOP_NETLIST)) | hier-given
	@mkdir -p $(@D)
	cp $(HIER_TOP_NETLIST) $@
endif

# extract each level's wires from its routes
ifeq ($(HIER_PARASITICS),extract)
$(HIER_WORK)/%.spef: $(HIER_WORK)/%.odb scripts/hier/parasitics.tcl scripts/hier/extract.tcl
	@echo "hier: extracting $*"
	@HIER_DB=$< HIER_SPEF=$@ HIER_PARASITICS=extract \
	  openroad -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/hier/parasitics.tcl \
	  > $(HIER_WORK)/$*.parasitics.log 2>&1 || { tail -5 $(HIER_WORK)/$*.parasitics.log; exit 1; }
else ifneq ($(filter-out placement given,$(HIER_PARASITICS)),)
$(error HIER_PARASITICS must be extract, placement or given, not $(HIER_PARASITICS))
endif

# time the flat design at each corner
HIER_FLAT_INPUTS := $(HIER_TILE_V) $(HIER_TOP_V) $(filter $(HIER_WORK)/%,$(HIER_TILE_SPEF) $(HIER_TOP_SPEF)) \
	$(wildcard $(HIER_GIVEN)) scripts/hier/flat.tcl scripts/hier/liberty.tcl
$(HIER_WORK)/flat/%/figures.txt: $(HIER_FLAT_INPUTS) | hier-given
	@echo "hier: flat session at the $* corner"
	@rm -f $@
	@mkdir -p $(@D)
	@{ HIER_CORNER=$* HIER_OUT=$(@D) HIER_TOP=$(HIER_TOP) HIER_TILE=$(HIER_TILE) \
	  HIER_TILE_NETLIST=$(HIER_TILE_V) HIER_TOP_NETLIST=$(HIER_TOP_V) \
	  HIER_TILE_SPEF=$(HIER_TILE_SPEF) HIER_TOP_SPEF=$(HIER_TOP_SPEF) HIER_SDC=$(HIER_SDC) \
	  HIER_PATHS=$(HIER_PATHS) HIER_VIOLATORS=$(HIER_VIOLATORS) \
	  sta -no_init -no_splash -threads $(HIER_THREADS) -exit scripts/hier/flat.tcl 2>&1; \
	  echo $$? > $(@D)/session.status; } | tee $(@D)/session.log | grep --line-buffered '^hier:' || true
	@test "$$(cat $(@D)/session.status)" = 0 || { grep -h 'rror' $(@D)/session.log | tail -5; rm -f $@; exit 1; }
	@test -s $@

HIER_FIGURES := $(HIER_WORK)/flat/slow/figures.txt $(HIER_WORK)/flat/fast/figures.txt
HIER_JUDGE = $(PYTHON) scripts/hier/judge.py $(if $(HIER_PENDING),--pending $(HIER_PENDING))

.PHONY: flat-timing clock-tree shares
flat-timing: $(HIER_FIGURES)
	@$(HIER_JUDGE) timing $(HIER_WORK)/flat/slow $(HIER_WORK)/flat/fast \
	  --parasitics $(HIER_PARASITICS) --paths $(HIER_PATHS) > $(HIER_WORK)/flat_timing.txt; \
	  status=$$?; cat $(HIER_WORK)/flat_timing.txt; exit $$status

clock-tree: $(HIER_FIGURES)
	@$(HIER_JUDGE) clock $(HIER_WORK)/flat/slow $(HIER_WORK)/flat/fast --clocks $(HIER_CLOCKS) \
	  > $(HIER_WORK)/clock_tree.txt; status=$$?; cat $(HIER_WORK)/clock_tree.txt; exit $$status

# count cells, gates and channels on the databases
# A .def database is read with these LEF files.
HIER_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HIER_LEFS ?= $(HIER_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HIER_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(HIER_WORK)/shares.txt: $(HIER_TILE_COPY) $(HIER_TOP_COPY) scripts/hier/shares.tcl
	@echo "hier: counting cells and channels"
	@rm -f $@
	@{ HIER_TILE_DB=$(HIER_TILE_COPY) HIER_TOP_DB=$(HIER_TOP_COPY) HIER_TILE=$(HIER_TILE) HIER_OUT=$@ \
	  HIER_LEFS='$(HIER_LEFS)' openroad -no_init -no_splash -threads 1 -exit scripts/hier/shares.tcl 2>&1; \
	  echo $$? > $(HIER_WORK)/shares.status; } | tee $(HIER_WORK)/shares.log | grep --line-buffered '^hier:' || true
	@test "$$(cat $(HIER_WORK)/shares.status)" = 0 || { grep -h 'rror' $(HIER_WORK)/shares.log | tail -5; rm -f $@; exit 1; }
	@test -s $@

shares: $(HIER_WORK)/shares.txt
	@$(HIER_JUDGE) shares $< > $(HIER_WORK)/shares_table.txt; \
	  status=$$?; cat $(HIER_WORK)/shares_table.txt; exit $$status

# write the self-test cases
HIER_CASE_DIR := $(HIER_DIR)/selftest/case
HIER_CASE_FILES := $(addprefix $(HIER_CASE_DIR)/,case_tile.v case_top.v case_tile.spef case_top.spef \
	case_top_bad.spef case.sdc case_tile.lef case_tile.def case_tile_bad.def case_top.def case_top_bad.def)
$(HIER_CASE_FILES) &: scripts/hier/selftest_case.py
	@$(PYTHON) $< $(HIER_CASE_DIR)

HIER_CASE_MAKE = $(MAKE) --no-print-directory -f $(HIER_MK) HIER_TOP=case_top HIER_TILE=case_tile \
	HIER_PENDING= HIER_DIR=$(HIER_DIR)/selftest
HIER_CASE_TIMING = $(HIER_CASE_MAKE) HIER_PARASITICS=given HIER_SDC=$(HIER_CASE_DIR)/case.sdc \
	HIER_TILE_NETLIST=$(HIER_CASE_DIR)/case_tile.v HIER_TOP_NETLIST=$(HIER_CASE_DIR)/case_top.v \
	HIER_TILE_SPEF=$(HIER_CASE_DIR)/case_tile.spef
HIER_CASE_GOOD_TIMING = $(HIER_CASE_TIMING) HIER_STAGE=good HIER_TOP_SPEF=$(HIER_CASE_DIR)/case_top.spef
HIER_CASE_BAD_TIMING = $(HIER_CASE_TIMING) HIER_STAGE=bad HIER_TOP_SPEF=$(HIER_CASE_DIR)/case_top_bad.spef
HIER_CASE_SHARES = $(HIER_CASE_MAKE) HIER_LEFS='$(HIER_LEFS) $(HIER_CASE_DIR)/case_tile.lef'
HIER_CASE_GOOD_SHARES = $(HIER_CASE_SHARES) HIER_STAGE=good-shares \
	HIER_TILE_DB=$(HIER_CASE_DIR)/case_tile.def HIER_TOP_DB=$(HIER_CASE_DIR)/case_top.def
HIER_CASE_BAD_SHARES = $(HIER_CASE_SHARES) HIER_STAGE=bad-shares \
	HIER_TILE_DB=$(HIER_CASE_DIR)/case_tile_bad.def HIER_TOP_DB=$(HIER_CASE_DIR)/case_top_bad.def

# run a check on a case and require a verdict
# $(1) case command, $(2) target, $(3) log, $(4) expected status, pass or fail
hier_case = echo "selftest: $(2) on $(notdir $(3))"; \
	if $(1) $(2) > $(3) 2>&1; then status=pass; else status=fail; fi; cat $(3); \
	test $$status = $(4) || { echo "selftest: FAIL, $(2) should $(4) on $(notdir $(3))"; exit 1; }

.PHONY: flat-timing-selftest clock-tree-selftest shares-selftest hier-selftest
hier-selftest: flat-timing-selftest clock-tree-selftest shares-selftest

# The bad case loads the link into tile 2 with 5 kohm and 400 fF, so the path from tile 1
# through the top fails setup and must be named with the partitions it crosses.
flat-timing-selftest: $(HIER_CASE_FILES)
	@$(call hier_case,$(HIER_CASE_GOOD_TIMING),flat-timing,$(HIER_DIR)/selftest/flat_timing_good.log,pass)
	@$(call hier_case,$(HIER_CASE_BAD_TIMING),flat-timing,$(HIER_DIR)/selftest/flat_timing_bad.log,fail)
	@grep -q '^  setup WNS at SS .*FAIL$$' $(HIER_DIR)/selftest/flat_timing_bad.log || \
	  { echo "selftest: FAIL, setup at SS was not failed"; exit 1; }
	@grep -q 'u_tile_1/.* -> u_tile_2/.*(u_tile_1 > top > u_tile_2)' $(HIER_DIR)/selftest/flat_timing_bad.log || \
	  { echo "selftest: FAIL, the path from tile 1 to tile 2 was not named"; exit 1; }
	@echo "selftest: PASS, flat timing passed the good case and failed the bad one on the path from tile to tile"

# The bad case delays the clock pin of tile 3 by about 200 ps, against its neighbour.
# Both cases hold a clock gate whose clock pin sits four buffers above the flop that
# drives its enable. That pair must show over 100 ps with the gates and stay out of the
# judged skew.
clock-tree-selftest: $(HIER_CASE_FILES)
	@$(call hier_case,$(HIER_CASE_GOOD_TIMING),clock-tree,$(HIER_DIR)/selftest/clock_tree_good.log,pass)
	@grep -Eq '^  clk setup skew with clock gates at SS +[1-9][0-9]{2,}\.[0-9] ps' \
	  $(HIER_DIR)/selftest/clock_tree_good.log || \
	  { echo "selftest: FAIL, the early clock gate pin did not show in the skew with gates"; exit 1; }
	@grep -q 'setup skew pair with gates: u_enable_flop/CLK u_deep_gate/CLK' \
	  $(HIER_DIR)/selftest/clock_tree_good.log || \
	  { echo "selftest: FAIL, the skew with gates did not name the early clock gate"; exit 1; }
	@$(call hier_case,$(HIER_CASE_BAD_TIMING),clock-tree,$(HIER_DIR)/selftest/clock_tree_bad.log,fail)
	@grep -q '^  clk setup skew at SS .*FAIL$$' $(HIER_DIR)/selftest/clock_tree_bad.log || \
	  { echo "selftest: FAIL, the skew at SS was not failed"; exit 1; }
	@echo "selftest: PASS, the clock check passed the early clock gate and failed the late tile clock"

# The bad case has an SLVT chain, six ungated flops a tile, twice the tile rows and wide
# channels, and each must be failed.
shares-selftest: $(HIER_CASE_FILES)
	@$(call hier_case,$(HIER_CASE_GOOD_SHARES),shares,$(HIER_DIR)/selftest/shares_good.log,pass)
	@$(call hier_case,$(HIER_CASE_BAD_SHARES),shares,$(HIER_DIR)/selftest/shares_bad.log,fail)
	@for item in 'SLVT share, tile' 'gated flops, whole router' 'tile utilization' \
	  'channel between tiles'; do \
	  grep -q "^  $$item .*FAIL$$" $(HIER_DIR)/selftest/shares_bad.log || \
	    { echo "selftest: FAIL, $$item was not failed"; exit 1; }; \
	done
	@echo "selftest: PASS, the share check passed the good case and failed each fault of the bad one"
