# ============================================================================
# eco.mk : engineering change 1 on the release 1.1 databases
# ============================================================================

# Release 1.1 is rebuilt by the unchanged flow under build/<level>. The
# change is applied to copies under build/eco, so both stay side by side.
ECO_BASE_COMMIT := 163070a
ECO_DIR         := build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_DIFF        := eco/change_1.diff
ECO_LEVELS      := snoop_slice snoop_top
ECO_SLICE       := $(ECO_DIR)/snoop_slice/layout
ECO_TOP         := $(ECO_DIR)/snoop_top/layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The RTL, bench, models and tests of release 1.1, copied and patched. The
# file lists of the ECO's design descriptions point into this copy.
ECO_SOURCES := $(shell git ls-files rtl tb tests model designs 2>/dev/null)

$(ECO_SRC)/.patched: $(ECO_DIFF) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_DIFF) > $(ECO_DIR)/patch.log
	touch $@

eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/designs/$(1).json)

ECO_RTL_snoop_slice := $(call eco_design_files,snoop_slice)
ECO_RTL_snoop_top   := $(call eco_design_files,snoop_top)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The synthesis script writes under build/<level>/synth of the folder it
# runs in, so each level runs in a folder of its own with absolute paths.
ECO_BLOCK_LIBS_snoop_top := $(ECO_SLICE)/snoop_slice_slow.lib

define eco_synthesis
$(ECO_DIR)/$(1)/synth/$(1).v: $(ECO_SRC)/.patched $$(SYNTH_SCRIPTS) $$(ECO_BLOCK_LIBS_$(1))
	@echo "Synthesis of the patched $(1)"
	@rm -rf $(ECO_DIR)/$(1)/synth_run
	@mkdir -p $(ECO_DIR)/$(1)/synth_run $(ECO_DIR)/$(1)/synth
	@ln -s $(CURDIR)/tools $(ECO_DIR)/$(1)/synth_run/tools
	@ln -s $(CURDIR)/constraints $(ECO_DIR)/$(1)/synth_run/constraints
	@cd $(ECO_DIR)/$(1)/synth_run && $$(call synthesize,$(1)) > ../synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(1)/synth/synth.log; exit 1; }
	@cp -r $(ECO_DIR)/$(1)/synth_run/build/$(1)/synth/. $(ECO_DIR)/$(1)/synth/
	@tail -n 2 $(ECO_DIR)/$(1)/synth/report.txt

# Private, so that no prerequisite built on the way takes the patched RTL
$(ECO_DIR)/$(1)/synth/$(1).v: private RTL_$(1) = $$(abspath $$(ECO_RTL_$(1)))
$(ECO_DIR)/$(1)/synth/$(1).v: private BLOCK_LIBS_$(1) = $$(abspath $$(ECO_BLOCK_LIBS_$(1)))

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(ECO_DIR)/$(1)/synth/$(1).v
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synthesis,$(level))))

# ----------------------------------------------------------------------------
# Patch of each routed level
# ----------------------------------------------------------------------------

# $(call eco_patch,LEVEL,EXTRA_INPUTS,EXTRA_SETTINGS)
define eco_patch
$(ECO_DIR)/$(1)/layout/final.odb $(ECO_DIR)/$(1)/layout/final.def \
$(ECO_DIR)/$(1)/layout/final.v $(ECO_DIR)/$(1)/layout/final.spef &: \
    eco/eco_stage.tcl eco/$(1)_patch.txt build/$(1)/layout/final.odb build/$(1)/layout/final.spef $(2)
	@mkdir -p $(ECO_DIR)/$(1)/layout
	@# The top's settings read the outline that its floorplan derived
	if [ -f build/$(1)/layout/outline.tcl ]; then cp build/$(1)/layout/outline.tcl $(ECO_DIR)/$(1)/layout/; fi
	ECO_LEVEL=$(1) ECO_BASE=build/$(1)/layout ECO_PATCH=eco/$(1)_patch.txt \
	  FLOW_LAYOUT_DIR=$(ECO_DIR)/$(1)/layout $(3) $$(LAYOUT) eco/eco_stage.tcl \
	  > $(ECO_DIR)/$(1)/layout/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1)/layout/eco.log; exit 1; }
	@sed -n '/^Slack of the touched/,$$$$p' $(ECO_DIR)/$(1)/layout/eco.rpt
	cp build/$(1)/layout/scan_chains.txt $(ECO_DIR)/$(1)/layout/scan_chains.txt

.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1)/layout/final.odb
endef

ECO_SLICE_VIEWS := $(ECO_SLICE)/snoop_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE)/snoop_slice_$(corner).lib)

$(eval $(call eco_patch,snoop_slice,,))
$(eval $(call eco_patch,snoop_top,$(ECO_SLICE_VIEWS),FLOW_SLICE_DIR=$(ECO_SLICE)))

# ----------------------------------------------------------------------------
# Slice views, one session a corner
# ----------------------------------------------------------------------------

$(ECO_SLICE)/snoop_slice.lef $(ECO_SLICE)/snoop_slice_slow.lib &: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef \
    flow/snoop_slice/abstract.tcl flow/lib/lef_clear_pins.py
	FLOW_LAYOUT_DIR=$(ECO_SLICE) FLOW_VIEW_CORNER=slow FLOW_ABSTRACT_STAGE=final \
	  $(LAYOUT) flow/snoop_slice/abstract.tcl > $(ECO_SLICE)/abstract_slow.log 2>&1 \
	  || { tail -n 20 $(ECO_SLICE)/abstract_slow.log; exit 1; }
	$(PYTHON_EXE) flow/lib/lef_clear_pins.py $(ECO_SLICE)/snoop_slice.lef $(SLICE_CLOSED_LAYERS)

$(ECO_SLICE)/snoop_slice_%.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef flow/snoop_slice/abstract.tcl
	FLOW_LAYOUT_DIR=$(ECO_SLICE) FLOW_VIEW_CORNER=$* FLOW_ABSTRACT_STAGE=final \
	  $(LAYOUT) flow/snoop_slice/abstract.tcl > $(ECO_SLICE)/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_SLICE)/abstract_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(ECO_SLICE)/snoop_slice.gds: $(ECO_SLICE)/final.def flow/lib/merge_gds.py
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(ECO_SLICE)/final.def \
	  --tech $(SLICE_PDK)/KLayout/asap7.lyt \
	  --lef $(SLICE_PDK)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(SLICE_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(SLICE_PDK)/lef/fakeram7_128x64.lef \
	  --gds $(foreach vt,R L SL,$(SLICE_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --top snoop_slice --out $@ > $(ECO_SLICE)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_SLICE)/gds.log; exit 1; }

# The top takes the patched slice's LEF and GDS, in the same places
$(ECO_TOP)/snoop_top.gds: $(ECO_TOP)/final.def flow/lib/merge_gds.py \
    $(ECO_SLICE)/snoop_slice.gds $(ECO_SLICE)/snoop_slice.lef
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(ECO_TOP)/final.def \
	  --tech $(TOP_PDK)/KLayout/asap7.lyt \
	  --lef $(TOP_PDK)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(TOP_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(TOP_PDK)/lef/fakeregfile_64x64.lef $(TOP_PDK)/lef/fakeregfile_128x64.lef \
	        $(ECO_SLICE)/snoop_slice.lef \
	  --gds $(foreach vt,R L SL,$(TOP_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	        $(ECO_SLICE)/snoop_slice.gds \
	  --allow-empty 'fakeregfile_*' 'fakeram7_*' --top snoop_top --out $@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }

.PHONY: eco-gds
eco-gds: $(ECO_SLICE)/snoop_slice.gds $(ECO_TOP)/snoop_top.gds

# ----------------------------------------------------------------------------
# Sign-off of the ECO configurations
# ----------------------------------------------------------------------------

.PHONY: eco-signoff-snoop_slice eco-signoff-snoop_top eco-bench
eco-signoff-snoop_slice: $(ECO_SLICE)/final.def $(ECO_SLICE)/snoop_slice.gds \
    $(ECO_DIR)/snoop_slice/synth/snoop_slice.v
	signoff run -j 4 $(SIGNOFF_FLAGS) signoff/snoop_slice_eco.toml

# The top reads the patched slice's whole run
eco-signoff-snoop_top: eco-signoff-snoop_slice $(ECO_TOP)/final.def $(ECO_TOP)/snoop_top.gds \
    $(ECO_DIR)/snoop_top/synth/snoop_top.v $(ECO_SLICE_VIEWS)
	signoff run -j 4 $(SIGNOFF_FLAGS) signoff/snoop_top_eco.toml

# The patched bench on the patched RTL, for CI
eco-bench: $(ECO_SRC)/.patched
	signoff run -j 4 signoff/snoop_slice_eco.toml --only lock,design,bench
	signoff run -j 4 signoff/snoop_top_eco.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Patched bench on the release 1.1 RTL
# ----------------------------------------------------------------------------

ECO_BENCH_TESTS := revision scrub_push scrub_lower scrub_clean scrub_update scrub_kill change_1
ECO_BENCH_FILES := $(ECO_SRC)/tb/snoop_ref_pkg.sv $(ECO_SRC)/tb/snoop_tb.sv
ECO_BENCH_DIR   := $(ECO_DIR)/bench_on_base

.PHONY: eco-bench-base

# Every new test must end in a BENCH FAIL line of its own on the base RTL.
# A pass means that the test does not tell the releases apart, and a run
# with neither verdict did not start or crashed, so both fail the target.
eco-bench-base: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_BENCH_DIR)
	@failed=0; \
	for test in $(ECO_BENCH_TESTS); do \
	  log=$(ECO_BENCH_DIR)/$$test.log; \
	  $(SIMULATE) $(RTL_snoop_top) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(ECO_BENCH_FILES) \
	    --top snoop_tb --seed 1 +test=$$test > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL $$test passes on the base RTL"; \
	    failed=1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "$$test: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "FAIL $$test did not run to a verdict (see $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ECO BENCH BASE FAIL"; exit 1; fi; \
	echo "ECO BENCH BASE PASS: $(words $(ECO_BENCH_TESTS)) tests fail on the base RTL"

# ----------------------------------------------------------------------------
# Own checks of the patched levels
# ----------------------------------------------------------------------------

# The project's scripts run unchanged and find the patched databases and
# views through the flow's folder settings
ECO_FOLDERS := FLOW_LAYOUT_DIR=$(ECO_TOP) FLOW_SLICE_DIR=$(ECO_SLICE)
ECO_TEST_SOURCES := $(ECO_RTL_snoop_top) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(ECO_SRC)/tb/snoop_ref_pkg.sv

.PHONY: eco-bus-latency eco-xprop eco-slvt-share eco-check-routed eco-check-spares eco-flat-timing \
        eco-scan-shift eco-view-check eco-bus-plan eco-checks

eco-bus-latency: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_DIR)/tests
	$(SIMULATE) $(ECO_TEST_SOURCES) $(ECO_SRC)/tests/bus_latency_tb.sv --top bus_latency_tb --seed 1 \
	  | tee $(ECO_DIR)/tests/bus_latency.log
	@grep -q '^BUS LATENCY PASS' $(ECO_DIR)/tests/bus_latency.log

eco-xprop: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_DIR)/tests
	$(SIMULATE) $(ECO_TEST_SOURCES) $(ECO_SRC)/tests/xprop/xprop_tb.sv --top xprop_tb --seed 1 \
	  | tee $(ECO_DIR)/tests/xprop.log
	@grep -q '^XPROP PASS' $(ECO_DIR)/tests/xprop.log

eco-slvt-share: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def
	@for def in $^; do scripts/slvt_share.sh $$def 28 || exit 1; done

eco-check-routed: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def $(ECO_SLICE)/snoop_slice.lef
	@for level in snoop_slice snoop_top; do \
	  CHECK_BLOCK=$$level CHECK_STAGE=final FLOW_LAYOUT_DIR=$(ECO_DIR)/$$level/layout FLOW_SLICE_DIR=$(ECO_SLICE) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO_DIR)/$$level/layout/check_routed.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^check_floorplan' $(ECO_DIR)/$$level/layout/check_routed.log; \
	done; exit $${status:-0}

# The base check holds release 1.1's spares, the ECO check the patched ones
eco-check-spares: $(ECO_SLICE)/final.odb $(ECO_TOP)/final.odb
	@for level in snoop_slice snoop_top; do \
	  CHECK_LEVEL=$$level CHECK_DB=$(ECO_DIR)/$$level/layout/final.odb CHECK_BASE_DB=build/$$level/layout/final.odb \
	    CHECK_PATCH=eco/$${level}_patch.txt $(LAYOUT) eco/check_spares_eco.tcl \
	    > $(ECO_DIR)/$$level/layout/check_spares.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' $(ECO_DIR)/$$level/layout/check_spares.log \
	    || { echo "FAIL  check_spares_eco $$level: no result"; status=1; }; \
	done; exit $${status:-0}

ECO_FLAT_FILES := FLAT_TOP_V=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
  FLAT_SLICE_V=$(ECO_SLICE)/final.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final.spef

eco-flat-timing: $(ECO_TOP)/final.spef $(ECO_SLICE)/final.spef $(ECO_SLICE_VIEWS)
	$(ECO_FOLDERS) $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_DIR)/flat_timing \
	  FLAT_FILES='$(ECO_FLAT_FILES)' FLAT_NEEDS='$^'

eco-scan-shift: $(ECO_SLICE)/final.v $(ECO_TOP)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO_DIR)/scan_shift \
	  SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v SCAN_TOP_NETLIST=$(ECO_TOP)/final.v \
	  SCAN_SLICE_CHAINS=$(ECO_SLICE)/scan_chains.txt SCAN_TOP_CHAINS=$(ECO_TOP)/scan_chains.txt

eco-view-check: $(ECO_SLICE_VIEWS) $(ECO_SLICE)/final.v $(ECO_TOP)/final.spef
	$(ECO_FOLDERS) $(MAKE) --no-print-directory view-check VIEW_CHECK_DIR=$(ECO_DIR)/view_check

eco-bus-plan: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef
	$(ECO_FOLDERS) $(MAKE) --no-print-directory bus-plan BUS_PLAN_DIR=$(ECO_DIR)/bus_plan \
	  BUS_PLAN_RUN='$(BUS_PLAN_RUN)'

eco-checks: eco-bus-latency eco-xprop eco-slvt-share eco-check-routed eco-check-spares eco-flat-timing \
            eco-scan-shift eco-view-check

# ----------------------------------------------------------------------------
# Hand-off views of the patched levels
# ----------------------------------------------------------------------------

ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_SDC_DIR  := $(ECO_DIR)/standalone_sdc

$(ECO_TOP)/snoop_top.lef $(ECO_TOP)/snoop_top_slow.lib &: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef \
    $(ECO_SLICE_VIEWS) flow/snoop_top/abstract.tcl
	$(ECO_FOLDERS) FLOW_VIEW_CORNER=slow $(LAYOUT) flow/snoop_top/abstract.tcl \
	  > $(ECO_TOP)/abstract_slow.log 2>&1 || { tail -n 20 $(ECO_TOP)/abstract_slow.log; exit 1; }

$(ECO_TOP)/snoop_top_%.lib: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_SLICE_VIEWS) flow/snoop_top/abstract.tcl
	$(ECO_FOLDERS) FLOW_VIEW_CORNER=$* $(LAYOUT) flow/snoop_top/abstract.tcl \
	  > $(ECO_TOP)/abstract_$*.log 2>&1 || { tail -n 20 $(ECO_TOP)/abstract_$*.log; exit 1; }

$(ECO_SDC_DIR)/%.sdc: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def $(ECO_SLICE_VIEWS) scripts/write_standalone_sdc.tcl
	@mkdir -p $(ECO_SDC_DIR)
	name=$*; level=$${name%_*}; mode=$${name##*_}; \
	FLOW_LAYOUT_DIR=$(ECO_DIR)/$$level/layout FLOW_SLICE_DIR=$(ECO_SLICE) SDC_LEVEL=$$level SDC_MODE=$$mode SDC_FILE=$@ \
	  $(OPENROAD) -no_init -exit scripts/write_standalone_sdc.tcl > $(ECO_SDC_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(ECO_SDC_DIR)/$*.log; exit 1; }

ECO_STANDALONE_SDC := $(foreach level,$(ECO_LEVELS),$(foreach mode,$(VIEW_MODES),$(ECO_SDC_DIR)/$(level)_$(mode).sdc))

.PHONY: eco-check-standalone-sdc eco-views
eco-check-standalone-sdc: $(ECO_STANDALONE_SDC) $(ECO_SLICE)/final.v $(ECO_TOP)/final.v
	@status=0; for sdc in $(ECO_STANDALONE_SDC); do \
	  name=$$(basename $$sdc .sdc); level=$${name%_*}; \
	  FLOW_LAYOUT_DIR=$(ECO_DIR)/$$level/layout FLOW_SLICE_DIR=$(ECO_SLICE) \
	  CHECK_LEVEL=$$level CHECK_MODE=$${name##*_} CHECK_SDC=$$sdc CHECK_OUT=$(ECO_SDC_DIR) \
	    CHECK_TIMER='$(OPENROAD)' tclsh scripts/check_standalone_sdc.tcl \
	    > $(ECO_SDC_DIR)/$${name}_check.log 2>&1 || status=1; \
	  cat $(ECO_SDC_DIR)/$${name}_check.log; \
	done; exit $$status

# $(call eco_handoff,LEVEL)
define eco_handoff
	@mkdir -p $(ECO_VIEW_DIR)/$(1)
	cp $(ECO_DIR)/$(1)/layout/final.odb $(ECO_VIEW_DIR)/$(1)/$(1).odb
	cp $(ECO_DIR)/$(1)/layout/$(1).gds $(ECO_DIR)/$(1)/layout/$(1).lef $(ECO_VIEW_DIR)/$(1)/
	cp $(ECO_DIR)/$(1)/layout/final.v $(ECO_VIEW_DIR)/$(1)/$(1).v
	cp $(ECO_DIR)/$(1)/layout/final.spef $(ECO_VIEW_DIR)/$(1)/$(1).spef
	$(foreach corner,$(VIEW_CORNERS),cp $(ECO_DIR)/$(1)/layout/$(1)_$(word 1,$(subst :, ,$(corner))).lib \
	  $(ECO_VIEW_DIR)/$(1)/$(1)_$(word 2,$(subst :, ,$(corner))).lib;)
	$(foreach mode,$(VIEW_MODES),cp $(ECO_SDC_DIR)/$(1)_$(mode).sdc $(ECO_VIEW_DIR)/$(1)/$(1)_$(mode).sdc;)
endef

eco-views: $(ECO_SLICE_VIEWS) $(ECO_SLICE)/snoop_slice.gds $(ECO_SLICE)/final.odb \
    $(ECO_TOP)/snoop_top.gds $(ECO_TOP)/snoop_top.lef $(ECO_TOP)/final.odb \
    $(foreach corner,slow typical fast,$(ECO_TOP)/snoop_top_$(corner).lib) eco-check-standalone-sdc
	@rm -f $(ECO_VIEW_DIR)/MANIFEST
	$(call eco_handoff,snoop_slice)
	$(call eco_handoff,snoop_top)
	cd $(ECO_VIEW_DIR) && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort \
	  | while read -r path; do \
	      echo "$$path $$(stat -c %s "$$path") $$(sha256sum < "$$path" | cut -d ' ' -f 1)"; \
	    done > MANIFEST.new
	mv $(ECO_VIEW_DIR)/MANIFEST.new $(ECO_VIEW_DIR)/MANIFEST
	@ls -l $(ECO_VIEW_DIR)/*

# ----------------------------------------------------------------------------
# Equivalence of the patched routed slice
# ----------------------------------------------------------------------------

# The sign-off command's rtl group leaves some of the slice's compare points
# to random simulation. This runs the project's own equivalence command, as
# equiv-snoop_slice runs it on the base, on the patched routed netlist
# against the patched RTL, with the patched synthesis stages as hints. It
# runs in a folder of its own that holds those stages where the command
# reads them, so the base proof's folder is left as it is.
# ECO_EQUIV_NETLIST names another netlist, to see the proof fail on one.
ECO_EQUIV_RUN     := $(ECO_DIR)/snoop_slice/equiv_run
ECO_EQUIV_NETLIST ?= $(ECO_SLICE)/final.v

.PHONY: eco-equiv-snoop_slice
eco-equiv-snoop_slice: private RTL_snoop_slice = $(abspath $(ECO_RTL_snoop_slice))
eco-equiv-snoop_slice: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/snoop_slice/synth/snoop_slice.v
	@rm -rf $(ECO_EQUIV_RUN)
	@mkdir -p $(ECO_EQUIV_RUN)/build/snoop_slice/synth
	@ln -s $(CURDIR)/tools $(ECO_EQUIV_RUN)/tools
	@test -d $(ECO_DIR)/snoop_slice/synth/stages || { echo "FAIL: no synthesis stages of the patched slice"; exit 1; }
	@cp -r $(ECO_DIR)/snoop_slice/synth/stages $(ECO_EQUIV_RUN)/build/snoop_slice/synth/stages
	@echo "Equivalence of $(ECO_EQUIV_NETLIST) with the patched RTL"
	@cd $(ECO_EQUIV_RUN) && $(call prove,snoop_slice,$(abspath $(ECO_EQUIV_NETLIST)),scan_en 0,scan_out)

# ----------------------------------------------------------------------------
# Base proof
# ----------------------------------------------------------------------------

.PHONY: eco-base-diff eco-base-xor
eco-base-diff:
	eco/check_base_diff.sh $(ECO_BASE_COMMIT)

# ECO_REFERENCE names the build folder of release 1.1 made in a fresh clone
ECO_REFERENCE ?=
eco-base-xor: build/snoop_slice/layout/snoop_slice.gds build/snoop_top/layout/snoop_top.gds
	$(if $(ECO_REFERENCE),,$(error ECO_REFERENCE is not set: name the build folder of a fresh clone of $(ECO_BASE_COMMIT)))
	@mkdir -p $(ECO_DIR)/xor
	$(PYTHON_EXE) eco/gds_xor.py build/snoop_slice/layout/snoop_slice.gds $(ECO_REFERENCE)/snoop_slice/layout/snoop_slice.gds \
	  --top snoop_slice --report $(ECO_DIR)/xor/snoop_slice.txt
	$(PYTHON_EXE) eco/gds_xor.py build/snoop_top/layout/snoop_top.gds $(ECO_REFERENCE)/snoop_top/layout/snoop_top.gds \
	  --top snoop_top --report $(ECO_DIR)/xor/snoop_top.txt

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# make signoff runs the base first, then the ECO configurations, their own
# checks, views and bus plan
.PHONY: eco-release
eco-release: signoff-snoop_top $(OWN_CHECKS) views bus-plan cell-count \
    eco-signoff-snoop_top eco-checks eco-views eco-bus-plan eco-base-diff

signoff: eco-release

# CI applies both patches to the base it builds and runs the patched bench
CI_STEPS += eco-base-diff eco-snoop_slice eco-snoop_top eco-check-spares eco-bench eco-bench-base \
            eco-equiv-snoop_slice
