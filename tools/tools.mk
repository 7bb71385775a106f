# ==========================================================================
# tools.mk    Synthesis, simulator and equivalence rules
# ==========================================================================

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner libraries of every flavour, the SRAM views last
SLOW_LIBS := $(foreach flavor,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
    $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)

# --------------------------------------------------------------------------
# Synthesis: gatesyn
# --------------------------------------------------------------------------

# Least register bits behind an inferred clock gate, from the trial of
# runs/speed_grade.rst (0 lets synthesis decide)
CLOCK_GATE_MIN_BITS ?= 16
export CLOCK_GATE_MIN_BITS

STAMP_synth      := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/cell_set.tcl
STAMP_TEXT_synth := ARRAY_WIDTH=$(ARRAY_WIDTH) CLK_PERIOD_PS=$(CLK_PERIOD_PS) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
                    SRAM_MACROS=$(SRAM_MACROS)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f '%e s elapsed, %M kB peak' -o $(SYNTH_DIR)/time.txt \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(ARRAY_WIDTH) $(FUNC_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/time.txt

# --------------------------------------------------------------------------
# Simulator: Poppy, four-state
# --------------------------------------------------------------------------

SIM_DIR := $(DESIGN_BUILD)/sim

STAMP_sim := $(RTL_FILES) $(MACRO_MODELS) $(TB_FILES) $(CASE_FILES) $(DESIGN_FILE)

$(SIM_DIR)/workload.pass: $(STAMPS)/sim.sha
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)
	poppy sim --top $(TB_TOP) --seed 1 --threads $(THREADS) --cache $(SIM_DIR)/cache \
	    -v $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_FILES) \
	    +test=workload +period_ns=$(shell scripts/design_field clocks.0.period_ns) \
	    > $(SIM_DIR)/workload.log 2>&1 \
	    || { tail -n 20 $(SIM_DIR)/workload.log; exit 1; }
	tail -n 1 $(SIM_DIR)/workload.log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $(SIM_DIR)/workload.log; exit 1; }
	touch $@

bench-sim: $(SIM_DIR)/workload.pass

# --------------------------------------------------------------------------
# Equivalence: eqcheck, netlists against the RTL
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
EQCHECK_DIR      := $(DESIGN_BUILD)/eqcheck
EQUIVALENCE_PASS := $(EQCHECK_DIR)/pass
SCAN_OUTPUTS     := scan_out
EQCHECK_WALL     ?= 1200

comma        := ,
space        := $(subst ,, )
LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))

# Proof of a netlist against a reference written from the RTL
# $(1) folder, $(2) netlist, $(3) hints folder, $(4) wall budget in seconds
# The timeout lies past the checker's own budget, so that a hang also fails.
define prove_against_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -G ARRAY_WIDTH=$(ARRAY_WIDTH) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --remove-port $(SCAN_OUTPUTS) --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 tools/strip_outputs.py $(TOP) $(SCAN_OUTPUTS) < $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL@|$(4)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && /usr/bin/time -f '%e s elapsed, %M kB peak' -o time.txt \
	    timeout $$(( $(4) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 30 eqcheck.out; exit 1; }
	tail -n 3 $(1)/eqcheck.out
	cat $(1)/time.txt
endef

# Placed netlist, scan chains stitched: the last netlist of the CI flow
STAMP_eqcheck      := $(RTL_FILES) $(PLACED_NETLIST) tools/eqcheck.yaml tools/strip_outputs.py
STAMP_TEXT_eqcheck := ARRAY_WIDTH=$(ARRAY_WIDTH)

$(STAMPS)/eqcheck.sha: $(PLACED_NETLIST) $(NETLIST)

$(EQUIVALENCE_PASS): $(STAMPS)/eqcheck.sha
	$(call prove_against_rtl,$(EQCHECK_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQCHECK_WALL))
	touch $@

# Routed netlist of finish.tcl, with the clock tree, hold and ECO buffers
# and spare cells. Spare cells need no edit: nothing reads their outputs,
# so they reach no compared point, and a spare that an ECO connects is
# proved with the rest.
ROUTED_NETLIST      ?= $(LAYOUT_DIR)/$(TOP).v
EQCHECK_ROUTED_DIR  := $(BLOCK_BUILD)/eqcheck_routed
EQCHECK_ROUTED_WALL ?= 900

STAMP_eqcheck_routed      := $(RTL_FILES) $(ROUTED_NETLIST) tools/eqcheck.yaml tools/strip_outputs.py
STAMP_TEXT_eqcheck_routed := ARRAY_WIDTH=$(ARRAY_WIDTH)

$(LAYOUT_STAMPS)/eqcheck_routed.sha: $(NETLIST)

$(EQCHECK_ROUTED_DIR)/pass: $(LAYOUT_STAMPS)/eqcheck_routed.sha
	$(call prove_against_rtl,$(EQCHECK_ROUTED_DIR),$(ROUTED_NETLIST),$(SYNTH_DIR)/stages,$(EQCHECK_ROUTED_WALL))
	touch $@

.PHONY: equivalence-routed
equivalence-routed: $(EQCHECK_ROUTED_DIR)/pass

.PHONY: eqcheck
eqcheck: equivalence
