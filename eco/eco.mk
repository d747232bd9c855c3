# ============================================================================
# eco.mk : metal-only change on a routed level
# ============================================================================

# A change after release is a gate-level patch of spare gates on the
# rebuilt database of its level. ECO_PATCH_<level> names the patch, and the
# patched database is written under build/eco/<level>/layout, beside the
# base. No patch is pending, so these targets are not part of make signoff
# or CI.
ECO_DIR := build/eco

# $(call eco_level,LEVEL,EXTRA_INPUTS,EXTRA_SETTINGS)
define eco_level
.PHONY: eco-$(1) eco-check-spares-$(1)
eco-$(1): build/$(1)/layout/final.odb build/$(1)/layout/final.spef $(2)
	$$(if $$(ECO_PATCH_$(1)),,$$(error ECO_PATCH_$(1) is not set: name the gate-level patch of $(1)))
	@mkdir -p $(ECO_DIR)/$(1)/layout
	if [ -f build/$(1)/layout/outline.tcl ]; then cp build/$(1)/layout/outline.tcl $(ECO_DIR)/$(1)/layout/; fi
	ECO_LEVEL=$(1) ECO_BASE=build/$(1)/layout ECO_PATCH=$$(ECO_PATCH_$(1)) \
	  FLOW_LAYOUT_DIR=$(ECO_DIR)/$(1)/layout $(3) $$(LAYOUT) eco/eco_stage.tcl \
	  > $(ECO_DIR)/$(1)/layout/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1)/layout/eco.log; exit 1; }
	@sed -n '/^Slack of the touched/,$$$$p' $(ECO_DIR)/$(1)/layout/eco.rpt

# Spares of the patched level against its base: used ones as the patch
# says, every other one as the base check holds it
eco-check-spares-$(1): $(ECO_DIR)/$(1)/layout/final.odb
	$$(if $$(ECO_PATCH_$(1)),,$$(error ECO_PATCH_$(1) is not set))
	CHECK_LEVEL=$(1) CHECK_DB=$(ECO_DIR)/$(1)/layout/final.odb CHECK_BASE_DB=build/$(1)/layout/final.odb \
	  CHECK_PATCH=$$(ECO_PATCH_$(1)) $$(LAYOUT) eco/check_spares_eco.tcl \
	  | tee $(ECO_DIR)/$(1)/layout/check_spares.log
endef

$(eval $(call eco_level,snoop_slice,,))
$(eval $(call eco_level,snoop_top,build/snoop_slice/layout/snoop_slice.lef,))
