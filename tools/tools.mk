# =============================================================================
# tools.mk : commands and options of the implementation tools
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBS  = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                 $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
macro_libs   = $(foreach macro,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(macro).lib)

# Versions go into the content stamps, so a new tool release redoes its stages
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,BLOCK)
synthesize = gatesyn tools/synth.tcl block=$(1) \
  macro_libs='$(call macro_libs,$(1))' block_libs='$(BLOCK_LIBS_$(1))' \
  boxes='$(BOXES_$(1))' resets='$(RESETS_$(1))' keep='$(KEEP_$(1))' $(RTL_$(1))

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# =============================================================================
# Place and route
# =============================================================================

# $(LAYOUT) SCRIPT runs one layout script to its end
LAYOUT := laypnr -no_init -no_splash -exit -threads 4

# The tree builder spends skew on timing unless it is bounded (ps)
CTS_OPTIONS := -max_skew 30

# =============================================================================
# Simulation
# =============================================================================

# $(SIMULATE) FILES --top TOP --seed N +PLUSARGS compiles and runs at once
SIMULATE := poppy sim

# Bench runs of the RTL that follow one another keep to four threads
BENCH_SIMULATE := $(SIMULATE) --threads 4 --build-threads 4

# Gate-level netlists run on the kit's cell models without their timing
GATE_SIMULATE := $(SIMULATE) -nospecify --threads 4 --build-threads 4

# =============================================================================
# Equivalence
# =============================================================================

# $(call prove,BLOCK,NETLIST,CONSTANTS,REMOVED_PORTS,OPEN_BOX_PINS)
prove = tclsh tools/eqcheck/prepare.tcl top=$(1) netlist=$(2) \
  work=build/$(1)/eqcheck stages=build/$(1)/synth/stages \
  libs='$(KIT_SS_LIBS) $(call macro_libs,$(1))' boxes='$(BOXES_$(1))' \
  clocks='$(CLOCKS_$(1))' resets='$(RESETS_$(1))' constants='$(3)' remove_ports='$(4)' \
  open_pins='$(5)' $(RTL_$(1)) \
  && cd "$$(realpath build/$(1)/eqcheck)" && eqcheck --config job.yaml

EQUIV_SCRIPTS := tools/eqcheck/prepare.tcl tools/eqcheck/job.yaml.in tools/tools.mk
