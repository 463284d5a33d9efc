# ==========================================================================
# Makefile  Build of the FRC block
# ==========================================================================

SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

include tools/tools.mk

BUILD ?= build/frc
SDC   := constraints/frc_func.sdc
MODES := func shift

LOAD   := flow/load.tcl flow/settings.tcl $(SDC)

.PHONY: all release-sources release-sources-case release-manifests p3-rtl p3-proof p3-proof-case p4-trees p4-proof p4-proof-case spares spare-picture synth place route_estimate clock_tree route repair final picture checks floorplan_check equivalence ci-flow \
        signoff signoff-run check-floorplan check-clocks check-cells scan-check reset-check check-cases check-floorplan-case check-floorplan-bounds-case check-clocks-case check-cells-case unit-cells unit-cells-case \
        power-units power-units-case power-window power-window-case \
        ci model-test bench-check early model scan-check-case reset-check-case bench-sim bench-sim-case \
        bench-fast bench-fast-case \
        check-reset-domains check-reset-domains-case raised raised-equivalence signoff-raised \
        signoff-raised-run check-floorplan-raised check-clocks-raised scan-check-raised reset-check-raised \
        raised-handoff mutant-proof mutant-proof-case module-proof module-proof-case \
        spare-scan-case handoff clean FORCE
.DELETE_ON_ERROR:

all: checks

# ==========================================================================
# Content digests
# ==========================================================================

# A step runs again when the digest of its inputs changes, whatever their
# dates, so an unchanged upstream result stops the rebuild there. A database
# counts by its DEF.
define digest
	@mkdir -p $(@D)
	@sha256sum $(patsubst %.odb,%.def,$(filter-out FORCE,$^)) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%.digest: FORCE
	$(digest)

# ==========================================================================
# Release sources
# ==========================================================================

# rtl/ holds the newest release. Each older release's tree is derived from
# the next newer one by reversing the newer one's patch, and must match its
# manifest in eco/sources before anything reads it. Releases are listed
# oldest first as NAME:FOLDER:PATCH, where PATCH takes the release before
# to this one, and the tree lies in FOLDER/source/rtl.
RELEASE_CHAIN := 1_2:build/frc \
                 1_3:build/p3:eco/p3/rtl.patch \
                 1_4:build/p4:eco/p4/rtl.patch \
                 1_6:build/p6:eco/p6/rtl.patch

release_name   = $(word 1,$(subst :, ,$(1)))
release_folder = $(word 2,$(subst :, ,$(1)))
release_patch  = $(word 3,$(subst :, ,$(1)))
release_check  = $(call release_folder,$(1))/source.checked

# The tree is built beside its place and moved there only once it matches,
# so a tree that failed is never read
# $(call derive_source,RELEASE,FROM_TREE,REVERSED_PATCH,PREREQUISITES)
define derive_source
$(call release_check,$(1)): $(4) $(3) eco/sources/release_$(call release_name,$(1)).sha256 scripts/release_manifest.py
	rm -rf $$@ $$(@D)/source $$(@D)/source.new && mkdir -p $$(@D)/source.new
	cp -r $(strip $(2)) $$(@D)/source.new/rtl
	$(if $(strip $(3)),patch --quiet --batch --reverse --no-backup-if-mismatch -p1 -d $$(@D)/source.new < $(strip $(3)))
	python3 scripts/release_manifest.py check eco/sources/release_$(call release_name,$(1)).sha256 $$(@D)/source.new
	mv $$(@D)/source.new $$(@D)/source
	touch $$@
endef

# The newest tree is a copy of rtl/. The folder itself is a prerequisite,
# so that a file added to or removed from rtl/ derives the trees again.
NEWEST_RELEASE := $(lastword $(RELEASE_CHAIN))
$(eval $(call derive_source,$(NEWEST_RELEASE),rtl,,rtl $(wildcard rtl/*)))

# Each older tree from the next newer one
OLDER_RELEASES := $(wordlist 2,$(words $(RELEASE_CHAIN)),older $(RELEASE_CHAIN))
NEWER_RELEASES := $(wordlist 2,$(words $(RELEASE_CHAIN)),$(RELEASE_CHAIN))
$(foreach pair,$(join $(OLDER_RELEASES),$(addprefix >,$(NEWER_RELEASES))), \
    $(eval $(call derive_source,$(word 1,$(subst >, ,$(pair))), \
        $(call release_folder,$(word 2,$(subst >, ,$(pair))))/source/rtl, \
        $(call release_patch,$(word 2,$(subst >, ,$(pair)))), \
        $(call release_check,$(word 2,$(subst >, ,$(pair)))))))

release-sources: $(foreach release,$(RELEASE_CHAIN),$(call release_check,$(release)))

# The manifests come from the release commits and need the git history
release-manifests:
	python3 scripts/release_manifest.py write

# The check must reject a copy of the base tree with one byte changed, one
# file removed and one file added. Status 1 is a rejection, and any other
# status means the check did not run.
BASE_RELEASE  := $(firstword $(RELEASE_CHAIN))
BASE_SOURCE   := $(call release_folder,$(BASE_RELEASE))/source
BASE_MANIFEST := eco/sources/release_$(call release_name,$(BASE_RELEASE)).sha256
SOURCE_CASES  := build/release_sources_case

release-sources-case: $(call release_check,$(BASE_RELEASE))
	@rm -rf $(SOURCE_CASES) && mkdir -p $(SOURCE_CASES)
	@for case in one_byte missing extra; do cp -r $(BASE_SOURCE) $(SOURCE_CASES)/$$case; done
	@sed -i -f tests/cases/release_sources/one_byte.sed $(SOURCE_CASES)/one_byte/rtl/config_port.sv
	@[ "$$(cmp -l $(BASE_SOURCE)/rtl/config_port.sv $(SOURCE_CASES)/one_byte/rtl/config_port.sv | wc -l)" -eq 1 ] \
	    || { echo "release sources case: one_byte.sed does not change exactly one byte"; exit 2; }
	@rm $(SOURCE_CASES)/missing/rtl/sync_bit.sv
	@cp $(BASE_SOURCE)/rtl/sync_bit.sv $(SOURCE_CASES)/extra/rtl/sync_bit_copy.sv
	@failed=; for case in one_byte missing extra; do \
	    python3 scripts/release_manifest.py check $(BASE_MANIFEST) $(SOURCE_CASES)/$$case \
	        > $(SOURCE_CASES)/$$case.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ]; then \
	        echo "release manifest check rejected the $$case tree, as it must"; grep '^FAIL' $(SOURCE_CASES)/$$case.log; \
	    else \
	        echo "release manifest check gave status $$status on the $$case tree"; cat $(SOURCE_CASES)/$$case.log; \
	        failed=1; \
	    fi; \
	done; [ -z "$$failed" ]

# The base database r37 is synthesized from the oldest tree, in the order
# of the manifest with the package first
RTL_NAMES := $(sort $(filter %.sv,$(shell sed -n 's/^[0-9a-f]\{64\}  //p' $(BASE_MANIFEST))))
RTL       ?= $(addprefix $(BASE_SOURCE)/,rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(RTL_NAMES)))

$(RTL): $(call release_check,$(BASE_RELEASE))

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(P6)/synth/frc.v

$(BUILD)/synth.digest: $(RTL) $(SDC) tools/synthesize.tcl

$(BUILD)/synth/frc.v: $(BUILD)/synth.digest
	$(call synthesize,$(BUILD)/synth,$(SDC),$(RTL))

# ==========================================================================
# Release 1.6 RTL
# ==========================================================================

# rtl/ holds release 1.6, the repair of the capture measurement, which is
# laid out anew on the base floorplan. design.json names its files.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
P6           := build/p6
P6_RTL       := $(DESIGN_FILES)

$(P6)/%.digest: FORCE
	$(digest)

$(P6)/synth.digest: $(P6_RTL) $(SDC) tools/synthesize.tcl

$(P6)/synth/frc.v: $(P6)/synth.digest
	$(call synthesize,$(P6)/synth,$(SDC),$(P6_RTL))

# The trees of releases 1.3 and 1.4, for the proofs
P3 := build/p3
P4 := build/p4

p3-rtl: $(call release_check,1_3:$(P3))

# ==========================================================================
# Release 1.3 proof
# ==========================================================================

# The release 1.3 tree, with the width field of every MODE_HPERIOD write
# cleared, proved to change no output from reset on against the release 1.2
# tree, and so
# are its timing controller with the width input tied to zero and its
# configuration port behind the same filter. P3_PROOFS names some of them
# (whole, timing_controller, config_port). The case gives an entry without
# a width a narrow window, and the proof must reject it.
P3_PROOFS     ?=
P3_PROOF_CASE := tests/cases/p3_proof/unset_width_checked.patch

p3-proof: $(call release_check,$(BASE_RELEASE)) $(call release_check,1_3:$(P3))
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/p3_proof.sh $(P3_PROOFS)

p3-proof-case: $(call release_check,$(BASE_RELEASE)) $(call release_check,1_3:$(P3))
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/p3_proof.sh case timing_controller $(P3_PROOF_CASE)

# ==========================================================================
# Release 1.4 proof
# ==========================================================================

# Release 1.4 holds a frame's close word for an hsync width only where the
# entry in use has one, so with no width written it must change no output
# from reset on against release 1.3. P4_GOLDEN (release 1.3), P4_CANDIDATE
# (release 1.4) and P4_BASE (release 1.2) name the trees, each a folder
# that holds rtl/ (by default the derived trees of each release), and
# P4_PROOFS some of the proofs (whole_via_1_2,
# timing_controller, frame_buffer, and whole and whole_boxed, which prove
# the block directly). The cases hold every frame, once by width_held and
# once in the writer, and must be rejected.
P4_BASE       ?= $(BASE_SOURCE)
P4_GOLDEN     ?= $(P3)/source
P4_CANDIDATE  ?= $(P4)/source
P4_PROOFS     ?=
P4_PROOF_CASE := timing_controller:tests/cases/p4_proof/every_frame_held.patch \
                 frame_buffer:tests/cases/p4_proof/close_released_by_width_alone.patch

p4-trees: release-sources

p4-proof: p4-trees
	PROOF_THREADS=$(or $(PROOF_THREADS),2) PROOF_JOBS=$(or $(PROOF_JOBS),3) \
	    scripts/p4_proof.sh --base $(P4_BASE) $(P4_GOLDEN) $(P4_CANDIDATE) $(P4_PROOFS)

p4-proof-case: p4-trees
	@for case in $(P4_PROOF_CASE); do \
	    PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/p4_proof.sh case $(P4_GOLDEN) $(P4_CANDIDATE) \
	        $${case%%:*} $${case#*:} || exit 1; \
	done

# ==========================================================================
# Layout stages
# ==========================================================================

# Each stage reads the one before it and writes its database and DEF.
# $(call stage,FOLDER,NAME,SCRIPT,INPUT,ENVIRONMENT,SETTINGS)
define stage
$(1)/$(2).digest: flow/$(3).tcl $(LOAD) $(6) $(4)
$(1)/$(2).odb: $(1)/$(2).digest
	$(5) $$(call layout_stage,flow/$(3).tcl,$(4),$(1)/$(2),$(SDC))
endef

# The stages up to routing, in a folder. The pin stage runs SCRIPT, which
# may read the files named after it.
# $(call stages,FOLDER,ENVIRONMENT,SETTINGS,PIN_SCRIPT,PIN_ENVIRONMENT,PIN_INPUTS)
define stages
$(eval $(call stage,$(1),1_floorplan,floorplan,$(1)/synth/frc.v,$(2),$(3)))
$(eval $(call stage,$(1),2_macros,macros,$(1)/1_floorplan.odb,$(2),$(3)))
$(eval $(call stage,$(1),3_pins,$(4),$(1)/2_macros.odb,$(2) $(5),$(3) $(6)))
$(eval $(call stage,$(1),4_scan_swap,scan_swap,$(1)/3_pins.odb,$(2),$(3)))
$(eval $(call stage,$(1),5_grid,grid,$(1)/4_scan_swap.odb,$(2),$(3)))
$(eval $(call stage,$(1),6_global_place,global_place,$(1)/5_grid.odb,$(2),$(3)))
$(eval $(call stage,$(1),7_scan_stitch,scan_stitch,$(1)/6_global_place.odb,$(2),$(3)))
$(eval $(call stage,$(1),8_detail_place,detail_place,$(1)/7_scan_stitch.odb,$(2),$(3)))
$(eval $(call stage,$(1),9_route_estimate,route_estimate,$(1)/8_detail_place.odb,$(2),$(3)))
$(eval $(call stage,$(1),10_clock_tree,clock_tree,$(1)/8_detail_place.odb,$(2),$(3)))
$(eval $(call stage,$(1),11_post_cts,post_cts,$(1)/10_clock_tree.odb,$(2),$(3)))
$(eval $(call stage,$(1),12_route,route,$(1)/11_post_cts.odb,$(2),$(3)))
endef

# Release 1.2's layout r37 is kept up to its pin stage, whose pin shapes
# every later layout takes so that the abstract stays the base's
$(eval $(call stages,$(BUILD),,,pins))

# ==========================================================================
# Base layout r41
# ==========================================================================

# Release 1.6's netlist laid out on the base floorplan with r37's pins: the
# stages up to routing, the routed timing round, whose repair options come
# from the layout tool's hook, and the spare plan in the routed block's
# free sites. Releases 1.3 and 1.4 reached r38 to r40 by ECOs on r37, which
# commit 2ea7aec builds.
$(eval $(call stages,$(P6),,,pins_base,FLOW_PINS_DEF=$(BUILD)/3_pins.def,$(BUILD)/3_pins.odb))

$(P6)/13_repair.digest: flow/repair_routed.tcl $(LOAD) $(ROUTED_HOOK) $(P6)/12_route.odb
$(P6)/13_repair.odb: $(P6)/13_repair.digest
	FLOW_HOOK=$(ROUTED_HOOK) $(call layout_stage,flow/repair_routed.tcl,$(P6)/12_route.odb,$(P6)/13_repair,$(SDC))

$(P6)/14_spares.digest: eco/p4/spares.tcl eco/p4/settings.tcl $(LOAD) $(P6)/13_repair.odb
$(P6)/14_spares.odb: $(P6)/14_spares.digest
	$(call layout_stage,eco/p4/spares.tcl,$(P6)/13_repair.odb,$(P6)/14_spares,$(SDC))

place: $(P6)/8_detail_place.odb
route_estimate: $(P6)/9_route_estimate.odb
clock_tree: $(P6)/11_post_cts.odb
route: $(P6)/12_route.odb
repair: $(P6)/13_repair.odb
spares: $(P6)/14_spares.odb

# The routed base database as delivered
ROUTED := $(P6)/14_spares

# ==========================================================================
# Final views
# ==========================================================================

# DEF and netlist of the routed database, and the GDS merged from the DEF
# with the kit's cell and SRAM layouts, read from the PDK at run time
FINAL := $(P6)/final

final: $(FINAL)/frc.gds

$(FINAL)/frc.def: $(ROUTED).odb
	@mkdir -p $(@D)
	cp $(ROUTED).def $@
	cp $(ROUTED).v $(FINAL)/frc.v

$(FINAL)/frc.gds: $(FINAL)/frc.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(FINAL)/merge_gds.log 2>&1 \
	    || (tail -20 $(FINAL)/merge_gds.log; exit 1)

# Placement picture with the idle and joined spares marked
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STDCELL_LEF  := $(PLATFORM_LEF)/sg13g2_stdcell.lef
SRAM_LEFS    := $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
PICTURE_LEFS  = $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef))

spare-picture: $(FINAL)/frc.def eco/p4/picture.py eco/p3/picture.py
	python3 eco/p4/picture.py $(FINAL)/frc.def doc/images/frc_spares.png $(PICTURE_LEFS)

# Picture of the routed block for the documents
picture: $(FINAL)/frc.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=doc/images/frc_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FINAL)/picture.log 2>&1 || (tail -20 $(FINAL)/picture.log; exit 1)

# ==========================================================================
# Checks
# ==========================================================================

# Constraints in every mode, macros and supplies on the placed design
$(P6)/checks_%.rpt: $(P6)/8_detail_place.odb constraints/frc_%.sdc flow/checks.tcl $(LOAD)
	$(call layout_stage,flow/checks.tcl,$<,$(basename $@),constraints/frc_$*.sdc)

checks: $(foreach mode,$(MODES),$(P6)/checks_$(mode).rpt) floorplan_check check-reset-domains

floorplan_check: $(P6)/8_detail_place.odb scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py $(P6)/8_detail_place.def --settings flow/settings.tcl --stage placed

equivalence: $(P6)/8_detail_place.odb
	$(call equivalence,$(P6)/equivalence,$(P6)/8_detail_place.v,$(P6)/synth/stages,$(P6_RTL))

ci-flow: checks equivalence

# ==========================================================================
# Continuous integration
# ==========================================================================

# The reference model's own tests, the testbench with coverage and mutants,
# the flow through placement with its constraint, macro and supply checks,
# the equivalence of the placed netlist, the early sign-off of the placed
# design, the floorplan check against its bad case and the release
# manifest check against its changed trees
SIGNOFF_CI := lock,design,bench,coverage,mutants

ci: model-test bench-check ci-flow early check-floorplan-case check-reset-domains-case check-cells-case \
    unit-cells-case check-loads-case power-units-case release-sources-case \
    bench-fast bench-fast-case check-crossing-bounds check-crossing-bounds-case cea861-check-case \
    capture-check capture-check-case unit-check unit-check-case

model-test:
	python3 -m pytest model

bench-check:
	signoff run signoff/frc.toml --only $(SIGNOFF_CI) --out build/signoff-ci

early: $(P6)/8_detail_place.odb
	signoff run signoff/frc.toml --early $(P6)/8_detail_place.def --out build/signoff-early

# Slot protocol models, outside CI; the model checker comes from Debian
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	model/slots/run.sh

# ==========================================================================
# Sign-off
# ==========================================================================

# The sign-off command on the three revisions side by side, then the
# project's own checks of the targets that it does not measure, the scan
# shift simulation and the four-state reset simulation. Every step runs,
# and the target fails if any of them failed.
# SIGNOFF_FLAGS may add --release or --record to every sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 5
SIGNOFF_CHECKS := check-floorplan check-clocks check-cells unit-cells check-reset-domains scan-check reset-check \
                  check-loads handoff-check

signoff: final raised fast
	@failed=; \
	$(MAKE) --no-print-directory -j 3 -k signoff-run signoff-raised-run signoff-fast-run \
	    || failed=" signoff-run, signoff-raised-run or signoff-fast-run"; \
	for step in $(SIGNOFF_CHECKS) $(RAISED_CHECKS) $(FAST_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi

signoff-run: final $(P6)/synth/frc.v
	signoff run signoff/frc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-frc.log 2>&1; \
	    status=$$?; tail -40 build/signoff-frc.log; exit $$status

check-floorplan: final
	python3 scripts/check_floorplan.py $(FINAL)/frc.def --settings flow/settings.tcl --stage routed

check-clocks: final
	python3 scripts/check_clocks.py $(FINAL)/frc.def --settings flow/settings.tcl \
	    --report $(FINAL)/clock_sinks.rpt

# Every standard cell drives a load; unused macro outputs are listed
check-loads: final
	python3 scripts/check_loads.py $(FINAL)/frc.v --report $(FINAL)/loads.rpt

# Asynchronous set and clear pins fed only from their own clock domain
check-reset-domains: $(P6)/synth/frc.v
	python3 scripts/check_reset_domains.py $<

# Logic as synthesized from the release 1.6 RTL, before the layout's
# buffers and inverter pairs
check-cells: $(P6)/synth/frc.v
	python3 scripts/check_cells.py $< --settings flow/settings.tcl

# Logic cells and flops of each unit, for the specification's size table
unit-cells: $(P6)/synth/frc.v
	python3 scripts/unit_cells.py $< | tee $(P6)/synth/unit_cells.rpt

# Sign-off power of each unit, ungated register group and clock gate. It
# reads a finished sign-off run and builds nothing, so a missing input stops
# it with status 2. Set POWER_SIGNOFF and POWER_NETLIST for the raised
# revision or another run, and POWER_FLAGS for more register groups or sums.
POWER_SIGNOFF ?= build/signoff/frc
POWER_NETLIST ?= $(FINAL)/frc.v
POWER_FLAGS   ?=

power-units:
	@mkdir -p build
	@python3 scripts/power_units.py $(POWER_SIGNOFF) $(POWER_NETLIST) $(POWER_FLAGS) > build/power_units_$(notdir $(POWER_SIGNOFF)).rpt; \
	status=$$?; cat build/power_units_$(notdir $(POWER_SIGNOFF)).rpt; exit $$status

# ==========================================================================
# Power over the workload's counted window
# ==========================================================================

# Power of a routed layout at the typical corner from the workload run on its
# own netlist, once over the whole run and once over the counted window. It
# reads a finished layout and builds nothing. Any layout is given by its
# database, netlist, typical parasitics and core period, and POWER_CALIBRATE
# names the sign-off folder of the same layout to compare the whole run with.
POWER_DB        ?= $(ROUTED).odb
POWER_SPEF      ?= $(ROUTED).parasitics_typ.spef
POWER_PERIOD    ?= 7.5
POWER_OUT       ?= build/power_window/frc
POWER_THREADS   ?= 4
POWER_CALIBRATE ?=
POWER_STEP_FLAGS ?= --groups 6 --sum u_vertical_scaler.u_filter_ --sum u_horizontal_scaler.u_filter_

power-window power-window-case: THREADS = $(POWER_THREADS)

# $(call power_step,ACTIVITY,OUTPUT_PREFIX)
define power_step
	POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_SCOPE=frc_tb/dut FLOW_CORNER=typ CORE_PERIOD=$(POWER_PERIOD) \
	    $(call layout_stage,flow/power.tcl,$(POWER_DB),$(2),$(SDC))
endef

power-window:
	@for file in $(POWER_DB) $(POWER_NETLIST) $(POWER_SPEF); do \
	    [ -f $$file ] || { echo "power-window: missing $$file"; exit 2; }; done
	SIM_THREADS=$(POWER_THREADS) scripts/power_activity.sh $(POWER_NETLIST) $(POWER_PERIOD) $(POWER_OUT)
	$(call power_step,$(POWER_OUT)/whole.saif,$(POWER_OUT)/whole)
	$(call power_step,$(POWER_OUT)/window.saif,$(POWER_OUT)/window)
	@grep -h annotated $(POWER_OUT)/whole.log $(POWER_OUT)/window.log
	python3 scripts/power_units.py --step $(POWER_OUT)/whole $(POWER_NETLIST) $(POWER_STEP_FLAGS) \
	    $(if $(POWER_CALIBRATE),--calibrate $(POWER_CALIBRATE)) > $(POWER_OUT)/whole.rpt \
	    || (cat $(POWER_OUT)/whole.rpt; exit 1)
	python3 scripts/power_units.py --step $(POWER_OUT)/window $(POWER_NETLIST) $(POWER_STEP_FLAGS) \
	    > $(POWER_OUT)/window.rpt || (cat $(POWER_OUT)/window.rpt; exit 1)
	@sed -n '/^Power groups/,/^total/p' $(POWER_OUT)/whole.rpt $(POWER_OUT)/window.rpt

# The step must refuse activity that annotates under 95% of the cell pins
power-window-case:
	@mkdir -p build/power_window_case
	@for file in $(POWER_DB) $(POWER_SPEF); do \
	    [ -f $$file ] || { echo "power-window-case: missing $$file"; exit 2; }; done
	@status=0; $(call power_step,tests/cases/power_window/few_pins.saif,build/power_window_case/few_pins) \
	    || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "annotates .* of the cell pins, under 95.0%" build/power_window_case/few_pins.log; then \
	    echo "power step rejected the activity of a few pins, as it must"; \
	else \
	    tail -5 build/power_window_case/few_pins.log; \
	    echo "power step gave status $$status on the activity of a few pins"; exit 1; \
	fi

# ==========================================================================
# Clock gating against the last release
# ==========================================================================

# Each unit's files in the release's tree, proved to change no output from
# reset on, with library clock gates read as enables. GATING_UNITS narrows
# the list, and whole adds the entire tree. The units' files come from the
# release 1.2 tree, whose clock gating is proved against release 1.1, and
# GATING_SOURCE=. takes them from rtl/ instead.
GATING_RELEASE ?= af67dc6
GATING_UNITS   ?=
GATING_SOURCE  ?= $(BASE_SOURCE)
GATING_TREE    := $(if $(filter $(BASE_SOURCE),$(GATING_SOURCE)),$(call release_check,$(BASE_RELEASE)))

gating-proof: $(GATING_TREE)
	PROOF_THREADS=$(or $(PROOF_THREADS),4) RTL_SOURCE=$(GATING_SOURCE) \
	    scripts/gating_proof.sh $(GATING_RELEASE) $(GATING_UNITS)

# The proof must reject a phase gate that stays shut while the phase
# search is off
gating-proof-case: $(GATING_TREE)
	PROOF_THREADS=$(or $(PROOF_THREADS),2) RTL_SOURCE=$(GATING_SOURCE) scripts/gating_proof.sh case $(GATING_RELEASE) timing_controller \
	    tests/cases/gating_proof/phase_gate_misses_manual_phase.patch

# Changed modules of the scalers against the last release, inputs free,
# the unit groups with the files of GATING_SOURCE
MODULE_GROUPS ?=

module-proof: $(GATING_TREE)
	PROOF_THREADS=$(or $(PROOF_THREADS),2) PROOF_JOBS=$(or $(PROOF_JOBS),3) RTL_SOURCE=$(GATING_SOURCE) \
	    scripts/module_proof.sh $(GATING_RELEASE) $(MODULE_GROUPS)

# The proof must reject a horizontal delay line and a vertical sample stage
# that are clocked a cycle late
module-proof-case:
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/module_proof.sh case $(GATING_RELEASE) horizontal_s3 \
	    tests/cases/module_proof/delay_line_opens_late.patch
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/module_proof.sh case $(GATING_RELEASE) vertical_filter_sample \
	    tests/cases/module_proof/sample_gate_opens_late.patch

scan-check: final
	scripts/scan_check.sh $(FINAL)/frc.v

reset-check: final
	scripts/reset_check.sh netlist $(FINAL)/frc.v

# Each project check must reject its bad case
check-cases: check-floorplan-case check-clocks-case check-cells-case unit-cells-case power-units-case scan-check-case \
	    reset-check-case check-reset-domains-case check-loads-case mutant-proof-case bench-sim-case bench-fast-case \
	    gating-proof-case p3-proof-case module-proof-case p4-proof-case release-sources-case spare-scan-case \
	    lef-compare-case cea861-check-case check-crossing-bounds-case bench-fast-case capture-check-case \
	    unit-check-case

check-floorplan-case: check-floorplan-bounds-case
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def \
	        --settings flow/settings.tcl --stage placed; then \
	    echo "floorplan check passed a bad layout"; exit 1; \
	else \
	    echo "floorplan check rejected the bad layout, as it must"; \
	fi

# Each bound must reject the placed layout when the layout misses it by an
# amount that the earlier, looser bounds accepted: judged as routed against
# a target of 54.5% (1.5 points over r41's placed 53.0%), an outline at
# 1.32:1 and a keep-out share of 0.115. The failure must name the bound.
FLOORPLAN_BOUNDS := "--stage routed --set utilization_target=54.5|utilization" \
                    "--stage placed --set aspect_target=1.32|aspect ratio" \
                    "--stage placed --set keepout_share=0.115|keep-out share"

check-floorplan-bounds-case: $(P6)/8_detail_place.odb
	@failed=; for case in $(FLOORPLAN_BOUNDS); do \
	    options=$${case%|*}; name=$${case#*|}; \
	    python3 scripts/check_floorplan.py $(P6)/8_detail_place.def --settings flow/settings.tcl \
	        $$options > $(P6)/floorplan_bound.log; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL $$name" $(P6)/floorplan_bound.log; then \
	        echo "floorplan check rejected the layout on its $$name bound, as it must"; \
	    else \
	        echo "floorplan check gave status $$status without a $$name failure"; failed=1; \
	    fi; \
	done; [ -z "$$failed" ]

# The placed design has no clock tree yet
check-clocks-case: $(P6)/8_detail_place.odb
	@if python3 scripts/check_clocks.py $(P6)/8_detail_place.def --settings flow/settings.tcl; then \
	    echo "clock check passed a design without clock trees"; exit 1; \
	else \
	    echo "clock check rejected the design without clock trees, as it must"; \
	fi

# The scan check must reject each faulty copy of the placed netlist
SCAN_CASES := $(sort $(wildcard tests/cases/scan_check/*.sed))

scan-check-case: $(P6)/8_detail_place.odb
	@[ -n "$(SCAN_CASES)" ] || { echo "no scan check cases"; exit 2; }
	@failed=; for fault in $(SCAN_CASES); do \
	    scripts/scan_check.sh case $$fault $(P6)/8_detail_place.v || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan check cases failed:$$failed"; exit 1; fi

# Status 1 is a rejection, and any other status means the check did not run
check-reset-domains-case:
	@python3 scripts/check_reset_domains.py tests/cases/reset_domains/cross_domain_clear.v \
	    --top cross_domain_clear --sdc tests/cases/reset_domains/cross_domain_clear.sdc; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "reset domain check rejected the cross-domain clear, as it must"; \
	else \
	    echo "reset domain check gave status $$status on the cross-domain clear"; exit 1; \
	fi

# The testbench's runs in the team's simulator, as the sign-off bench gives
# them; the case must fail on the planted fault of the publication tie
bench-sim:
	scripts/bench_sim.sh rtl

bench-sim-case:
	scripts/bench_sim.sh case tests/cases/faults/abort_wins_publication_tie.patch slot_collision

# The fast grade's workload at the core period of its limits, judged on the
# clock that ran, its throughput figures and the FIFO backlog. Each case log
# misses one bound and must be rejected on it.
BENCH_FAST_CASES := "slow_clock|core_clk period" "dropped_samples|capture dropped samples" \
                    "pixels_short|output pixels per cycle" "backlog_over_fifo|FIFO backlog" \
                    "unexpected_error|bench errors"

bench-fast:
	python3 scripts/bench_fast.py

bench-fast-case:
	@mkdir -p build/bench_fast
	@failed=; for case in $(BENCH_FAST_CASES); do \
	    name=$${case%|*}; bound=$${case#*|}; \
	    python3 scripts/bench_fast.py --log tests/cases/bench_fast/$$name.log > build/bench_fast/$$name.out 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL $$bound\$$" build/bench_fast/$$name.out; then \
	        echo "fast workload check rejected $$name on its $$bound, as it must"; \
	    else \
	        echo "fast workload check gave status $$status on $$name without a $$bound failure"; failed=1; \
	    fi; \
	done; [ -z "$$failed" ]

# The reset check must reject RTL whose response valid has no reset
reset-check-case:
	scripts/reset_check.sh case tests/cases/reset_check/config_port_no_reset.patch

# The CEA-861 1080p60 raster of the fast grade at 6.734 ns, held for two
# whole frames to the reference model's figures. The case must see an hsync
# end one pixel late rejected. The full run takes about 5 minutes, so CI
# runs the case alone.
.PHONY: cea861-check cea861-check-case

cea861-check:
	scripts/cea861_check.sh run

cea861-check-case:
	scripts/cea861_check.sh case tests/cases/cea861/hsync_end_one_late.txt

# Capture measurement after capture resets near the vsync and hsync pulses
# and over the frame, and with hsync held high, in the project's own
# testbench top. CAPTURE_CASES=NAME runs one case, and each case must fail
# on its bad RTL (a reverted fix or a planted mutant) in
# tests/cases/capture_check/, the patch of its own name unless
# CAPTURE_PATCHES pairs it with another case's patch.
CAPTURE_CASES   := capture_reset_near_vsync hsync_period_saturation capture_reset_near_hsync \
                   capture_reset_positions
CAPTURE_PATCHES := capture_reset_positions:capture_reset_near_vsync

.PHONY: capture-check capture-check-case

capture-check:
	scripts/capture_check.sh run $(CAPTURE_CASES)

capture-check-case:
	@failed=; for name in $(CAPTURE_CASES); do \
	    patch=$$name; \
	    for pair in $(CAPTURE_PATCHES); do \
	        if [ "$${pair%%:*}" = "$$name" ]; then patch=$${pair#*:}; fi; \
	    done; \
	    scripts/capture_check.sh case tests/cases/capture_check/$$patch.patch $$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "capture check cases failed:$$failed"; exit 1; fi

# Unit testbenches of the line port and the capture FIFO resets. Each must
# fail on the mutant survivor in tests/cases/mutant_proof/ that it was
# written for.
UNIT_BENCHES := vertical_scaler_line_port_check capture_fifo_reset_check
UNIT_CASES   := vertical_scaler_line_port_check:line_port_pending_no_reset \
                capture_fifo_reset_check:fifo_write_reset_one_stage

.PHONY: unit-check unit-check-case

unit-check:
	scripts/unit_check.sh run $(UNIT_BENCHES)

unit-check-case:
	@failed=; for pair in $(UNIT_CASES); do \
	    bench=$${pair%%:*}; patch=$${pair#*:}; \
	    scripts/unit_check.sh case tests/cases/mutant_proof/$$patch.patch $$bench || failed="$$failed $$patch"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit check cases failed:$$failed"; exit 1; fi

# Status 1 is a rejection, and any other status means the check did not run
check-loads-case:
	@python3 scripts/check_loads.py tests/cases/check_loads/unloaded_buffer.v; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "load check rejected the buffer without a load, as it must"; \
	else \
	    echo "load check gave status $$status on a buffer without a load"; exit 1; \
	fi
	@python3 scripts/check_loads.py tests/cases/check_loads/joined_spare_unloaded.v > build/check_loads_case.log; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL other logic: spare_c01_nand2_1_1 " build/check_loads_case.log \
	        && [ $$(grep -c "^FAIL other logic" build/check_loads_case.log) -eq 1 ]; then \
	    echo "load check rejected the joined spare without a load, and only it, as it must"; \
	else \
	    echo "load check gave status $$status on a joined spare without a load"; exit 1; \
	fi

# A spare flop joined to a net other than its tie net must be on a chain:
# the case renames one cluster's tie net in the delivered base layout
spare-scan-case: final
	@sed 's/^    - spare_c01_low_3 /    - spare_c01_joined /' $(FINAL)/frc.def > build/spare_scan_case.def
	@python3 scripts/check_floorplan.py build/spare_scan_case.def --settings flow/settings.tcl --stage routed \
	    > build/spare_scan_case.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL 1 scan flops are on no chain" build/spare_scan_case.log; then \
	    echo "floorplan check rejected the joined spare flop off the chains, as it must"; \
	else \
	    echo "floorplan check gave status $$status on a joined spare flop off the chains"; exit 1; \
	fi

# Mutant survivors that no test can catch, each proved to change no output
# from reset on. The case changes an output, and the proof must reject it.
MUTANT_PROOFS     := tests/cases/mutant_proof/edge_error_no_reset.patch
MUTANT_PROOF_CASE := tests/cases/mutant_proof/video_enable_no_reset.patch

mutant-proof:
	@failed=; for patch in $(MUTANT_PROOFS); do \
	    scripts/mutant_proof.sh $$patch || failed="$$failed $$patch"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs failed or undecided:$$failed"; exit 1; fi

mutant-proof-case:
	scripts/mutant_proof.sh case $(MUTANT_PROOF_CASE)

unit-cells-case:
	@python3 scripts/unit_cells.py tests/cases/unit_cells_bad/frc.v; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "unit count rejected the register of no known unit, as it must"; \
	else \
	    echo "unit count gave status $$status on a register of no known unit"; exit 1; \
	fi

power-units-case:
	@mkdir -p build
	@python3 scripts/power_units.py tests/cases/power_units/signoff tests/cases/power_units/frc.v \
	    --top-rtl tests/cases/power_units/frc.sv > build/power_units_case.rpt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL sequential: instances sum to" build/power_units_case.rpt; then \
	    echo "power breakdown rejected the per-instance file that disagrees with report.json, as it must"; \
	else \
	    cat build/power_units_case.rpt; \
	    echo "power breakdown gave status $$status on a per-instance file that disagrees with report.json"; exit 1; \
	fi

check-cells-case: $(P6)/synth/frc.v
	@if python3 scripts/check_cells.py tests/cases/cells_bad/frc.v --settings flow/settings.tcl; then \
	    echo "cell check passed a netlist far off the plan"; exit 1; \
	else \
	    echo "cell check rejected the netlist far off the plan, as it must"; \
	fi
	@if python3 scripts/check_cells.py $< --settings tests/cases/cells_bad/planned_off.tcl; then \
	    echo "cell check passed a netlist 7% off the plan"; exit 1; \
	else \
	    echo "cell check rejected the netlist 7% off the plan, as it must"; \
	fi

# ==========================================================================
# Hand-off views
# ==========================================================================

# GDS, netlist, abstract, parasitics at each corner's RC, constraints of
# each mode and a timing model at each corner. handoff-check reads them all
# back, and handoff-check-case must see it reject each planted fault.
HANDOFF  := $(P6)/handoff
CORNERS  := slow typ fast
VIEWS     = $(1)/frc.gds $(1)/frc.lef $(1)/frc.v \
            $(foreach corner,$(CORNERS),$(1)/frc_$(corner).spef $(1)/frc_$(corner).lib) \
            $(foreach mode,$(MODES),$(1)/frc_$(mode).sdc)
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_check/*/*.sed tests/cases/handoff_check/*/*.edit))

.PHONY: handoff-check handoff-check-case raised-handoff-check abstract-picture

handoff: $(call VIEWS,$(HANDOFF))

$(HANDOFF)/frc.gds: $(FINAL)/frc.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frc.v: $(FINAL)/frc.def
	@mkdir -p $(@D)
	cp $(FINAL)/frc.v $@

# Abstract and the parasitics of every corner from one extraction
$(HANDOFF)/frc.lef $(foreach corner,$(CORNERS),$(HANDOFF)/frc_$(corner).spef) &: \
        $(ROUTED).odb flow/views.tcl $(LOAD)
	@mkdir -p $(@D)
	$(call layout_stage,flow/views.tcl,$(ROUTED).odb,$(HANDOFF)/frc,$(SDC))

# Constraints of each mode as the routed block reads them
$(HANDOFF)/frc_%.sdc: $(ROUTED).odb constraints/frc_%.sdc flow/constraints_view.tcl $(LOAD)
	@mkdir -p $(@D)
	FLOW_MODE=$* $(call layout_stage,flow/constraints_view.tcl,$(ROUTED).odb,$(HANDOFF)/frc_$*,constraints/frc_$*.sdc)

# Each corner's timing view in a session of its own, on that corner's
# parasitics, from constraints without the driving cells, which name the
# slow library
$(BUILD)/timing_view.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/frc_%.lib: $(ROUTED).odb $(HANDOFF)/frc_%.spef $(BUILD)/timing_view.sdc flow/timing_view.tcl $(LOAD)
	FLOW_CORNER=$* FLOW_SPEF=$(HANDOFF)/frc_$*.spef \
	    $(call layout_stage,flow/timing_view.tcl,$(ROUTED).odb,$(HANDOFF)/frc_$*,$(BUILD)/timing_view.sdc)

# Picture of the abstract for the documents, with the shapes that the LEF
# reader finds in the keep-out
abstract-picture: $(HANDOFF)/frc.lef flow/abstract_picture.py
	python3 flow/abstract_picture.py $< doc/images/frc_abstract.png

# Every view read back, the timing views at each corner in sessions of
# their own, and the GDS against the routed DEF's die and pins
handoff-check: handoff $(FINAL)/frc.def
	python3 scripts/check_handoff.py $(HANDOFF) --def $(FINAL)/frc.def --out $(P6)/handoff_check

# Each planted fault must be rejected: status 1, where 2 means the check
# could not run. A GDS fault is a list of edits instead of a sed script.
handoff-check-case: handoff $(FINAL)/frc.def
	@[ -n "$(HANDOFF_CASES)" ] || { echo "no hand-off check cases"; exit 2; }
	@failed=; for fault in $(HANDOFF_CASES); do \
	    case_file=$$(basename $$fault); name=$$(basename $$(dirname $$fault))_$${case_file%.*}; \
	    python3 scripts/check_handoff.py $(HANDOFF) --def $(FINAL)/frc.def --case $$fault \
	        --out $(P6)/handoff_case/$$name > $(P6)/handoff_case_$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then \
	        echo "hand-off check rejected $$fault, as it must"; grep '^FAIL' $(P6)/handoff_case_$$name.log; \
	    else \
	        echo "hand-off check gave status $$status on $$fault"; tail -5 $(P6)/handoff_case_$$name.log; \
	        failed="$$failed $$fault"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off check cases failed:$$failed"; exit 1; fi

# ==========================================================================
# Raised revision
# ==========================================================================

# Timing rounds at 7.22 ns, each on the database of the round before, the
# first on the base routed database. The base RTL, scripts and database
# stay as they are, so make rebuilds the base first. A round repairs and
# places fill (eco/round.tcl), routes the signal nets with the clock nets'
# wiring held (eco/round_route.tcl), copies the clock nets' wiring back
# from its edited DEF (eco/splice_routes.py) and checks and times the
# result (eco/read_routed.tcl, eco/round_final.tcl).
RAISED         := build/frc_raised
RAISED_FINAL   := $(RAISED)/final
RAISED_HANDOFF := $(RAISED)/handoff
RAISED_ENV     := CORE_PERIOD=7.22 CORE_UNCERTAINTY=0.225
ECO_ROUNDS     := 1
LAST_ROUND     := $(RAISED)/round_$(lastword $(ECO_ROUNDS))
ROUND_SCRIPTS  := eco/round.tcl eco/round_report.tcl eco/round_route.tcl eco/splice_routes.py eco/read_routed.tcl \
                  eco/round_final.tcl eco/settings.tcl

$(RAISED)/%.digest: FORCE
	$(digest)

define eco_round
$(RAISED)/round_$(1).digest: $(ROUND_SCRIPTS) $(ECO_HOOK) $(LOAD) $(2)
$(RAISED)/round_$(1).odb: $(RAISED)/round_$(1).digest
	$(RAISED_ENV) ECO_ROUND=$(1) ECO_HOOK=$(ECO_HOOK) \
	    $$(call layout_stage,eco/round.tcl,$(2),$(RAISED)/round_$(1)_edit,$(SDC))
	ECO_TOUCHED=$(RAISED)/round_$(1)_edit.touched \
	    $$(call layout_stage,eco/round_route.tcl,$(RAISED)/round_$(1)_edit.def,$(RAISED)/round_$(1)_route,)
	python3 eco/splice_routes.py $(RAISED)/round_$(1)_route.def $(RAISED)/round_$(1)_edit.def \
	    $(RAISED)/round_$(1)_route.held $(RAISED)/round_$(1)_spliced.def
	$$(call layout_stage,eco/read_routed.tcl,$(RAISED)/round_$(1)_spliced.def,$(RAISED)/round_$(1)_spliced,)
	$(RAISED_ENV) $$(call layout_stage,eco/round_final.tcl,$(RAISED)/round_$(1)_spliced.odb,$(RAISED)/round_$(1),$(SDC))
endef

$(eval $(call eco_round,1,$(ROUTED).odb))

# A database counts by its DEF, but the routed base database also carries
# the supply connection rules that its DEF lacks, so the round follows the
# spare stage's own inputs as well
$(RAISED)/round_1.digest: $(P6)/14_spares.digest

raised: $(RAISED_FINAL)/frc.gds

$(RAISED_FINAL)/frc.def: $(LAST_ROUND).odb
	@mkdir -p $(@D)
	cp $(LAST_ROUND).def $@
	cp $(LAST_ROUND).v $(RAISED_FINAL)/frc.v

$(RAISED_FINAL)/frc.gds: $(RAISED_FINAL)/frc.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(RAISED_FINAL)/merge_gds.log 2>&1 \
	    || (tail -20 $(RAISED_FINAL)/merge_gds.log; exit 1)

# Each round's netlist against the frozen base netlist
raised-equivalence: $(foreach round,$(ECO_ROUNDS),$(RAISED)/equivalence_$(round)/report.json)

$(RAISED)/equivalence_%/report.json: $(RAISED)/round_%.odb $(FINAL)/frc.def
	$(call netlist_equivalence,$(@D),$(FINAL)/frc.v,$(RAISED)/round_$*.v)

# Sign-off of the raised revision and the project's checks on its layout
RAISED_CHECKS := raised-equivalence check-floorplan-raised check-clocks-raised \
                 scan-check-raised reset-check-raised check-loads-raised raised-handoff-check

signoff-raised: final raised
	@failed=; for step in signoff-raised-run $(RAISED_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "raised sign-off steps failed:$$failed"; exit 1; fi

signoff-raised-run: final raised $(P6)/synth/frc.v
	signoff run signoff/frc_raised.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-frc_raised.log 2>&1; \
	    status=$$?; tail -40 build/signoff-frc_raised.log; exit $$status

check-floorplan-raised: raised
	python3 scripts/check_floorplan.py $(RAISED_FINAL)/frc.def --settings flow/settings.tcl --stage routed

check-clocks-raised: raised
	python3 scripts/check_clocks.py $(RAISED_FINAL)/frc.def --settings flow/settings.tcl \
	    --period core_clk=7.22 --report $(RAISED_FINAL)/clock_sinks.rpt

check-loads-raised: raised
	python3 scripts/check_loads.py $(RAISED_FINAL)/frc.v --report $(RAISED_FINAL)/loads.rpt

scan-check-raised: raised
	scripts/scan_check.sh $(RAISED_FINAL)/frc.v

reset-check-raised: raised
	scripts/reset_check.sh netlist $(RAISED_FINAL)/frc.v

# Hand-off views of the raised revision, constrained at 7.22 ns
raised-handoff: $(call VIEWS,$(RAISED_HANDOFF))

$(RAISED_HANDOFF)/frc.gds: $(RAISED_FINAL)/frc.gds
	@mkdir -p $(@D)
	cp $< $@

$(RAISED_HANDOFF)/frc.v: $(RAISED_FINAL)/frc.def
	@mkdir -p $(@D)
	cp $(RAISED_FINAL)/frc.v $@

$(RAISED_HANDOFF)/frc.lef $(foreach corner,$(CORNERS),$(RAISED_HANDOFF)/frc_$(corner).spef) &: \
        $(LAST_ROUND).odb flow/views.tcl $(LOAD)
	@mkdir -p $(@D)
	$(RAISED_ENV) $(call layout_stage,flow/views.tcl,$(LAST_ROUND).odb,$(RAISED_HANDOFF)/frc,$(SDC))

$(RAISED_HANDOFF)/frc_%.sdc: $(LAST_ROUND).odb constraints/frc_%.sdc flow/constraints_view.tcl $(LOAD)
	@mkdir -p $(@D)
	$(RAISED_ENV) FLOW_MODE=$* \
	    $(call layout_stage,flow/constraints_view.tcl,$(LAST_ROUND).odb,$(RAISED_HANDOFF)/frc_$*,constraints/frc_$*.sdc)

$(RAISED_HANDOFF)/frc_%.lib: $(LAST_ROUND).odb $(RAISED_HANDOFF)/frc_%.spef $(BUILD)/timing_view.sdc flow/timing_view.tcl $(LOAD)
	$(RAISED_ENV) FLOW_CORNER=$* FLOW_SPEF=$(RAISED_HANDOFF)/frc_$*.spef \
	    $(call layout_stage,flow/timing_view.tcl,$(LAST_ROUND).odb,$(RAISED_HANDOFF)/frc_$*,$(BUILD)/timing_view.sdc)

raised-handoff-check: raised-handoff $(RAISED_FINAL)/frc.def
	python3 scripts/check_handoff.py $(RAISED_HANDOFF) --def $(RAISED_FINAL)/frc.def --out $(RAISED)/handoff_check

# ==========================================================================
# Fast grade
# ==========================================================================

# A new implementation of release 1.6's synthesized netlist at 6.734 ns on
# the base floorplan, macros, pins and power grid: placement, scan, clock
# trees, routing and the routed timing round as in the base flow, with the
# fast grade's settings read over the base's, then the base's spare plan
# in the routed block's free sites
FAST          := build/frc_fast
FAST_FINAL    := $(FAST)/final
FAST_HANDOFF  := $(FAST)/handoff
FAST_PERIOD   := 6.734
FAST_ENV      := CORE_PERIOD=$(FAST_PERIOD) CORE_UNCERTAINTY=0.202 FLOW_REVISION=fast
FAST_SETTINGS := flow/settings_fast.tcl

.PHONY: fast fast-handoff fast-handoff-check signoff-fast signoff-fast-run check-floorplan-fast \
        check-clocks-fast check-loads-fast scan-check-fast reset-check-fast lef-compare lef-compare-case \
        fast-picture check-crossing-bounds check-crossing-bounds-case

$(FAST)/%.digest: FORCE
	$(digest)

$(FAST)/synth/frc.v: $(P6)/synth/frc.v
	@mkdir -p $(@D)
	cp $< $@

# Its ports take the base layout's pin shapes, so that its abstract is the
# base's
$(eval $(call stages,$(FAST),$(FAST_ENV),$(FAST_SETTINGS),pins_base,FLOW_PINS_DEF=$(BUILD)/3_pins.def,$(BUILD)/3_pins.odb))

$(FAST)/13_repair.digest: flow/repair_routed.tcl $(LOAD) $(FAST_SETTINGS) $(ROUTED_HOOK) $(FAST)/12_route.odb
$(FAST)/13_repair.odb: $(FAST)/13_repair.digest
	$(FAST_ENV) FLOW_HOOK=$(ROUTED_HOOK) \
	    $(call layout_stage,flow/repair_routed.tcl,$(FAST)/12_route.odb,$(FAST)/13_repair,$(SDC))

$(FAST)/14_spares.digest: eco/p4/spares.tcl eco/p4/settings.tcl $(LOAD) $(FAST_SETTINGS) $(FAST)/13_repair.odb
$(FAST)/14_spares.odb: $(FAST)/14_spares.digest
	$(FAST_ENV) $(call layout_stage,eco/p4/spares.tcl,$(FAST)/13_repair.odb,$(FAST)/14_spares,$(SDC))

fast: $(FAST_FINAL)/frc.gds

$(FAST_FINAL)/frc.def: $(FAST)/14_spares.odb
	@mkdir -p $(@D)
	cp $(FAST)/14_spares.def $@
	cp $(FAST)/14_spares.v $(FAST_FINAL)/frc.v

$(FAST_FINAL)/frc.gds: $(FAST_FINAL)/frc.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(FAST_FINAL)/merge_gds.log 2>&1 \
	    || (tail -20 $(FAST_FINAL)/merge_gds.log; exit 1)

# Hand-off views of the fast grade, constrained at 6.734 ns
fast-handoff: $(call VIEWS,$(FAST_HANDOFF))

# Abstract and the parasitics of every corner from one extraction
$(FAST_HANDOFF)/frc.lef $(foreach corner,$(CORNERS),$(FAST_HANDOFF)/frc_$(corner).spef) &: \
        $(FAST)/14_spares.odb flow/views.tcl $(LOAD) $(FAST_SETTINGS)
	@mkdir -p $(FAST_HANDOFF)
	$(FAST_ENV) $(call layout_stage,flow/views.tcl,$(FAST)/14_spares.odb,$(FAST_HANDOFF)/frc,$(SDC))

$(FAST_HANDOFF)/frc.gds: $(FAST_FINAL)/frc.gds
	@mkdir -p $(@D)
	cp $< $@

$(FAST_HANDOFF)/frc.v: $(FAST_FINAL)/frc.def
	@mkdir -p $(@D)
	cp $(FAST_FINAL)/frc.v $@

$(FAST_HANDOFF)/frc_%.sdc: $(FAST)/14_spares.odb constraints/frc_%.sdc flow/constraints_view.tcl $(LOAD) $(FAST_SETTINGS)
	@mkdir -p $(@D)
	$(FAST_ENV) FLOW_MODE=$* \
	    $(call layout_stage,flow/constraints_view.tcl,$(FAST)/14_spares.odb,$(FAST_HANDOFF)/frc_$*,constraints/frc_$*.sdc)

$(FAST_HANDOFF)/frc_%.lib: $(FAST)/14_spares.odb $(FAST_HANDOFF)/frc_%.spef $(BUILD)/timing_view.sdc flow/timing_view.tcl \
        $(LOAD) $(FAST_SETTINGS)
	$(FAST_ENV) FLOW_CORNER=$* FLOW_SPEF=$(FAST_HANDOFF)/frc_$*.spef \
	    $(call layout_stage,flow/timing_view.tcl,$(FAST)/14_spares.odb,$(FAST_HANDOFF)/frc_$*,$(BUILD)/timing_view.sdc)

fast-handoff-check: fast-handoff $(FAST_FINAL)/frc.def
	python3 scripts/check_handoff.py $(FAST_HANDOFF) --def $(FAST_FINAL)/frc.def --out $(FAST)/handoff_check

# The abstract against the base's, which must be equal in outline, pins
# and obstructions; the case moves one pin by a track and must be rejected
lef-compare: fast-handoff handoff
	python3 scripts/compare_lef.py $(FAST_HANDOFF)/frc.lef $(HANDOFF)/frc.lef

lef-compare-case: handoff
	@mkdir -p build/lef_compare_case
	sed -f tests/cases/lef_compare/moved_pin.sed $(HANDOFF)/frc.lef > build/lef_compare_case/frc.lef
	@if cmp -s build/lef_compare_case/frc.lef $(HANDOFF)/frc.lef; then \
	    echo "lef compare case: moved_pin.sed changes nothing"; exit 2; fi
	@python3 scripts/compare_lef.py build/lef_compare_case/frc.lef $(HANDOFF)/frc.lef; status=$$?; \
	if [ $$status -eq 1 ]; then echo "LEF comparison rejected the moved pin, as it must"; \
	else echo "LEF comparison gave status $$status on the moved pin"; exit 1; fi

fast-picture: $(FAST_FINAL)/frc.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=doc/images/frc_fast_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FAST_FINAL)/picture.log 2>&1 || (tail -20 $(FAST_FINAL)/picture.log; exit 1)

# Every crossing bound against the shortest clock period of each revision
# and of the shift mode
check-crossing-bounds:
	@failed=; for period in 7.50 7.22 $(FAST_PERIOD); do \
	    tclsh scripts/check_crossing_bounds.tcl constraints/frc_func.sdc $$period || failed="$$failed func@$$period"; \
	done; \
	tclsh scripts/check_crossing_bounds.tcl constraints/frc_shift.sdc || failed="$$failed shift"; \
	if [ -n "$$failed" ]; then echo "crossing bounds failed:$$failed"; exit 1; fi

# Status 1 is a rejection, and any other status means the check did not run
check-crossing-bounds-case:
	@mkdir -p build/crossing_bounds_case
	sed -f tests/cases/crossing_bounds/fixed_bound.sed constraints/frc_func.sdc \
	    > build/crossing_bounds_case/frc_func.sdc
	@tclsh scripts/check_crossing_bounds.tcl build/crossing_bounds_case/frc_func.sdc $(FAST_PERIOD); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "crossing bound check rejected the fixed 7.22 ns bound, as it must"; \
	else \
	    echo "crossing bound check gave status $$status on the fixed 7.22 ns bound"; exit 1; \
	fi

# Sign-off of the fast grade and the project's checks on its layout
FAST_CHECKS := check-floorplan-fast check-clocks-fast check-loads-fast scan-check-fast reset-check-fast \
               lef-compare fast-handoff-check cea861-check

signoff-fast: fast
	@failed=; for step in signoff-fast-run $(FAST_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fast grade sign-off steps failed:$$failed"; exit 1; fi

signoff-fast-run: fast final $(P6)/synth/frc.v
	signoff run signoff/frc_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-frc_fast.log 2>&1; \
	    status=$$?; tail -40 build/signoff-frc_fast.log; exit $$status

check-floorplan-fast: fast
	python3 scripts/check_floorplan.py $(FAST_FINAL)/frc.def --settings flow/settings.tcl --stage routed

check-clocks-fast: fast
	python3 scripts/check_clocks.py $(FAST_FINAL)/frc.def --settings flow/settings.tcl \
	    --period core_clk=$(FAST_PERIOD) --report $(FAST_FINAL)/clock_sinks.rpt

check-loads-fast: fast
	python3 scripts/check_loads.py $(FAST_FINAL)/frc.v --report $(FAST_FINAL)/loads.rpt

scan-check-fast: fast
	scripts/scan_check.sh $(FAST_FINAL)/frc.v

reset-check-fast: fast
	scripts/reset_check.sh netlist $(FAST_FINAL)/frc.v

clean:
	rm -rf $(BUILD) $(P3) $(P4) $(P6) $(RAISED) $(FAST)

FORCE:
