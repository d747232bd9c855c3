# ============================================================================
# bus_plan.mk : bus plan table from both routed levels
# ============================================================================

# $(LAYOUT) comes from the tool include
BUS_PLAN_DIR := build/bus_plan
BUS_PLAN_RUN ?= current

# The routed databases are read as they stand and are no prerequisites, so
# that the report never starts a rebuild of either level. The script fails
# on a missing one.
.PHONY: bus-plan
bus-plan:
	$(if $(LAYOUT),,$(error LAYOUT is not set: include the tool settings first))
	@mkdir -p $(BUS_PLAN_DIR)
	@for step in timing slice top; do \
	  BUS_STEP=$$step BUS_OUT=$(BUS_PLAN_DIR) BUS_RUN='$(BUS_PLAN_RUN)' \
	    $(LAYOUT) scripts/bus_report.tcl > $(BUS_PLAN_DIR)/$$step.log 2>&1 \
	    || { tail -n 20 $(BUS_PLAN_DIR)/$$step.log; echo "BUS PLAN FAIL: step $$step"; exit 1; }; \
	done
	@grep '^BUS PLAN' $(BUS_PLAN_DIR)/top.log
