# =============================================================================
# tests.mk : own simulation checks beside the sign-off bench
# =============================================================================

# The kit's cell models cover the clock gate and the reset bypass cells in
# the RTL
KIT_CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
MACRO_MODELS    := $(wildcard tb/macros/*.sv)
TEST_SOURCES    := $(RTL_snoop_top) $(MACRO_MODELS) $(KIT_CELL_MODELS) tb/snoop_ref_pkg.sv

.PHONY: bus-latency xprop handshake-reset

# Two cycles each way between the top's bus registers and every slice
bus-latency:
	@mkdir -p build/tests
	$(SIMULATE) $(TEST_SOURCES) tests/bus_latency_tb.sv --top bus_latency_tb --seed 1 \
	  | tee build/tests/bus_latency.log
	@grep -q '^BUS LATENCY PASS' build/tests/bus_latency.log

# Four-state reset: no control output unknown after either reset
xprop:
	@mkdir -p build/tests
	$(SIMULATE) $(TEST_SOURCES) tests/xprop/xprop_tb.sv --top xprop_tb --seed 1 \
	  | tee build/tests/xprop.log
	@grep -q '^XPROP PASS' build/tests/xprop.log

# AHB reset released at every clk offset around link readiness, with a write
# to SCRATCH, ECC_INJECT or ERR_STATUS held in its address phase
handshake-reset:
	@mkdir -p build/tests
	$(SIMULATE) $(TEST_SOURCES) tests/handshake/handshake_reset_tb.sv --top handshake_reset_tb --seed 1 \
	  | tee build/tests/handshake_reset.log
	@grep -q '^HANDSHAKE RESET PASS' build/tests/handshake_reset.log

# =============================================================================
# Scan shift
# =============================================================================

# Every chain of both levels is flushed at gate level. The netlists and chain
# maps are copied as they stand, so a scan run never starts a layout stage.
SCAN_STAGE         ?= final
SCAN_SEED          ?= 1
SCAN_DIR           := build/scan_shift
SCAN_SLICE_NETLIST ?= build/snoop_slice/layout/$(SCAN_STAGE).v
SCAN_TOP_NETLIST   ?= build/snoop_top/layout/$(SCAN_STAGE).v
SCAN_SLICE_CHAINS  ?= build/snoop_slice/layout/scan_chains.txt
SCAN_TOP_CHAINS    ?= build/snoop_top/layout/scan_chains.txt

SCAN_MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(wildcard $(SCAN_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(SCAN_MODEL_DIR)/empty.v
SCAN_BENCH       := tests/scan/scan_shift_check.sv

# The cell models run without their timing, which the tool include selects
SCAN_SIMULATE = $(or $(GATE_SIMULATE),$(error GATE_SIMULATE is not set: include the tool settings first))

# $(call scan_shift_run,LEVEL,NETLISTS,TESTBENCH)
define scan_shift_run
	$(SCAN_SIMULATE) $(SCAN_CELL_MODELS) $(SCAN_DIR)/$(1)/threshold_models.v $(MACRO_MODELS) $(2) \
	  $(SCAN_DIR)/$(1)/scan_chains_pkg.sv $(SCAN_BENCH) tests/scan/$(3).sv --top $(3) --seed $(SCAN_SEED) \
	  | tee $(SCAN_DIR)/$(1)/sim.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log
endef

.PHONY: scan-shift scan-shift-snoop_slice scan-shift-snoop_top

scan-shift-snoop_slice:
	@mkdir -p $(SCAN_DIR)/snoop_slice
	cp $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/snoop_slice/snoop_slice.v
	cp $(SCAN_SLICE_CHAINS) $(SCAN_DIR)/snoop_slice/slice_chains.txt
	python3 tests/scan/scan_chains.py --level snoop_slice --models $(SCAN_CELL_MODELS) \
	  --netlist $(SCAN_DIR)/snoop_slice/snoop_slice.v --chains $(SCAN_DIR)/snoop_slice/slice_chains.txt \
	  --out $(SCAN_DIR)/snoop_slice
	$(call scan_shift_run,snoop_slice,$(SCAN_DIR)/snoop_slice/snoop_slice.v,scan_shift_slice_tb)

# Chains 0-3 run through the top's own segment and then the four slices in
# series, and chain 4 through the hclk segment and the slices' feedthroughs
scan-shift-snoop_top:
	@mkdir -p $(SCAN_DIR)/snoop_top
	cp $(SCAN_TOP_NETLIST) $(SCAN_DIR)/snoop_top/snoop_top.v
	cp $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/snoop_top/snoop_slice.v
	cp $(SCAN_TOP_CHAINS) $(SCAN_DIR)/snoop_top/top_chains.txt
	cp $(SCAN_SLICE_CHAINS) $(SCAN_DIR)/snoop_top/slice_chains.txt
	python3 tests/scan/scan_chains.py --level snoop_top --models $(SCAN_CELL_MODELS) \
	  --netlist $(SCAN_DIR)/snoop_top/snoop_top.v --chains $(SCAN_DIR)/snoop_top/top_chains.txt \
	  --slice-netlist $(SCAN_DIR)/snoop_top/snoop_slice.v --slice-chains $(SCAN_DIR)/snoop_top/slice_chains.txt \
	  --out $(SCAN_DIR)/snoop_top
	$(call scan_shift_run,snoop_top,$(SCAN_DIR)/snoop_top/snoop_slice.v $(SCAN_DIR)/snoop_top/snoop_top.v,scan_shift_top_tb)

scan-shift: scan-shift-snoop_slice scan-shift-snoop_top

# =============================================================================
# Held registers
# =============================================================================

# Every held register and narrowed clock enable is checked against a
# reference register that loads whenever the ungated one would, on the locked
# bench's runs, at RTL and on both routed netlists. A run fails on a check that
# fires, and the target on a check that is never read with a new value.
HELD_DIR            := build/held_check
HELD_SLICE_NETLIST  ?= build/snoop_slice/layout/final.v
HELD_TOP_NETLIST    ?= build/snoop_top/layout/final.v
HELD_TESTS          ?= spread shared ecc credits scrub_update
HELD_FAULTS         := $(sort $(wildcard tests/faults/*.patch))
HELD_CHECKS         := tests/assertions/held_register.sv tests/assertions/held_lanes.sv tests/assertions/held_table.sv \
                       tests/assertions/held_idle.sv
HELD_RTL_BINDS      := tests/assertions/held_binds.sv
HELD_NETLIST_BINDS  := $(HELD_DIR)/netlist/held_binds_netlist.sv
HELD_NETLIST_MODELS := $(HELD_DIR)/netlist/threshold_models.v

HELD_RUN = python3 tests/assertions/held_check.py --top snoop_tb --names $(HELD_RTL_BINDS)

.PHONY: held-check held-check-rtl held-check-netlist held-faults

held-check-rtl:
	@rm -rf $(HELD_DIR)/rtl && mkdir -p $(HELD_DIR)/rtl
	@$(HELD_RUN) --simulate '$(BENCH_SIMULATE)' --out $(HELD_DIR)/rtl --label rtl \
	  $(addprefix --test +test=,$(HELD_TESTS)) \
	  $(TEST_SOURCES) tb/snoop_tb.sv $(HELD_CHECKS) $(HELD_RTL_BINDS) | tee $(HELD_DIR)/rtl/report.txt

# Register names in the netlists are taken from their flip-flops, and a
# register that is not found stops the check
held-check-netlist: $(HELD_SLICE_NETLIST) $(HELD_TOP_NETLIST)
	@rm -rf $(HELD_DIR)/netlist && mkdir -p $(HELD_DIR)/netlist
	@python3 tests/assertions/held_taps.py --template tests/assertions/held_binds_netlist.sv \
	  --out $(HELD_NETLIST_BINDS) --models $(SCAN_CELL_MODELS) --threshold-models $(HELD_NETLIST_MODELS) \
	  $(HELD_SLICE_NETLIST) $(HELD_TOP_NETLIST) | tee $(HELD_DIR)/netlist/taps.txt
	@$(HELD_RUN) --simulate '$(GATE_SIMULATE)' --out $(HELD_DIR)/netlist --label netlist \
	  $(addprefix --test +test=,$(HELD_TESTS)) \
	  $(SCAN_CELL_MODELS) $(HELD_NETLIST_MODELS) $(MACRO_MODELS) $(HELD_SLICE_NETLIST) $(HELD_TOP_NETLIST) \
	  tb/snoop_ref_pkg.sv tb/snoop_tb.sv $(HELD_CHECKS) $(HELD_NETLIST_BINDS) | tee $(HELD_DIR)/netlist/report.txt

held-check: held-check-rtl held-check-netlist

# Each patch in tests/faults narrows or delays one enable in a copy of the
# RTL, and must make the check that it names fire
held-faults:
	@rm -rf $(HELD_DIR)/faults && mkdir -p $(HELD_DIR)/faults
	@$(HELD_RUN) --simulate '$(BENCH_SIMULATE)' --out $(HELD_DIR)/faults \
	  $(addprefix --fault ,$(HELD_FAULTS)) \
	  $(TEST_SOURCES) tb/snoop_tb.sv $(HELD_CHECKS) $(HELD_RTL_BINDS) | tee $(HELD_DIR)/faults/report.txt
