# ============================================================================
# flow.mk : layout stages of snoop_slice and snoop_top
# ============================================================================

# $(LAYOUT) and $(TOOL_VERSIONS) come from the tool include
OPENROAD    ?= openroad
FLOW_LIB    := $(wildcard flow/lib/*.tcl)
STAMP_DIR   := build/stamps

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its file changes, so a
# stage is redone when an input changes and not when it is merely touched.
$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@

$(STAMP_DIR)/tool-versions.md5: FORCE
	@mkdir -p $(dir $@)
	@echo '$(TOOL_VERSIONS)' | md5sum | cmp -s - $@ 2>/dev/null || echo '$(TOOL_VERSIONS)' | md5sum > $@

stamps = $(STAMP_DIR)/tool-versions.md5 $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

# $(call run_layout,BLOCK,SCRIPT,LOG[,SETTINGS])
define run_layout
	@mkdir -p build/$(1)/layout
	$(if $(LAYOUT),,$(error LAYOUT is not set: include the tool settings first))
	$(4) $(LAYOUT) flow/$(1)/$(2).tcl > build/$(1)/layout/$(3).log 2>&1 \
	  || { tail -n 30 build/$(1)/layout/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------

# $(call layout_stages,BLOCK,EXTRA_FLOORPLAN_INPUTS,EXTRA_PLACE_INPUTS)
define layout_stages
$(1)_SETUP := $$(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1).sdc

build/$(1)/layout/1_floorplan.odb: $$(call stamps,$$($(1)_SETUP) \
    flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl \
    build/$(1)/synth/$(1).v $(2))
	$$(call run_layout,$(1),floorplan,1_floorplan)

build/$(1)/layout/2_place.odb: $$(call stamps,$$($(1)_SETUP) flow/$(1)/place.tcl \
    build/$(1)/layout/1_floorplan.odb $(3))
	$$(call run_layout,$(1),place,2_place)

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/layout/1_floorplan.odb
place-$(1): build/$(1)/layout/2_place.odb

check-floorplan-$(1): build/$(1)/layout/2_place.odb
	CHECK_BLOCK=$(1) CHECK_STAGE=2_place $$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
endef

SLICE_VIEWS := build/snoop_slice/layout/snoop_slice.lef build/snoop_slice/layout/snoop_slice_slow.lib

$(eval $(call layout_stages,snoop_slice,,))
TOP_SCRIPTS := flow/snoop_top/outline.tcl flow/snoop_top/corners.tcl
$(eval $(call layout_stages,snoop_top,$(SLICE_VIEWS) $(TOP_SCRIPTS) flow/snoop_top/channels.tcl,\
  $(SLICE_VIEWS) $(TOP_SCRIPTS)))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# The views follow the routed slice, for hand-off and for the top's layout.
# SLICE_VIEW_STAGE=2_place gives views of the placed slice.
SLICE_VIEW_STAGE  ?= final
SLICE_VIEW_INPUTS := $(snoop_slice_SETUP) flow/snoop_slice/abstract.tcl \
  build/snoop_slice/layout/$(SLICE_VIEW_STAGE).odb \
  $(if $(filter final,$(SLICE_VIEW_STAGE)),build/snoop_slice/layout/final.spef)

# The slow session also writes the LEF. Its obstructions then lose the pin
# shapes, because the slice's own wires on a pin would block the top, and
# the layers that the top never uses over a slice are closed whole. The
# abstract holds no vias, so V3 and V4 are closed over the whole outline,
# which keeps the top's vias onto the side pins in the channels, clear of
# the slice's own vias beside its pins.
SLICE_CLOSED_LAYERS := M1 M2 M3 V1 V2 LVTN LVTP RVTN RVTP SLVTN SLVTP +V3 +V4
# The clock pin keeps only the start of its wire, so the top's trunk meets
# it at the slice's edge in the M6 band
SLICE_CLIPPED_PINS  := @clk
build/snoop_slice/layout/snoop_slice.lef build/snoop_slice/layout/snoop_slice_slow.lib &: \
    $(call stamps,$(SLICE_VIEW_INPUTS) flow/lib/lef_clear_pins.py)
	$(call run_layout,snoop_slice,abstract,abstract_slow,FLOW_VIEW_CORNER=slow FLOW_ABSTRACT_STAGE=$(SLICE_VIEW_STAGE))
	$(PYTHON_EXE) flow/lib/lef_clear_pins.py build/snoop_slice/layout/snoop_slice.lef $(SLICE_CLOSED_LAYERS) $(SLICE_CLIPPED_PINS)

build/snoop_slice/layout/snoop_slice_%.lib: $(call stamps,$(SLICE_VIEW_INPUTS))
	$(call run_layout,snoop_slice,abstract,abstract_$*,FLOW_VIEW_CORNER=$* FLOW_ABSTRACT_STAGE=$(SLICE_VIEW_STAGE))

.PHONY: abstract-snoop_slice
abstract-snoop_slice: $(SLICE_VIEWS) \
  build/snoop_slice/layout/snoop_slice_fast.lib build/snoop_slice/layout/snoop_slice_typical.lib

# ----------------------------------------------------------------------------
# Slice from clock tree to GDS
# ----------------------------------------------------------------------------

SLICE_LAYOUT := build/snoop_slice/layout
SLICE_PDK    := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3

$(SLICE_LAYOUT)/3_cts.odb: $(call stamps,$(snoop_slice_SETUP) flow/snoop_slice/clock.tcl \
    $(SLICE_LAYOUT)/2_place.odb)
	$(call run_layout,snoop_slice,clock,3_cts,FLOW_CTS_OPTIONS='$(CTS_OPTIONS)')

$(SLICE_LAYOUT)/4_groute.odb: $(call stamps,$(snoop_slice_SETUP) flow/snoop_slice/groute.tcl \
    $(SLICE_LAYOUT)/3_cts.odb)
	$(call run_layout,snoop_slice,groute,4_groute)

$(SLICE_LAYOUT)/5_route.odb: $(call stamps,$(snoop_slice_SETUP) flow/snoop_slice/route.tcl \
    $(SLICE_LAYOUT)/4_groute.odb)
	$(call run_layout,snoop_slice,route,5_route)

# The ECO stage repairs what fails on extracted wires, and otherwise copies
# the routed database as it is
$(SLICE_LAYOUT)/6_eco.odb: $(call stamps,$(snoop_slice_SETUP) constraints/snoop_slice_shift.sdc \
    flow/snoop_slice/eco.tcl $(SLICE_LAYOUT)/5_route.odb)
	$(call run_layout,snoop_slice,eco,6_eco)

$(SLICE_LAYOUT)/final.odb $(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.v $(SLICE_LAYOUT)/final.spef &: \
    $(call stamps,$(snoop_slice_SETUP) flow/snoop_slice/final.tcl $(SLICE_LAYOUT)/6_eco.odb)
	$(call run_layout,snoop_slice,final,final)

# The kit ships no GDS for the way macros, so they stay empty cells
$(SLICE_LAYOUT)/snoop_slice.gds: $(call stamps,$(SLICE_LAYOUT)/final.def flow/lib/merge_gds.py)
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(SLICE_LAYOUT)/final.def \
	  --tech $(SLICE_PDK)/KLayout/asap7.lyt \
	  --lef $(SLICE_PDK)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(SLICE_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(SLICE_PDK)/lef/fakeram7_128x64.lef \
	  --gds $(foreach vt,R L SL,$(SLICE_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --top snoop_slice --out $@ > $(SLICE_LAYOUT)/gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_LAYOUT)/gds.log; exit 1; }

.PHONY: cts-snoop_slice groute-snoop_slice route-snoop_slice final-snoop_slice gds-snoop_slice \
        eco-snoop_slice ir-snoop_slice views-snoop_slice
cts-snoop_slice: $(SLICE_LAYOUT)/3_cts.odb
groute-snoop_slice: $(SLICE_LAYOUT)/4_groute.odb
route-snoop_slice: $(SLICE_LAYOUT)/5_route.odb
eco-snoop_slice: $(SLICE_LAYOUT)/6_eco.odb
final-snoop_slice: $(SLICE_LAYOUT)/final.odb
gds-snoop_slice: $(SLICE_LAYOUT)/snoop_slice.gds

# Static drop of the placed slice at the stated way power
ir-snoop_slice: $(SLICE_LAYOUT)/2_place.odb
	$(call run_layout,snoop_slice,ir,ir)
	@grep -E 'Worstcase IR drop|Percentage drop' $(SLICE_LAYOUT)/ir.log

# Hand-off views of the routed slice, one session a corner
views-snoop_slice: $(SLICE_LAYOUT)/final.odb
	$(MAKE) abstract-snoop_slice SLICE_VIEW_STAGE=final

# ----------------------------------------------------------------------------
# Top from clock tree to GDS
# ----------------------------------------------------------------------------

TOP_LAYOUT := build/snoop_top/layout
TOP_PDK    := $(FLOW_HOME)/platforms/asap7
TOP_INPUTS := $(snoop_top_SETUP) $(TOP_SCRIPTS) $(SLICE_VIEWS) \
  build/snoop_slice/layout/snoop_slice_fast.lib

$(TOP_LAYOUT)/3_cts.odb: $(call stamps,$(TOP_INPUTS) flow/snoop_top/cts.tcl $(TOP_LAYOUT)/2_place.odb)
	$(call run_layout,snoop_top,cts,3_cts)

$(TOP_LAYOUT)/3_shift.odb: $(call stamps,$(TOP_INPUTS) constraints/snoop_top_shift.sdc \
    flow/snoop_top/shift_hold.tcl $(TOP_LAYOUT)/3_cts.odb)
	$(call run_layout,snoop_top,shift_hold,3_shift)

$(TOP_LAYOUT)/4_route.odb: $(call stamps,$(TOP_INPUTS) flow/snoop_top/route.tcl $(TOP_LAYOUT)/3_shift.odb)
	$(call run_layout,snoop_top,route,4_route)

$(TOP_LAYOUT)/5_eco.odb: $(call stamps,$(TOP_INPUTS) constraints/snoop_top_shift.sdc \
    flow/snoop_top/eco.tcl $(TOP_LAYOUT)/4_route.odb)
	$(call run_layout,snoop_top,eco,5_eco)

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef &: \
    $(call stamps,$(TOP_INPUTS) flow/snoop_top/final.tcl $(TOP_LAYOUT)/5_eco.odb)
	$(call run_layout,snoop_top,final,final)

# The register files have no GDS in the kit and stay empty cells, like a
# stock block's
$(TOP_LAYOUT)/snoop_top.gds: $(call stamps,$(TOP_LAYOUT)/final.def flow/lib/merge_gds.py \
    build/snoop_slice/layout/snoop_slice.gds build/snoop_slice/layout/snoop_slice.lef)
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(TOP_LAYOUT)/final.def \
	  --tech $(TOP_PDK)/KLayout/asap7.lyt \
	  --lef $(TOP_PDK)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(TOP_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(TOP_PDK)/lef/fakeregfile_64x64.lef $(TOP_PDK)/lef/fakeregfile_128x64.lef \
	        build/snoop_slice/layout/snoop_slice.lef \
	  --gds $(foreach vt,R L SL,$(TOP_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	        build/snoop_slice/layout/snoop_slice.gds \
	  --allow-empty 'fakeregfile_*' 'fakeram7_*' --top snoop_top --out $@ > $(TOP_LAYOUT)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_LAYOUT)/gds.log; exit 1; }

.PHONY: cts-snoop_top route-snoop_top eco-snoop_top final-snoop_top gds-snoop_top
cts-snoop_top: $(TOP_LAYOUT)/3_cts.odb
route-snoop_top: $(TOP_LAYOUT)/4_route.odb
eco-snoop_top: $(TOP_LAYOUT)/5_eco.odb
final-snoop_top: $(TOP_LAYOUT)/final.odb
gds-snoop_top: $(TOP_LAYOUT)/snoop_top.gds

# Views of the routed top for the chip, one session a corner
TOP_VIEW_INPUTS := $(TOP_INPUTS) build/snoop_slice/layout/snoop_slice_typical.lib \
  flow/snoop_top/abstract.tcl $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.spef

$(TOP_LAYOUT)/snoop_top.lef $(TOP_LAYOUT)/snoop_top_slow.lib &: $(call stamps,$(TOP_VIEW_INPUTS))
	$(call run_layout,snoop_top,abstract,abstract_slow,FLOW_VIEW_CORNER=slow)

$(TOP_LAYOUT)/snoop_top_%.lib: $(call stamps,$(TOP_VIEW_INPUTS))
	$(call run_layout,snoop_top,abstract,abstract_$*,FLOW_VIEW_CORNER=$*)

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

VIEW_DIR     := build/views
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_MODES   := func shift
SDC_DIR      := build/standalone_sdc
mode_sdc      = constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc

# The project's constraints source the sign-off helper and count port
# budgets from the tree's mean arrival. Each mode's delivered SDC holds the
# values resolved on the routed layout at SS instead, and is read back
# against the project's constraints before it is delivered. OpenROAD
# resolves them from the routed DEF, as the sign-off does, because the
# layout tool's timer picks another register near the mean arrival, which
# moved the slice's port slacks by 1.6 ps.
# $(call standalone_sdc,LEVEL,MODE,EXTRA_INPUTS)
define standalone_sdc
$(SDC_DIR)/$(1)_$(2).sdc: $$(call stamps,$$($(1)_SETUP) $$(call mode_sdc,$(1),$(2)) \
    scripts/write_standalone_sdc.tcl build/$(1)/layout/final.def build/$(1)/layout/final.spef $(3))
	@mkdir -p $(SDC_DIR)
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_FILE=$$@ $$(OPENROAD) -no_init -exit scripts/write_standalone_sdc.tcl \
	  > $(SDC_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(SDC_DIR)/$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call standalone_sdc,snoop_slice,$(mode),)))
$(foreach mode,$(VIEW_MODES),$(eval $(call standalone_sdc,snoop_top,$(mode),$(TOP_SCRIPTS) $(SLICE_VIEWS))))

STANDALONE_SDC := $(foreach level,snoop_slice snoop_top,\
  $(foreach mode,$(VIEW_MODES),$(SDC_DIR)/$(level)_$(mode).sdc))

# Each file is read back at SS beside the project's constraints, on the
# routed netlist and its parasitics
.PHONY: check-standalone-sdc
check-standalone-sdc: $(STANDALONE_SDC) $(SLICE_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
	@status=0; for sdc in $(STANDALONE_SDC); do \
	  name=$$(basename $$sdc .sdc); \
	  CHECK_LEVEL=$${name%_*} CHECK_MODE=$${name##*_} CHECK_SDC=$$sdc CHECK_OUT=$(SDC_DIR) \
	    CHECK_TIMER='$(OPENROAD)' tclsh scripts/check_standalone_sdc.tcl \
	    > $(SDC_DIR)/$${name}_check.log 2>&1 || status=1; \
	  cat $(SDC_DIR)/$${name}_check.log; \
	done; exit $$status

# $(call handoff,LEVEL)
define handoff
	@mkdir -p $(VIEW_DIR)/$(1)
	cp build/$(1)/layout/final.odb $(VIEW_DIR)/$(1)/$(1).odb
	cp build/$(1)/layout/$(1).gds build/$(1)/layout/$(1).lef $(VIEW_DIR)/$(1)/
	cp build/$(1)/layout/final.v $(VIEW_DIR)/$(1)/$(1).v
	cp build/$(1)/layout/final.spef $(VIEW_DIR)/$(1)/$(1).spef
	$(foreach corner,$(VIEW_CORNERS),cp build/$(1)/layout/$(1)_$(word 1,$(subst :, ,$(corner))).lib \
	  $(VIEW_DIR)/$(1)/$(1)_$(word 2,$(subst :, ,$(corner))).lib;)
	$(foreach mode,$(VIEW_MODES),cp $(SDC_DIR)/$(1)_$(mode).sdc $(VIEW_DIR)/$(1)/$(1)_$(mode).sdc;)
endef

# The manifest is written last and lists every other file under the view
# folder, with its size in bytes and its SHA-256 checksum
.PHONY: views
views: abstract-snoop_slice $(SLICE_LAYOUT)/snoop_slice.gds $(SLICE_LAYOUT)/final.odb \
    $(TOP_LAYOUT)/snoop_top.gds $(TOP_LAYOUT)/snoop_top.lef $(TOP_LAYOUT)/final.odb \
    $(foreach corner,slow typical fast,$(TOP_LAYOUT)/snoop_top_$(corner).lib) check-standalone-sdc
	@rm -f $(VIEW_DIR)/MANIFEST
	$(call handoff,snoop_slice)
	$(call handoff,snoop_top)
	cd $(VIEW_DIR) && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort \
	  | while read -r path; do \
	      echo "$$path $$(stat -c %s "$$path") $$(sha256sum < "$$path" | cut -d ' ' -f 1)"; \
	    done > MANIFEST.new
	mv $(VIEW_DIR)/MANIFEST.new $(VIEW_DIR)/MANIFEST
	@ls -l $(VIEW_DIR)/*

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# Routed netlists with extracted parasitics. FLAT_INPUTS=placed times the
# placed levels on estimated parasitics instead, to develop the script.
FLAT_DIR    := build/flat_timing
FLAT_INPUTS ?= routed
FLAT_MODES  := func shift

ifeq ($(FLAT_INPUTS),placed)
FLAT_FILES := FLAT_TOP_V=$(FLAT_DIR)/snoop_top_2_place.v FLAT_TOP_SPEF=$(FLAT_DIR)/snoop_top_2_place.spef \
  FLAT_SLICE_V=$(FLAT_DIR)/snoop_slice_2_place.v FLAT_SLICE_SPEF=$(FLAT_DIR)/snoop_slice_2_place.spef \
  FLAT_SOURCE='placed netlists with estimated parasitics (not for sign-off)'
FLAT_NEEDS := $(foreach level,snoop_top snoop_slice,$(FLAT_DIR)/$(level)_2_place.spef)
else
FLAT_FILES := FLAT_TOP_V=$(TOP_LAYOUT)/final.v FLAT_TOP_SPEF=$(TOP_LAYOUT)/final.spef \
  FLAT_SLICE_V=$(SLICE_LAYOUT)/final.v FLAT_SLICE_SPEF=$(SLICE_LAYOUT)/final.spef
FLAT_NEEDS := $(TOP_LAYOUT)/final.spef $(SLICE_LAYOUT)/final.spef
endif

$(FLAT_DIR)/%_2_place.spef: build/%/layout/2_place.odb scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	FLAT_OUT=$(FLAT_DIR) FLAT_STEP=estimate FLAT_LEVEL=$* FLAT_STAGE=2_place \
	  $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/$*_estimate.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$*_estimate.log; exit 1; }

# One session for each mode and corner, then one to join a mode's figures
.PHONY: flat-timing
flat-timing: $(FLAT_NEEDS)
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    rm -f $(FLAT_DIR)/$${mode}_$$corner.txt; \
	    $(FLAT_FILES) FLAT_OUT=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { status=1; tail -n 5 $(FLAT_DIR)/$${mode}_$$corner.log; }; \
	  done; \
	  $(FLAT_FILES) FLAT_OUT=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_STEP=report $(LAYOUT) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$mode.log 2>&1 || status=1; \
	  sed -n '/^flat: /p; /^Flat timing/,/^FLAT TIMING/p' $(FLAT_DIR)/$$mode.log; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(call picture,BLOCK,STAGE)
define picture
doc/images/$(1)_$(2).png: $$(call stamps,build/$(1)/layout/$(2).def scripts/layout_picture.tcl \
    flow/$(1)/setup.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_BLOCK=$(1) PICTURE_STAGE=$(2) PICTURE_FILE=$$@ \
	  $$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > build/$(1)/layout/picture_$(2).log 2>&1
endef

$(foreach block,snoop_slice snoop_top,$(foreach stage,1_floorplan 2_place,\
  $(eval $(call picture,$(block),$(stage)))))

$(foreach block,snoop_slice snoop_top,$(eval $(call picture,$(block),final)))

# The README's picture is the routed top at a coarser scale
doc/images/readme_layout.png: $(call stamps,build/snoop_top/layout/final.def scripts/layout_picture.tcl \
    flow/snoop_top/setup.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_BLOCK=snoop_top PICTURE_STAGE=final PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.3 $(OPENROAD) -no_init -exit scripts/layout_picture.tcl \
	  > build/snoop_top/layout/picture_readme.log 2>&1
	convert $@ -colors 64 PNG8:$@

.PHONY: layout-pictures
layout-pictures: $(foreach block,snoop_slice snoop_top,\
  $(foreach stage,1_floorplan 2_place final,doc/images/$(block)_$(stage).png)) \
  doc/images/readme_layout.png
