# Static IR drop at 1.25 times full-load power

IR_DIR := build/ir
IR_TOP_DB ?= build/flow/tunja_rtr/final.odb
IR_TILE_DB ?= build/flow/port_tile/final.odb
IR_POWER ?= build/power/workload_instances.tsv
IR_ACCESS ?= build/power/register_file_access.tsv
IR_ACTIVITY ?= build/power/gate/workload.saif
IR_ARGS = --top-db $(IR_TOP_DB) --tile-db $(IR_TILE_DB) --power $(IR_POWER) --access $(IR_ACCESS) --threads 2

# count the register file accesses in the window of the full-load power run
build/power/register_file_access.tsv: $(IR_ACTIVITY) build/power/inputs/top.v scripts/power/register_file_access.py
	python3 scripts/power/register_file_access.py $(IR_ACTIVITY) $(IR_ACTIVITY:.saif=.log) build/power/inputs/top.v \
	  --out $@ --report $(@:.tsv=.rpt)

.PHONY: ir ir-selftest
ir: $(IR_ACCESS)
	@mkdir -p $(IR_DIR)
	@{ python3 scripts/ir/ir.py $(IR_ARGS) --out $(IR_DIR); echo $$? > $(IR_DIR)/ir.status; } 2>&1 | tee $(IR_DIR)/ir.log
	@exit $$(cat $(IR_DIR)/ir.status)

# The check must fail on a single far bump and on a grid with the tile's M7 straps removed.
ir-selftest:
	@mkdir -p $(IR_DIR)/selftest
	@{ python3 scripts/ir/selftest.py $(IR_ARGS) --out $(IR_DIR)/selftest; echo $$? > $(IR_DIR)/selftest.status; } 2>&1 \
	  | tee $(IR_DIR)/selftest.log
	@exit $$(cat $(IR_DIR)/selftest.status)
