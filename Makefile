# ==========================================================================
# Makefile  Build of the FRC block
# ==========================================================================

SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

include tools/tools.mk

BUILD ?= build/frc
RTL   ?= rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC   := constraints/frc_func.sdc
MODES := func shift

LOAD   := flow/load.tcl flow/settings.tcl $(SDC)

.PHONY: all synth place route_estimate clock_tree route checks floorplan_check equivalence ci-flow \
        check-floorplan-case clean FORCE
.DELETE_ON_ERROR:

all: checks

# ==========================================================================
# Content digests
# ==========================================================================

# A step runs again when the digest of its inputs changes, whatever their
# dates, so an unchanged upstream result stops the rebuild there. A database
# counts by its DEF.
$(BUILD)/%.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(patsubst %.odb,%.def,$(filter-out FORCE,$^)) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(BUILD)/synth/frc.v

$(BUILD)/synth.digest: $(RTL) $(SDC) tools/synthesize.tcl

$(BUILD)/synth/frc.v: $(BUILD)/synth.digest
	$(call synthesize,$(BUILD)/synth,$(SDC),$(RTL))

# ==========================================================================
# Layout stages
# ==========================================================================

# Each stage reads the one before it and writes its database and DEF
define stage
$(BUILD)/$(1).digest: flow/$(2).tcl $(LOAD) $(3)
$(BUILD)/$(1).odb: $(BUILD)/$(1).digest
	$$(call layout_stage,flow/$(2).tcl,$(3),$(BUILD)/$(1),$(SDC))
endef

$(eval $(call stage,1_floorplan,floorplan,$(BUILD)/synth/frc.v))
$(eval $(call stage,2_macros,macros,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(BUILD)/2_macros.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(BUILD)/3_pins.odb))
$(eval $(call stage,5_grid,grid,$(BUILD)/4_scan_swap.odb))
$(eval $(call stage,6_global_place,global_place,$(BUILD)/5_grid.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(BUILD)/6_global_place.odb))
$(eval $(call stage,8_detail_place,detail_place,$(BUILD)/7_scan_stitch.odb))
$(eval $(call stage,9_route_estimate,route_estimate,$(BUILD)/8_detail_place.odb))
$(eval $(call stage,10_clock_tree,clock_tree,$(BUILD)/8_detail_place.odb))
$(eval $(call stage,11_post_cts,post_cts,$(BUILD)/10_clock_tree.odb))
$(eval $(call stage,12_route,route,$(BUILD)/11_post_cts.odb))

place: $(BUILD)/8_detail_place.odb
route_estimate: $(BUILD)/9_route_estimate.odb
clock_tree: $(BUILD)/11_post_cts.odb
route: $(BUILD)/12_route.odb

# ==========================================================================
# Checks
# ==========================================================================

# Constraints in every mode, macros and supplies on the placed design
$(BUILD)/checks_%.rpt: $(BUILD)/8_detail_place.odb constraints/frc_%.sdc flow/checks.tcl $(LOAD)
	$(call layout_stage,flow/checks.tcl,$<,$(basename $@),constraints/frc_$*.sdc)

checks: $(foreach mode,$(MODES),$(BUILD)/checks_$(mode).rpt) floorplan_check

floorplan_check: $(BUILD)/8_detail_place.odb scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py $(BUILD)/8_detail_place.def --settings flow/settings.tcl

equivalence: $(BUILD)/8_detail_place.odb
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/8_detail_place.v,$(BUILD)/synth/stages,$(RTL))

ci-flow: checks equivalence

# The checker must reject this layout
check-floorplan-case:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def \
	        --settings flow/settings.tcl; then \
	    echo "floorplan check passed a bad layout"; exit 1; \
	else \
	    echo "floorplan check rejected the bad layout, as it must"; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
