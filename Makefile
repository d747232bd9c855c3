# =============================================================================
# Makefile : build, checks and sign-off of the snoop-invalidate responder
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

BLOCKS := snoop_slice snoop_top

# =============================================================================
# Design
# =============================================================================

# The file lists live in the design descriptions only
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

RTL_snoop_slice    := $(call design_files,snoop_slice)
RTL_snoop_top      := $(call design_files,snoop_top)

MACROS_snoop_slice := fakeram7_128x64
MACROS_snoop_top   := fakeregfile_64x64 fakeregfile_128x64
BOXES_snoop_top    := snoop_slice
RESETS_snoop_slice := rst_n
RESETS_snoop_top   := rst_n hresetn
CLOCKS_snoop_slice := clk

# Instances that synthesis keeps as written
KEEP_snoop_top     := u_link_reset_sync u_ahb_reset_sync
CLOCKS_snoop_top   := clk hclk

# The top is synthesized against the slice's slow timing view, so the slice
# is laid out and its views are written first
BLOCK_LIBS_snoop_top := build/snoop_slice/layout/snoop_slice_slow.lib

# Stage whose netlist and DEF are checked before routing
CI_STAGE_snoop_slice ?= 2_place

# Own checks that make signoff runs beside the sign-off command
OWN_CHECKS := bus-latency xprop handshake-reset slvt-share check-routed check-spares flat-timing scan-shift view-check power-breakdown held-check

include tools/tools.mk
include flow/flow.mk
include flow/bus_plan.mk
include $(wildcard model/model.mk)
include tests/tests.mk
include scripts/power.mk

# =============================================================================
# Content stamps
# =============================================================================

# A stamp is rewritten only when the hash of its inputs changes, so stages
# are redone on new content and never on a new file date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Synthesis and checks of each level
# =============================================================================

define level_rules
build/$(1)/synth/inputs.sha: $$(RTL_$(1)) constraints/$(1).sdc designs/$(1).json $$(SYNTH_SCRIPTS) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call content_stamp,$$(BLOCK_LIBS_$(1)))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	@echo "Synthesis of $(1)"
	@$$(call synthesize,$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	@tail -n 2 build/$(1)/synth/report.txt

.PHONY: synth-$(1) equiv-synth-$(1) bench-$(1) signoff-$(1)
synth-$(1): build/$(1)/synth/$(1).v

equiv-synth-$(1): build/$(1)/synth/$(1).v
	@$$(call prove,$(1),$$<,,)

bench-$(1):
	signoff run -j 4 signoff/$(1).toml --only lock,design,bench,coverage,mutants

signoff-$(1): build/$(1)/layout/final.def build/$(1)/layout/$(1).gds build/$(1)/synth/$(1).v
	signoff run -j 4 $$(SIGNOFF_FLAGS) signoff/$(1).toml
endef

$(foreach block,$(BLOCKS),$(eval $(call level_rules,$(block))))

.PHONY: synth
synth: $(addprefix synth-,$(BLOCKS))

# =============================================================================
# Equivalence
# =============================================================================

.PHONY: equiv equiv-snoop_slice equiv-snoop_top

# The slice's routed netlist holds scan, which the RTL lacks
equiv-snoop_slice: build/snoop_slice/layout/final.v
	@$(call prove,snoop_slice,$<,scan_en 0,scan_out)

# The routed top holds scan too. Its own chain segments feed slice 0's scan
# inputs, which the RTL joins to the scan_in ports, so those pins are left
# open in both designs. A slice reads them only while scan_en is high, and
# its scan_en pins are compared.
equiv-snoop_top: build/snoop_top/layout/final.v
	@$(call prove,snoop_top,$<,scan_en 0,,u_slice0/scan_in)

equiv: equiv-snoop_slice equiv-snoop_top

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: signoff early-snoop_slice early-snoop_top check-placed-snoop_slice

# SLVT cells stay at most 28 % of each routed level's cells
.PHONY: slvt-share
slvt-share: build/snoop_slice/layout/final.def build/snoop_top/layout/final.def
	@for def in $^; do scripts/slvt_share.sh $$def 28 || exit 1; done

# Every slice input reads hold through the slice's views no more than the
# hold uncertainty better than in flat timing of both routed levels
VIEW_CHECK_DIR := build/view_check
.PHONY: view-check
view-check: $(foreach corner,slow fast,build/snoop_slice/layout/snoop_slice_$(corner).lib) \
    build/snoop_slice/layout/final.v build/snoop_top/layout/final.spef
	@mkdir -p $(VIEW_CHECK_DIR)
	@cases=""; for mode in func shift; do for corner in slow fast; do \
	  for side in view flat; do \
	    VIEW_SIDE=$$side VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(VIEW_CHECK_DIR)/$${side}_$${mode}_$$corner.txt \
	      $(LAYOUT) scripts/slice_view_slack.tcl > $(VIEW_CHECK_DIR)/$${side}_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(VIEW_CHECK_DIR)/$${side}_$${mode}_$$corner.log; echo "VIEW CHECK FAIL: $$side $$mode $$corner"; exit 1; }; \
	  done; \
	  cases="$$cases $$mode/$$corner $(VIEW_CHECK_DIR)/view_$${mode}_$$corner.txt $(VIEW_CHECK_DIR)/flat_$${mode}_$$corner.txt"; \
	done; done; \
	python3 scripts/compare_slice_views.py $$cases | tee $(VIEW_CHECK_DIR)/report.txt

# Floorplan, bands, layers and chains of both routed levels
.PHONY: check-routed
check-routed: build/snoop_slice/layout/final.def build/snoop_top/layout/final.def
	@for block in snoop_slice snoop_top; do \
	  CHECK_BLOCK=$$block CHECK_STAGE=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > build/$$block/layout/check_routed.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^check_floorplan' build/$$block/layout/check_routed.log; \
	done; exit $${status:-0}

# Spare clusters, their ties and reach, and the decap of both routed levels
.PHONY: check-spares
check-spares: build/snoop_slice/layout/final.odb build/snoop_top/layout/final.odb
	@for level in snoop_slice snoop_top; do \
	  CHECK_LEVEL=$$level $(LAYOUT) scripts/check_spares.tcl > build/$$level/layout/check_spares.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' build/$$level/layout/check_spares.log \
	    || { echo "FAIL  check_spares $$level: no result"; status=1; }; \
	done; exit $${status:-0}

# Placed cells of both routed levels and the whole block, by kind
.PHONY: cell-count
cell-count: build/snoop_slice/layout/final.odb build/snoop_top/layout/final.odb
	@for level in snoop_slice snoop_top; do \
	  COUNT_LEVEL=$$level COUNT_OUT=build/$$level/layout/cell_count.txt $(LAYOUT) scripts/cell_count.tcl \
	    > build/$$level/layout/cell_count.log 2>&1 || { tail -n 5 build/$$level/layout/cell_count.log; exit 1; }; \
	done
	python3 scripts/cell_table.py build/snoop_slice/layout/cell_count.txt build/snoop_top/layout/cell_count.txt \
	  | tee build/cell_count.rst

# Placement fails on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply pin
check-placed-snoop_slice: build/snoop_slice/layout/$(CI_STAGE_snoop_slice).odb
	CHECK_BLOCK=snoop_slice CHECK_STAGE=$(CI_STAGE_snoop_slice) $(OPENROAD) -no_init -exit scripts/check_placed.tcl


early-snoop_slice: build/snoop_slice/layout/$(CI_STAGE_snoop_slice).odb
	signoff run -j 4 signoff/snoop_slice.toml --early $(<:.odb=.def)

# The top is judged on its netlist, with the placed slice's views
SLICE_CORNER_VIEWS := $(foreach corner,slow typical fast,build/snoop_slice/layout/snoop_slice_$(corner).lib)
early-snoop_top: build/snoop_top/synth/snoop_top.v $(SLICE_CORNER_VIEWS)
	signoff run -j 4 signoff/snoop_top.toml --early $<

# The slice passes a whole run before the top, which reads its views at
# every corner
signoff-snoop_top: signoff-snoop_slice abstract-snoop_slice

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release applies the
# release bars
SIGNOFF_FLAGS ?=

signoff: signoff-snoop_top $(OWN_CHECKS) views bus-plan cell-count

# =============================================================================
# Continuous integration
# =============================================================================

# Both levels are built to GDS and checked, short of the whole sign-off run,
# which needs up to 36 GB
CI_STEPS := synth-snoop_slice bench-snoop_slice bench-snoop_top bus-latency xprop handshake-reset \
            place-snoop_slice check-placed-snoop_slice check-floorplan-snoop_slice \
            early-snoop_slice gds-snoop_slice equiv-snoop_slice abstract-snoop_slice \
            synth-snoop_top early-snoop_top gds-snoop_top equiv-snoop_top \
            check-routed check-spares flat-timing view-check scan-shift slvt-share bus-plan power-breakdown \
            held-check

.PHONY: test ci
test:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; tail -n 40 build/ci/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci: test

# Metal-only changes on a routed level
include eco/eco.mk
