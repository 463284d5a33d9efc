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

.PHONY: all p3-rtl p3-proof p3-proof-case p4-trees p4-proof p4-proof-case eco frozen-except eco-picture synth place route_estimate clock_tree route repair final picture checks floorplan_check equivalence ci-flow \
        signoff signoff-run check-floorplan check-clocks check-cells scan-check reset-check check-cases check-floorplan-case check-floorplan-bounds-case check-clocks-case check-cells-case unit-cells unit-cells-case \
        power-units power-units-case power-window power-window-case \
        ci model-test bench-check early model scan-check-case reset-check-case bench-sim bench-sim-case \
        check-reset-domains check-reset-domains-case raised raised-equivalence signoff-raised \
        signoff-raised-run check-floorplan-raised check-clocks-raised scan-check-raised reset-check-raised \
        raised-handoff mutant-proof mutant-proof-case module-proof module-proof-case \
        handoff clean FORCE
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
# Synthesis
# ==========================================================================

synth: $(BUILD)/synth/frc.v

$(BUILD)/synth.digest: $(RTL) $(SDC) tools/synthesize.tcl

$(BUILD)/synth/frc.v: $(BUILD)/synth.digest
	$(call synthesize,$(BUILD)/synth,$(SDC),$(RTL))

# ==========================================================================
# Release 1.3 RTL
# ==========================================================================

# rtl/ holds the frozen RTL of release 1.2, from which the base database
# r37 is rebuilt. The mode-width change of release 1.3 is a patch that is
# applied to a copy, and eco/p3/design.json names the patched files.
P3        := build/p3
P3_PATCH  := eco/p3/rtl.patch
P3_SOURCE := $(P3)/source

P3_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/p3/design.json"))["files"]))')

p3-rtl: $(P3_SOURCE)/applied

$(P3_SOURCE)/applied: $(RTL) $(P3_PATCH)
	rm -rf $(P3_SOURCE) && mkdir -p $(P3_SOURCE)
	cp -r rtl $(P3_SOURCE)/rtl
	patch --quiet --batch --forward -p1 -d $(P3_SOURCE) < $(P3_PATCH)
	touch $@

$(P3_RTL): $(P3_SOURCE)/applied

# The patched RTL through the same synthesis script
$(P3)/synth.digest: $(P3_RTL) $(SDC) tools/synthesize.tcl FORCE
	$(digest)

$(P3)/synth/frc.v: $(P3)/synth.digest
	$(call synthesize,$(P3)/synth,$(SDC),$(P3_RTL))

# The patched block, with the width field of every MODE_HPERIOD write
# cleared, proved to change no output from reset on against rtl/, and so
# are its timing controller with the width input tied to zero and its
# configuration port behind the same filter. P3_PROOFS names some of them
# (whole, timing_controller, config_port). The case gives an entry without
# a width a narrow window, and the proof must reject it.
P3_PROOFS     ?=
P3_PROOF_CASE := tests/cases/p3_proof/unset_width_checked.patch

p3-proof:
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/p3_proof.sh $(P3_PROOFS)

p3-proof-case:
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/p3_proof.sh case timing_controller $(P3_PROOF_CASE)

# ==========================================================================
# Release 1.4 proof
# ==========================================================================

# Release 1.4 holds a frame's close word for an hsync width only where the
# entry in use has one, so with no width written it must change no output
# from reset on against release 1.3. P4_GOLDEN (release 1.3), P4_CANDIDATE
# (release 1.4) and P4_BASE (release 1.2) name the trees, each a folder
# that holds rtl/, and P4_PROOFS some of the proofs (whole_via_1_2,
# timing_controller, frame_buffer, and whole and whole_boxed, which prove
# the block directly). The cases hold every frame, once by width_held and
# once in the writer, and must be rejected.
P4_BASE       ?= .
P4_GOLDEN     ?= $(P3_SOURCE)
P4_CANDIDATE  ?=
P4_PROOFS     ?=
P4_PROOF_CASE := timing_controller:tests/cases/p4_proof/every_frame_held.patch \
                 frame_buffer:tests/cases/p4_proof/close_released_by_width_alone.patch

p4-trees: $(if $(filter $(P3_SOURCE),$(P4_GOLDEN)),$(P3_SOURCE)/applied)
	@test -n "$(P4_CANDIDATE)" || { echo "p4-proof: P4_CANDIDATE must name the release 1.4 tree"; exit 2; }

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

# The timing round on the routed block takes the layout tool's own repair
# options from its hook
$(BUILD)/13_repair.digest: flow/repair_routed.tcl $(LOAD) $(ROUTED_HOOK) $(BUILD)/12_route.odb
$(BUILD)/13_repair.odb: $(BUILD)/13_repair.digest
	FLOW_HOOK=$(ROUTED_HOOK) $(call layout_stage,flow/repair_routed.tcl,$(BUILD)/12_route.odb,$(BUILD)/13_repair,$(SDC))

place: $(BUILD)/8_detail_place.odb
route_estimate: $(BUILD)/9_route_estimate.odb
clock_tree: $(BUILD)/11_post_cts.odb
route: $(BUILD)/12_route.odb
repair: $(BUILD)/13_repair.odb

# The routed base database of release 1.2, r37, from the frozen RTL
R37 := $(BUILD)/13_repair

# ==========================================================================
# Functional ECO of release 1.3 on r37
# ==========================================================================

# The endpoints whose function the patched RTL changes, by register
# comparison of the two synthesized netlists; then the edit list that
# carries the new cones into r37
PLATFORM_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STDCELL_LEF      := $(PLATFORM_LEF)/sg13g2_stdcell.lef
SRAM_LEFS        := $(foreach macro,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef))
TYPICAL_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
P3_LEFS           = $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef))

$(P3)/changed.txt: $(BUILD)/synth/frc.v $(P3)/synth/frc.v eco/p3/cones.py tools/changed_points.sh
	THREADS=$(THREADS) tools/changed_points.sh $(BUILD)/synth/frc.v $(P3)/synth/frc.v $(P3)/changed $@

$(P3)/edits.txt: $(P3)/changed.txt $(R37).odb eco/p3/cones.py
	python3 eco/p3/cones.py edits --old $(BUILD)/synth/frc.v --new $(P3)/synth/frc.v --routed $(R37).v \
	    --liberty $(TYPICAL_CELL_LIB) $(P3_LEFS) --changed $< --edits $@ --report $(P3)/cones.rpt

# The patch on the routed database, then the routed timing round with the
# release margins
$(P3)/%.digest: FORCE
	$(digest)

$(P3)/14_eco.digest: eco/p3/patch.tcl eco/p3/settings.tcl $(LOAD) $(P3)/edits.txt $(R37).odb
$(P3)/14_eco.odb: $(P3)/14_eco.digest
	ECO_EDITS=$(P3)/edits.txt $(call layout_stage,eco/p3/patch.tcl,$(R37).odb,$(P3)/14_eco,$(SDC))

$(P3)/15_repair.digest: flow/repair_routed.tcl $(LOAD) $(ROUTED_HOOK) $(P3)/14_eco.odb
$(P3)/15_repair.odb: $(P3)/15_repair.digest
	FLOW_HOOK=$(ROUTED_HOOK) $(call layout_stage,flow/repair_routed.tcl,$(P3)/14_eco.odb,$(P3)/15_repair,$(SDC))

eco: $(P3)/15_repair.odb

# The base sign-off's frozen exceptions, committed, from the ECO's figures
frozen-except: $(P3)/14_eco.odb
	python3 eco/p3/frozen_except.py $(P3)/14_eco.figures.rpt signoff/frc_eco_frozen.toml

# The routed base database as delivered
ROUTED := $(P3)/15_repair

# ==========================================================================
# Final views
# ==========================================================================

# DEF and netlist of a routed database, and the GDS merged from the DEF
# with the kit's cell and SRAM layouts, read from the PDK at run time. r37's
# DEF is the start of the ECO's frozen comparison.
R37_FINAL := $(BUILD)/final
FINAL     := $(P3)/final

final: $(R37_FINAL)/frc.def $(FINAL)/frc.gds

$(R37_FINAL)/frc.def: $(R37).odb
	@mkdir -p $(@D)
	cp $(R37).def $@
	cp $(R37).v $(R37_FINAL)/frc.v

$(FINAL)/frc.def: $(ROUTED).odb
	@mkdir -p $(@D)
	cp $(ROUTED).def $@
	cp $(ROUTED).v $(FINAL)/frc.v

$(FINAL)/frc.gds: $(FINAL)/frc.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ > $(FINAL)/merge_gds.log 2>&1 \
	    || (tail -20 $(FINAL)/merge_gds.log; exit 1)

# Placement picture of the ECO with the cells that r37 lacks marked
eco-picture: $(FINAL)/frc.def $(R37_FINAL)/frc.def eco/p3/picture.py
	python3 eco/p3/picture.py $(FINAL)/frc.def $(R37_FINAL)/frc.def doc/images/frc_eco_p3.png $(P3_LEFS)

# Picture of the routed block for the documents
picture: $(FINAL)/frc.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=doc/images/frc_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FINAL)/picture.log 2>&1 || (tail -20 $(FINAL)/picture.log; exit 1)

# ==========================================================================
# Checks
# ==========================================================================

# Constraints in every mode, macros and supplies on the placed design
$(BUILD)/checks_%.rpt: $(BUILD)/8_detail_place.odb constraints/frc_%.sdc flow/checks.tcl $(LOAD)
	$(call layout_stage,flow/checks.tcl,$<,$(basename $@),constraints/frc_$*.sdc)

checks: $(foreach mode,$(MODES),$(BUILD)/checks_$(mode).rpt) floorplan_check check-reset-domains

floorplan_check: $(BUILD)/8_detail_place.odb scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py $(BUILD)/8_detail_place.def --settings flow/settings.tcl --stage placed

equivalence: $(BUILD)/8_detail_place.odb
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/8_detail_place.v,$(BUILD)/synth/stages,$(RTL))

ci-flow: checks equivalence

# ==========================================================================
# Continuous integration
# ==========================================================================

# The reference model's own tests, the testbench with coverage and mutants,
# the flow through placement with its constraint, macro and supply checks,
# the equivalence of the placed netlist, the early sign-off of the placed
# design and the floorplan check against its bad case
SIGNOFF_CI := lock,design,bench,coverage,mutants

ci: model-test bench-check ci-flow early check-floorplan-case check-reset-domains-case check-cells-case \
    unit-cells-case check-loads-case power-units-case

model-test:
	python3 -m pytest model

bench-check: p3-rtl
	signoff run signoff/frc.toml --only $(SIGNOFF_CI) --out build/signoff-ci

early: $(BUILD)/8_detail_place.odb
	signoff run signoff/frc.toml --early $(BUILD)/8_detail_place.def --out build/signoff-early

# Slot protocol models, outside CI; the model checker comes from Debian
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	model/slots/run.sh

# ==========================================================================
# Sign-off
# ==========================================================================

# The sign-off command on both revisions side by side, then the project's
# own checks of the targets that it does not measure, the scan shift
# simulation and the four-state reset simulation. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS may add --release or
# --record to both sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 7
SIGNOFF_CHECKS := check-floorplan check-clocks check-cells unit-cells check-reset-domains scan-check reset-check \
                  check-loads

signoff: final raised
	@failed=; \
	$(MAKE) --no-print-directory -j 2 -k signoff-run signoff-raised-run || failed=" signoff-run or signoff-raised-run"; \
	for step in $(SIGNOFF_CHECKS) $(RAISED_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi

signoff-run: final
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
check-reset-domains: $(P3)/synth/frc.v
	python3 scripts/check_reset_domains.py $<

# Logic as synthesized from the release 1.3 RTL, before the layout's
# buffers and inverter pairs
check-cells: $(P3)/synth/frc.v
	python3 scripts/check_cells.py $< --settings flow/settings.tcl

# Logic cells and flops of each unit, for the specification's size table
unit-cells: $(P3)/synth/frc.v
	python3 scripts/unit_cells.py $< | tee $(P3)/synth/unit_cells.rpt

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
# the list, and whole adds the entire tree.
GATING_RELEASE ?= af67dc6
GATING_UNITS   ?=

gating-proof:
	PROOF_THREADS=$(or $(PROOF_THREADS),4) scripts/gating_proof.sh $(GATING_RELEASE) $(GATING_UNITS)

# The proof must reject a phase gate that stays shut while the phase
# search is off
gating-proof-case:
	PROOF_THREADS=$(or $(PROOF_THREADS),2) scripts/gating_proof.sh case $(GATING_RELEASE) timing_controller \
	    tests/cases/gating_proof/phase_gate_misses_manual_phase.patch

# Changed modules of the scalers against the last release, inputs free
MODULE_GROUPS ?=

module-proof:
	PROOF_THREADS=$(or $(PROOF_THREADS),2) PROOF_JOBS=$(or $(PROOF_JOBS),3) \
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
	    reset-check-case check-reset-domains-case check-loads-case mutant-proof-case bench-sim-case \
	    gating-proof-case p3-proof-case module-proof-case p4-proof-case

check-floorplan-case: check-floorplan-bounds-case
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def \
	        --settings flow/settings.tcl --stage placed; then \
	    echo "floorplan check passed a bad layout"; exit 1; \
	else \
	    echo "floorplan check rejected the bad layout, as it must"; \
	fi

# Each bound must reject the placed layout when the layout misses it by an
# amount that the earlier, looser bounds accepted: judged as routed (1.3
# points under the target), an outline at 1.32:1 and a keep-out share of
# 0.115. The failure must name the bound.
FLOORPLAN_BOUNDS := "--stage routed|utilization" \
                    "--stage placed --set aspect_target=1.32|aspect ratio" \
                    "--stage placed --set keepout_share=0.115|keep-out share"

check-floorplan-bounds-case: $(BUILD)/8_detail_place.odb
	@failed=; for case in $(FLOORPLAN_BOUNDS); do \
	    options=$${case%|*}; name=$${case#*|}; \
	    python3 scripts/check_floorplan.py $(BUILD)/8_detail_place.def --settings flow/settings.tcl \
	        $$options > $(BUILD)/floorplan_bound.log; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL $$name" $(BUILD)/floorplan_bound.log; then \
	        echo "floorplan check rejected the layout on its $$name bound, as it must"; \
	    else \
	        echo "floorplan check gave status $$status without a $$name failure"; failed=1; \
	    fi; \
	done; [ -z "$$failed" ]

# The placed design has no clock tree yet
check-clocks-case: $(BUILD)/8_detail_place.odb
	@if python3 scripts/check_clocks.py $(BUILD)/8_detail_place.def --settings flow/settings.tcl; then \
	    echo "clock check passed a design without clock trees"; exit 1; \
	else \
	    echo "clock check rejected the design without clock trees, as it must"; \
	fi

# The scan check must reject each faulty copy of the placed netlist
SCAN_CASES := $(sort $(wildcard tests/cases/scan_check/*.sed))

scan-check-case: $(BUILD)/8_detail_place.odb
	@[ -n "$(SCAN_CASES)" ] || { echo "no scan check cases"; exit 2; }
	@failed=; for fault in $(SCAN_CASES); do \
	    scripts/scan_check.sh case $$fault $(BUILD)/8_detail_place.v || failed="$$failed $$fault"; \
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
bench-sim: p3-rtl
	scripts/bench_sim.sh rtl

bench-sim-case:
	scripts/bench_sim.sh case tests/cases/faults/abort_wins_publication_tie.patch slot_collision

# The reset check must reject RTL whose response valid has no reset
reset-check-case:
	scripts/reset_check.sh case tests/cases/reset_check/config_port_no_reset.patch

# Status 1 is a rejection, and any other status means the check did not run
check-loads-case:
	@python3 scripts/check_loads.py tests/cases/check_loads/unloaded_buffer.v; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "load check rejected the buffer without a load, as it must"; \
	else \
	    echo "load check gave status $$status on a buffer without a load"; exit 1; \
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

check-cells-case: $(BUILD)/synth/frc.v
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
HANDOFF  := $(BUILD)/handoff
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
	python3 scripts/check_handoff.py $(HANDOFF) --def $(FINAL)/frc.def --out $(BUILD)/handoff_check

# Each planted fault must be rejected: status 1, where 2 means the check
# could not run. A GDS fault is a list of edits instead of a sed script.
handoff-check-case: handoff $(FINAL)/frc.def
	@[ -n "$(HANDOFF_CASES)" ] || { echo "no hand-off check cases"; exit 2; }
	@failed=; for fault in $(HANDOFF_CASES); do \
	    case_file=$$(basename $$fault); name=$$(basename $$(dirname $$fault))_$${case_file%.*}; \
	    python3 scripts/check_handoff.py $(HANDOFF) --def $(FINAL)/frc.def --case $$fault \
	        --out $(BUILD)/handoff_case/$$name > $(BUILD)/handoff_case_$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then \
	        echo "hand-off check rejected $$fault, as it must"; grep '^FAIL' $(BUILD)/handoff_case_$$name.log; \
	    else \
	        echo "hand-off check gave status $$status on $$fault"; tail -5 $(BUILD)/handoff_case_$$name.log; \
	        failed="$$failed $$fault"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off check cases failed:$$failed"; exit 1; fi

# ==========================================================================
# Raised revision
# ==========================================================================

# Timing rounds at 7.22 ns, each a run of eco/round.tcl on the database of
# the round before, the first on the base routed database. The base RTL,
# scripts and database stay as they are, so make rebuilds the base first.
RAISED         := build/frc_raised
RAISED_FINAL   := $(RAISED)/final
RAISED_HANDOFF := $(RAISED)/handoff
RAISED_ENV     := CORE_PERIOD=7.22 CORE_UNCERTAINTY=0.225
ECO_ROUNDS     := 1
LAST_ROUND     := $(RAISED)/round_$(lastword $(ECO_ROUNDS))

$(RAISED)/%.digest: FORCE
	$(digest)

define eco_round
$(RAISED)/round_$(1).digest: eco/round.tcl eco/settings.tcl $(ECO_HOOK) $(LOAD) $(2)
$(RAISED)/round_$(1).odb: $(RAISED)/round_$(1).digest
	$(RAISED_ENV) ECO_ROUND=$(1) ECO_HOOK=$(ECO_HOOK) $$(call layout_stage,eco/round.tcl,$(2),$(RAISED)/round_$(1),$(SDC))
endef

$(eval $(call eco_round,1,$(ROUTED).odb))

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
                 scan-check-raised reset-check-raised check-loads-raised

signoff-raised: final raised
	@failed=; for step in signoff-raised-run $(RAISED_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "raised sign-off steps failed:$$failed"; exit 1; fi

signoff-raised-run: final raised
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

clean:
	rm -rf $(BUILD) $(RAISED)

FORCE:
