# ==========================================================================
# tools.mk  Synthesis, layout and equivalence tool commands
# ==========================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
THREADS ?= 8

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# --------------------------------------------------------------------------
# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL)
# --------------------------------------------------------------------------

define synthesize
	@mkdir -p $(1)
	$(GATESYN) tools/synthesize.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || (tail -20 $(1)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
	@awk '$$3 ~ /^sg13g2_|^RM_/ { all += $$1; \
	        if ($$3 !~ /^sg13g2_(buf|tie)/ && $$3 !~ /^RM_/) logic += $$1; \
	        if ($$3 ~ /^RM_/) macros += $$1 } \
	      END { printf "synth_cells %d\nlogic_cells %d\nmacros %d\n", all, logic, macros }' \
	    $(1)/synth_cells.rpt | tee $(1)/synth_counts.rpt
endef

# Repair options of the timing rounds and of the routed round that only the
# layout tool has
ECO_HOOK    := tools/eco_repair.tcl
ROUTED_HOOK := tools/routed_repair.tcl

# --------------------------------------------------------------------------
# Layout stage: $(call layout_stage,SCRIPT,INPUT,OUTPUT_PREFIX,SDC)
# --------------------------------------------------------------------------

define layout_stage
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_SDC=$(4) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(3).log 2>&1 \
	    || (tail -30 $(3).log; exit 1)
endef

# --------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL: $(call equivalence,DIR,NETLIST,STAGES,RTL)
# --------------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with the inputs one level down. Scan outputs are taken
# off both sides, and scan_en and scan_mode are held at functional values.
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top frc $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) \
	    --remove-port scan_out -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
	    || (tail -20 $(1)/ref.log; exit 1)
	python3 tools/drop_output.py $(2) scan_out $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIBS@|$(subst $(eval) ,$(comma) ,$(SRAM_LIBS))|' \
	    tools/equivalence.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || (tail -30 eqcheck.log; exit 1)
	@tail -3 $(1)/eqcheck.log
endef

comma := ,

# --------------------------------------------------------------------------
# Equivalence of two layout netlists: $(call netlist_equivalence,DIR,GOLDEN,CANDIDATE)
# --------------------------------------------------------------------------

# Register by register in every mode, scan included, with the macros
# compared at their pins
define netlist_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	cd $$(realpath $(1)) && $(EQCHECK) in/golden.v in/candidate.v --top frc \
	    $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) --paired --clock core_clk --clock cap_clk \
	    --threads $(THREADS) --wall 1800 --report report.json --log eqcheck.log > eqcheck.out 2>&1 \
	    || (tail -30 eqcheck.out; exit 1)
	@tail -3 $(1)/eqcheck.out
endef

