# =============================================================================
# power.mk : power breakdown of both routed levels
# =============================================================================

# The routed databases are read where they stand and never rebuilt here, so
# that POWER_INPUT can name another build folder
POWER_INPUT      ?= build
POWER_DIR        ?= build/power
POWER_WORKLOADS  ?= spread shared latency
POWER_SCOPE      ?= snoop_tb/dut
POWER_SEED       ?= 1
POWER_MIN_PINS   := 90

POWER_TOP_V       = $(POWER_INPUT)/snoop_top/layout/final.v
POWER_TOP_SPEF    = $(POWER_INPUT)/snoop_top/layout/final.spef
POWER_SLICE_V     = $(POWER_INPUT)/snoop_slice/layout/final.v
POWER_SLICE_SPEF  = $(POWER_INPUT)/snoop_slice/layout/final.spef
POWER_DATABASES   = $(POWER_TOP_V) $(POWER_TOP_SPEF) $(POWER_SLICE_V) $(POWER_SLICE_SPEF)

# The link clock's period of the design description
POWER_PERIOD_NS := $(shell python3 -c 'import json, sys; \
  print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' \
  designs/snoop_top.json)

# The scan shift test's cell models, without timing
POWER_SIMULATE = $(or $(GATE_SIMULATE),$(error GATE_SIMULATE is not set: include the tool settings first))
POWER_SOURCES  = $(SCAN_CELL_MODELS) $(POWER_DIR)/threshold_models.v $(MACRO_MODELS) \
                 $(POWER_SLICE_V) $(POWER_TOP_V) tb/snoop_ref_pkg.sv tb/snoop_tb.sv tests/power/power_dump.sv

# $(call power_measure,VCD,FOLDER) runs the timer on one dump
power_measure = POWER_TOP_V=$(POWER_TOP_V) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_SLICE_V=$(POWER_SLICE_V) POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) \
  POWER_SDC=constraints/snoop_top.sdc POWER_VCD=$(1) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_MIN_PINS=$(POWER_MIN_PINS) POWER_OUT=$(2) \
  $(LAYOUT) scripts/power_measure.tcl > $(2)/measure.log 2>&1 \
  || { grep -h 'FAIL' $(2)/measure.log || tail -n 5 $(2)/measure.log; \
       echo "POWER BREAKDOWN FAIL: the timer's session of $(1) failed"; exit 1; }

# The throughput window is cut from this workload's dump and measured apart
POWER_WINDOW_WORKLOAD := spread

# $(call power_window,WORKLOAD)
define power_window
	@python3 -B scripts/power_window.py --vcd $(POWER_DIR)/$(1)/activity.vcd --out $(POWER_DIR)/$(1)/window
	@echo "Power: test=$(1) throughput window in the timer"
	@$(call power_measure,$(POWER_DIR)/$(1)/window/window.vcd,$(POWER_DIR)/$(1)/window)
	@grep '^power:' $(POWER_DIR)/$(1)/window/measure.log

endef

# $(call power_workload,WORKLOAD)
define power_workload
	@mkdir -p $(POWER_DIR)/$(1)
	@echo "Power: test=$(1) at gate level"
	@$(POWER_SIMULATE) $(POWER_SOURCES) --top snoop_tb --top power_dump --seed $(POWER_SEED) \
	  +test=$(1) +period_ns=$(POWER_PERIOD_NS) +activity=$(POWER_DIR)/$(1)/activity.vcd \
	  > $(POWER_DIR)/$(1)/sim.log 2>&1 \
	  && grep -q '^BENCH PASS' $(POWER_DIR)/$(1)/sim.log \
	  || { tail -n 5 $(POWER_DIR)/$(1)/sim.log; echo "POWER BREAKDOWN FAIL: test=$(1) did not pass at gate level"; exit 1; }
	@echo "Power: test=$(1) in the timer"
	@$(call power_measure,$(POWER_DIR)/$(1)/activity.vcd,$(POWER_DIR)/$(1))
	@grep '^power:' $(POWER_DIR)/$(1)/measure.log
$(if $(filter $(1),$(POWER_WINDOW_WORKLOAD)),$(call power_window,$(1)))
endef

# Figures of the base release that the breakdown is compared with
POWER_BASE     ?= runs/057-power-base.tsv
POWER_BASE_RUN ?= 057

# Databases, simulation and the timer, shared by both targets
define power_tables
	@test -n "$(filter $(POWER_WINDOW_WORKLOAD),$(POWER_WORKLOADS))" \
	  || { echo "POWER BREAKDOWN FAIL: test=$(POWER_WINDOW_WORKLOAD) is not among the workloads"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@for file in $(POWER_DATABASES); do \
	  test -s $$file || { echo "POWER BREAKDOWN FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@python3 -B -c 'import sys; sys.path.insert(0, "tests/scan"); import scan_chains as chains; \
	  chains.write_threshold_models(chains.read_cell_models(sys.argv[2:]), sys.argv[1])' \
	  $(POWER_DIR)/threshold_models.v $(SCAN_CELL_MODELS)
	$(foreach workload,$(POWER_WORKLOADS),$(call power_workload,$(workload)))
endef

POWER_REPORT = python3 -B scripts/power_breakdown.py --slice-netlist $(POWER_SLICE_V) --top-netlist $(POWER_TOP_V) \
  --limits signoff/snoop_slice.limits.toml signoff/snoop_top.limits.toml \
  --measure $(POWER_DIR) --workloads $(POWER_WORKLOADS) --period-ns $(POWER_PERIOD_NS) \
  --inputs $(POWER_DATABASES) --out $(POWER_DIR) --window $(POWER_DIR)/$(POWER_WINDOW_WORKLOAD)/window \
  --census-workload $(POWER_WINDOW_WORKLOAD) --base $(POWER_BASE) --signoff-build $(POWER_INPUT)

.PHONY: power-breakdown power-target power-base

# The recovery's goals are judged on every breakdown
power-breakdown:
	$(power_tables)
	@$(POWER_REPORT)
	@python3 -B scripts/power_target.py $(POWER_DIR)/breakdown.tsv

power-target:
	@python3 -B scripts/power_target.py $(POWER_DIR)/breakdown.tsv

# The base file is written from a breakdown of the base's own databases,
# for example POWER_INPUT=<base build> POWER_DIR=<folder of its own>
power-base:
	$(power_tables)
	@$(POWER_REPORT) --write-base --run $(POWER_BASE_RUN)
