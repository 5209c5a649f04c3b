# Power at TT and injection queue activity

PYTHON ?= python3
POWER_DIR ?= build/power
POWER_TOP_NETLIST ?= build/flow/tunja_rtr/final.v
POWER_TILE_NETLIST ?= build/flow/port_tile/final.v
POWER_TOP_ODB ?= build/flow/tunja_rtr/final.odb
POWER_TILE_ODB ?= build/flow/port_tile/final.odb
POWER_PARASITICS ?= extracted
POWER_TOP_PARASITICS ?= $(POWER_PARASITICS)
POWER_TILE_PARASITICS ?= $(POWER_PARASITICS)
POWER_CLOCKS ?= $(if $(filter placement,$(POWER_TOP_PARASITICS) $(POWER_TILE_PARASITICS)),ideal,propagated)
POWER_CYCLES ?= 0
POWER_JOBS ?= 3

POWER_RUNS := idle partial workload
POWER_RTL := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
POWER_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
POWER_BENCH := tb/tunja_tb_pkg.sv tb/tunja_tb_link.sv tb/tunja_tb_local.sv tb/tunja_tb_apb.sv \
	tb/tunja_rtr_tb.sv
POWER_VERILATOR := verilator --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_JOBS)

# A shortened window ends the netlist run with it, and the notes are compared up to there.
POWER_STOP := $(if $(filter-out 0,$(POWER_CYCLES)),+stop_after_window)

.PHONY: power queue-idle power-selftest

# keep every log and activity file of a run for inspection, but no half-written one
.SECONDARY:
.DELETE_ON_ERROR:

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/report/$(run).power.rpt)
	@echo "power: judging the three runs"
	$(PYTHON) scripts/power/power_check.py instances $(POWER_DIR)/report/workload.instances.rpt \
	  $(POWER_DIR)/report/workload.power.rpt $(POWER_DIR)/workload_instances.tsv
	$(PYTHON) scripts/power/power_check.py power $(POWER_DIR)/report --gate $(POWER_DIR)/gate \
	  --summary $(POWER_DIR)/power.csv --report $(POWER_DIR)/power.rpt --breakdown $(POWER_DIR)/breakdown.csv \
	  --databases "top $(POWER_TOP_ODB), tile $(POWER_TILE_ODB)" \
	  --parasitics "top $(POWER_TOP_PARASITICS), tile $(POWER_TILE_PARASITICS)" --clocks $(POWER_CLOCKS)

queue-idle: $(POWER_DIR)/rtl/idle.log
	@echo "power: judging the queue macros in the idle run"
	$(PYTHON) scripts/power/power_check.py queue $<

power-selftest:
	@echo "power: self-test of the checks"
	$(PYTHON) scripts/power/selftest.py $(POWER_DIR)/selftest

# RTL bench with the queue probes

$(POWER_DIR)/rtl/obj/queue_bench: $(POWER_RTL) $(POWER_MODELS) $(POWER_BENCH) scripts/power/queue_bench.sv \
	  scripts/power/cell_models.py
	@echo "power: building the RTL bench"
	mkdir -p $(POWER_DIR)/rtl
	$(PYTHON) scripts/power/cell_models.py $(POWER_DIR)/rtl/cells.v rtl/rtr_clock_gate.sv
	$(POWER_VERILATOR) --binary --top-module queue_bench -Mdir $(POWER_DIR)/rtl/obj -o queue_bench \
	  $(POWER_RTL) $(POWER_MODELS) $(POWER_DIR)/rtl/cells.v $(POWER_BENCH) scripts/power/queue_bench.sv \
	  > $(POWER_DIR)/rtl/build.log 2>&1 || { tail -20 $(POWER_DIR)/rtl/build.log; exit 1; }

$(POWER_DIR)/rtl/%.log: $(POWER_DIR)/rtl/obj/queue_bench
	@echo "power: RTL run $*"
	$< +test=$* > $@.part 2>&1
	grep -q "^BENCH PASS" $@.part || { echo "power: the RTL run $* failed, see $@.part"; exit 1; }
	mv $@.part $@

# netlists and databases, copied so that a flow run can't change them under the analysis
# The copies are checked on every call and replaced only when their source differs.

POWER_INPUTS := top.v=$(POWER_TOP_NETLIST) tile.v=$(POWER_TILE_NETLIST) top.odb=$(POWER_TOP_ODB) \
	tile.odb=$(POWER_TILE_ODB)
power_source = $(patsubst $(1)=%,%,$(filter $(1)=%,$(POWER_INPUTS)))

$(addprefix $(POWER_DIR)/inputs/,top.v tile.v top.odb tile.odb): power-force
	@test -f $(call power_source,$(notdir $@)) || \
	  { echo "power: $(call power_source,$(notdir $@)) is missing (see the POWER_* paths)"; exit 1; }
	@mkdir -p $(dir $@)
	@cmp -s $(call power_source,$(notdir $@)) $@ || \
	  { echo "power: copying $(call power_source,$(notdir $@))"; cp $(call power_source,$(notdir $@)) $@; }

.PHONY: power-force
power-force:

# Runs are repeated when the window's length changes, extractions when their mode does.
$(POWER_DIR)/gate/cycles.txt $(POWER_DIR)/spef/parasitics.txt: power-force
	@mkdir -p $(dir $@)
	@echo "$(if $(findstring cycles,$@),$(POWER_CYCLES),$(POWER_TOP_PARASITICS) $(POWER_TILE_PARASITICS) $(POWER_CLOCKS))" \
	  > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# netlist simulation with activity files

$(POWER_DIR)/gate/obj/Vpower: $(POWER_DIR)/inputs/top.v $(POWER_DIR)/inputs/tile.v $(POWER_MODELS) \
	  $(POWER_BENCH) scripts/power/power_main.cpp scripts/power/power.vlt scripts/power/cell_models.py
	@echo "power: building the netlist bench"
	mkdir -p $(POWER_DIR)/gate
	$(PYTHON) scripts/power/cell_models.py $(POWER_DIR)/gate/cells.v $(POWER_DIR)/inputs/tile.v \
	  $(POWER_DIR)/inputs/top.v
	line=$$(grep -n '^\s*tunja_rtr\s\+dut\b' tb/tunja_rtr_tb.sv | cut -d: -f1) && test -n "$$line" || \
	  { echo "power: no dut instance found in tb/tunja_rtr_tb.sv"; exit 1; } && \
	  { cat scripts/power/power.vlt; echo "tracing_on -file \"tb/tunja_rtr_tb.sv\" -lines $$line"; } \
	  > $(POWER_DIR)/gate/power.vlt
	$(POWER_VERILATOR) --cc --exe --build --trace-saif --trace-underscore --top-module tunja_rtr_tb \
	  --prefix Vpower -Mdir $(POWER_DIR)/gate/obj $(POWER_DIR)/gate/power.vlt rtl/rtr_pkg.sv \
	  $(POWER_DIR)/gate/cells.v $(POWER_MODELS) $(POWER_DIR)/inputs/tile.v $(POWER_DIR)/inputs/top.v \
	  $(POWER_BENCH) scripts/power/power_main.cpp \
	  > $(POWER_DIR)/gate/build.log 2>&1 || { tail -20 $(POWER_DIR)/gate/build.log; exit 1; }

$(POWER_DIR)/gate/%.saif: $(POWER_DIR)/gate/obj/Vpower $(POWER_DIR)/rtl/%.log $(POWER_DIR)/gate/cycles.txt \
	  scripts/power/saif_window.py scripts/power/power_check.py
	@echo "power: netlist run $*"
	window="$$($(PYTHON) scripts/power/power_check.py window $* $(POWER_DIR)/rtl/$*.log \
	  --limit $(POWER_CYCLES))" && echo "power: $$window" && \
	$< +test=$* $$window +saif=$(POWER_DIR)/gate/$* +saif_scope=tunja_rtr_tb.dut $(POWER_STOP) \
	  > $(POWER_DIR)/gate/$*.log 2>&1 || { tail -5 $(POWER_DIR)/gate/$*.log; exit 1; }
	$(PYTHON) scripts/power/power_check.py notes $* $(POWER_DIR)/gate/$*.log $(POWER_DIR)/rtl/$*.log
	$(PYTHON) scripts/power/saif_window.py $(POWER_DIR)/gate/$*.start.saif $(POWER_DIR)/gate/$*.window.saif \
	  --scope tunja_rtr_tb/dut --clock clk --period 1000 --out $@
	rm $(POWER_DIR)/gate/$*.start.saif $(POWER_DIR)/gate/$*.window.saif

# parasitics

$(POWER_DIR)/spef/%.spef: $(POWER_DIR)/inputs/%.odb $(POWER_DIR)/spef/parasitics.txt scripts/power/extract.tcl
	@echo "power: parasitics of $* ($(POWER_$(if $(filter top,$*),TOP,TILE)_PARASITICS))"
	mkdir -p $(POWER_DIR)/spef
	POWER_ODB=$< POWER_SPEF=$@ POWER_PARASITICS=$(POWER_$(if $(filter top,$*),TOP,TILE)_PARASITICS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power/extract.tcl \
	  > $(POWER_DIR)/spef/$*.log 2>&1 || { tail -5 $(POWER_DIR)/spef/$*.log; exit 1; }

# power of each run

$(POWER_DIR)/report/%.power.rpt: $(POWER_DIR)/gate/%.saif $(POWER_DIR)/spef/top.spef \
	  $(POWER_DIR)/spef/tile.spef scripts/power/power.tcl
	@echo "power: power of $*"
	mkdir -p $(POWER_DIR)/report
	POWER_RUN=$* POWER_OUT=$(POWER_DIR)/report POWER_SAIF=$< POWER_SCOPE=tunja_rtr_tb/dut \
	  POWER_TOP_NETLIST=$(POWER_DIR)/inputs/top.v POWER_TILE_NETLIST=$(POWER_DIR)/inputs/tile.v \
	  POWER_TOP_SPEF=$(POWER_DIR)/spef/top.spef POWER_TILE_SPEF=$(POWER_DIR)/spef/tile.spef \
	  POWER_CLOCKS=$(POWER_CLOCKS) \
	  sta -no_init -no_splash -threads 1 -exit scripts/power/power.tcl \
	  > $(POWER_DIR)/report/$*.log 2>&1 || { tail -5 $(POWER_DIR)/report/$*.log; exit 1; }
