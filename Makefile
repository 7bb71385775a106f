# ==========================================================================
# Makefile    Build, check and sign-off of the ovd block
# ==========================================================================

BUILD       ?= build
THREADS     ?= 4
ARRAY_WIDTH ?= 4

TOP := ovd

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The layout runs at a fixed count of 8 router threads, at which the
# committed views and the release layouts were made, whatever THREADS
# gives synthesis, simulation and sign-off, so that a run repeats them at
# the count they were made at.
LAYOUT_THREADS ?= 8
export THREADS LAYOUT_THREADS

# One layout serves both speed grades. It is synthesized and closed at
# the 1.2 GHz grade, whose budgets are the tighter, and signed off at
# 1.2 GHz (ovd_1200) and at 1.066 GHz (ovd). The functional constraints
# take the period of clk in ps from CLK_PERIOD_PS, and a check of the
# 1.066 GHz grade sets it on its own command line.
LAYOUT_PERIOD_PS := 833
export CLK_PERIOD_PS := $(LAYOUT_PERIOD_PS)

# Three blocks share the stage scripts: the full-size block ovd (release
# 3.1), the compact derivative ovd_compact (release 4.1) and the low-power
# derivative ovd_lp (release 5.1). Each has its outline, band plan, memory
# set and stage settings in flow/blocks/BLOCK, and its layout, checks and
# hand-off set in a build folder of its own. Rules that take a layout build
# BLOCK's.
BLOCKS := ovd ovd_compact ovd_lp
BLOCK  ?= ovd
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK is $(BLOCK), not one of $(BLOCKS))
endif
BLOCK_BUILD_ovd         := $(BUILD)
BLOCK_BUILD_ovd_compact := $(BUILD)/ovd_compact
BLOCK_BUILD_ovd_lp      := $(BUILD)/ovd_lp
BLOCK_BUILD             := $(BLOCK_BUILD_$(BLOCK))

# The full-size and compact blocks share one design file and synthesized
# netlist. The low-power derivative has RTL of its own for the slab, so its
# design file, netlist, bench and proofs are built in its own folder.
DESIGN_FILE_ovd         := design.json
DESIGN_FILE_ovd_compact := design.json
DESIGN_FILE_ovd_lp      := design_lp.json
DESIGN_BUILD_ovd         := $(BUILD)
DESIGN_BUILD_ovd_compact := $(BUILD)
DESIGN_BUILD_ovd_lp      := $(BUILD)/ovd_lp
export DESIGN_FILE      := $(DESIGN_FILE_$(BLOCK))
DESIGN_BUILD            := $(DESIGN_BUILD_$(BLOCK))

# SRAM masters of each block's memory set, slab bank first
SRAM_MACROS_ovd         := fakeram_256x64 fakeram7_64x256
SRAM_MACROS_ovd_compact := fakeram_256x64 fakeram7_64x256
SRAM_MACROS_ovd_lp      := fakeram_256x128 fakeram7_64x256
export SRAM_MACROS      := $(SRAM_MACROS_$(BLOCK))

# The SRAM set as the views and the hand-off manifest name it
MEMORY_SET_ovd         := 8 fakeram_256x64 and 1 fakeram7_64x256
MEMORY_SET_ovd_compact := 8 fakeram_256x64 and 1 fakeram7_64x256
MEMORY_SET_ovd_lp      := 4 fakeram_256x128 and 1 fakeram7_64x256
MEMORY_SET             := $(MEMORY_SET_$(BLOCK))

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# --------------------------------------------------------------------------
# Sources, read from the block's design file
# --------------------------------------------------------------------------

RTL_FILES    := $(shell DESIGN_FILE=$(DESIGN_FILE) scripts/design_field files)
TB_FILES     := $(shell DESIGN_FILE=$(DESIGN_FILE) scripts/design_field bench.files)
TB_TOP       := $(shell DESIGN_FILE=$(DESIGN_FILE) scripts/design_field bench.top)
MACRO_MODELS := $(foreach macro,$(SRAM_MACROS),macros/$(macro).sv)
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASE_FILES    = $(wildcard tests/cases/*/*.hex)

FUNC_SDC  := constraints/ovd_func.sdc
SHIFT_SDC := constraints/ovd_shift.sdc

# --------------------------------------------------------------------------
# Stage folders and results
# --------------------------------------------------------------------------

STAMPS        := $(DESIGN_BUILD)/stamps
SYNTH_DIR     := $(DESIGN_BUILD)/synth
NETLIST       := $(SYNTH_DIR)/$(TOP).synth.v
LAYOUT_DIR    := $(BLOCK_BUILD)/layout
LAYOUT_STAMPS := $(BLOCK_BUILD)/stamps
BENCH_DIR     := $(DESIGN_BUILD)/bench
SIGNOFF_RUN    = signoff run signoff/$(1).toml -D build=$(BUILD) -j $(THREADS)

# The two sign-off configurations of each block's one layout and the clk
# period in ps that each grade's own checks time. The 1.2 GHz grade comes
# first.
CONFIGS_ovd         := ovd_1200 ovd
CONFIGS_ovd_compact := ovd_compact_1200 ovd_compact
CONFIGS_ovd_lp      := ovd_lp_1200 ovd_lp
CONFIGS             := $(CONFIGS_$(BLOCK))
PERIOD_ovd_1200         := 833
PERIOD_ovd              := 938
PERIOD_ovd_compact_1200 := 833
PERIOD_ovd_compact      := 938
PERIOD_ovd_lp_1200      := 833
PERIOD_ovd_lp           := 938

# Release of each block, named in its views and hand-off manifest
RELEASE_ovd         := 3.1
RELEASE_ovd_compact := 4.1
RELEASE_ovd_lp      := 5.1
RELEASE             := $(RELEASE_$(BLOCK))

# A stamp holds the hash of its stage's inputs and changes only with them.
# Each stage lists its inputs as STAMP_<stage> and depends on the stamp.
$(STAMPS)/%.sha: FORCE
	@STAMP_TEXT='$(STAMP_TEXT_$*)' scripts/content_stamp $@ $(STAMP_$*)

FORCE:

.PHONY: all synth bench bench-verilator bench-tall bench-sim layout equivalence early views \
        signoff-ci ci signoff commit-views handoff readme-picture clean FORCE

all: synth

# --------------------------------------------------------------------------
# Tool rules: synthesis, the simulator, the equivalence checker, the router
# --------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(NETLIST)

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

# Every run of the design file in Verilator, then the workload in the
# simulator.
bench: bench-verilator bench-sim

STAMP_bench := $(RTL_FILES) $(MACRO_MODELS) $(TB_FILES) $(DESIGN_FILE)

$(BENCH_DIR)/verilator/V$(TB_TOP): $(STAMPS)/bench.sha
	rm -rf $(BENCH_DIR)/verilator
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal \
	    --top-module $(TB_TOP) -Mdir $(BENCH_DIR)/verilator -v $(CELL_MODELS) \
	    $(MACRO_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

STAMP_bench_runs := $(BENCH_DIR)/verilator/V$(TB_TOP) $(CASE_FILES)

$(BENCH_DIR)/runs.pass: $(STAMPS)/bench_runs.sha
	scripts/bench_runs $(BENCH_DIR)/verilator/V$(TB_TOP) $(BENCH_DIR)/runs
	touch $@

$(STAMPS)/bench_runs.sha: $(BENCH_DIR)/verilator/V$(TB_TOP)

bench-verilator: $(BENCH_DIR)/runs.pass

# The run 'tall' takes a frame of 130 rows, so that the row numbers reach
# bit 7. At about 4.5 million cycles it is too long for the sign-off bench
# and its repeats on the netlists, so its case is generated into the build
# folder and it runs here, in Verilator on the RTL.
TALL_CASES := $(DESIGN_BUILD)/cases

$(TALL_CASES)/tall/meta.hex: model/gen_cases.py model/ovd_model.py
	mkdir -p $(DESIGN_BUILD)
	python3 model/gen_cases.py --tall --output $(TALL_CASES) > $(DESIGN_BUILD)/cases_tall.log

bench-tall: $(BENCH_DIR)/verilator/V$(TB_TOP) $(TALL_CASES)/tall/meta.hex
	scripts/bench_runs $(BENCH_DIR)/verilator/V$(TB_TOP) $(BENCH_DIR)/tall "+test=tall +cases=$(TALL_CASES)/"

# --------------------------------------------------------------------------
# Layout through global placement, then its checks
# --------------------------------------------------------------------------

layout: $(PLACED_DEF)

# The placed netlist, scan chains stitched, against the RTL
equivalence: $(EQUIVALENCE_PASS)

# Constraints and taps of the placed design, at every mode and corner of
# both grades. The two runs go side by side, each with its own folder and
# log, and the logs are printed after both.
early: $(PLACED_DEF)
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for config in $(CONFIGS); do \
	    $(call SIGNOFF_RUN,$$config) --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$$config \
	        > $(BUILD)/signoff/early_$$config.log 2>&1 & \
	done; \
	for config in $(CONFIGS); do wait -n || status=1; done; \
	cat $(foreach config,$(CONFIGS),$(BUILD)/signoff/early_$(config).log); \
	exit $$status

# --------------------------------------------------------------------------
# Joined inputs, pin footprint and hold cells
# --------------------------------------------------------------------------

# No cell may have two inputs on one net, in the synthesized netlist or in
# the final one. The full-size footprint is release 1.2's, pin for pin. The
# compact derivative keeps release 1.2's edges, layers and order at its own
# outline, and its pins are those of views/4.0 once committed. The
# low-power derivative takes release 4.0's place, so its pins are those of
# views/4.0, pin for pin.
TIES_NETLIST  ?= $(NETLIST)
TIES_DIR      := $(BLOCK_BUILD)/checks/ties
PIN_LEF       ?= $(VIEW_LEF)
PIN_REFERENCE := views/1.2/ovd.lef
DIE_SIZE      := $(shell sed -n 's/^set die_size *{\(.*\)}/\1/p' flow/blocks/$(BLOCK)/outline.tcl)
COMPACT_LEF   := views/4.0/ovd.lef

.PHONY: check-ties check-pins check-hold-cells

# The final netlist has no rule of its own, so only the synthesized one is
# made here.
check-ties: $(filter $(NETLIST),$(TIES_NETLIST))
	@mkdir -p $(TIES_DIR)
	python3 checks/tied_inputs.py $(TIES_NETLIST) --report $(TIES_DIR)/$(basename $(notdir $(TIES_NETLIST))).txt

check-pins: $(PIN_LEF)
ifeq ($(BLOCK),ovd)
	python3 checks/pin_compare.py $(PIN_LEF) --reference $(PIN_REFERENCE)
else ifeq ($(BLOCK),ovd_lp)
	python3 checks/pin_compare.py $(PIN_LEF) --reference $(COMPACT_LEF)
else
	python3 checks/pin_compare.py $(PIN_LEF) --reference $(PIN_REFERENCE) --placement order --size $(DIE_SIZE)
	if [[ -f $(COMPACT_LEF) ]]; then python3 checks/pin_compare.py $(PIN_LEF) --reference $(COMPACT_LEF); \
	else echo "check-pins: $(COMPACT_LEF) is not committed yet, pins held to release 1.2's order only"; fi
endif

# Release 2.0 takes at most 1,600 hold repair cells, half of release 1.2's.
HOLD_NETLIST   ?= $(LAYOUT_DIR)/$(TOP).v
HOLD_CELLS_MAX := 1600

check-hold-cells:
	python3 checks/hold_cells.py $(HOLD_NETLIST) --max $(HOLD_CELLS_MAX)

# --------------------------------------------------------------------------
# Continuous integration and sign-off
# --------------------------------------------------------------------------

CI_STEPS := signoff-ci bench-tall synth check-ties layout equivalence early floorplan-check \
            compact-layout compact-early compact-floorplan-check \
            lp-signoff-ci lp-synth lp-check-ties lp-layout lp-equivalence lp-early lp-floorplan-check

# A rule of a derivative, from a rule name with compact- or lp- ahead
compact-%:
	$(MAKE) --no-print-directory $* BLOCK=ovd_compact

lp-%:
	$(MAKE) --no-print-directory $* BLOCK=ovd_lp

# Coverage and mutants do not depend on the clock, so the 1.2 GHz grade
# runs its lock, design file and bench only, beside the other grade.
signoff-ci:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(call SIGNOFF_RUN,$(lastword $(CONFIGS))) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_$(lastword $(CONFIGS)) > $(BUILD)/signoff/ci_$(lastword $(CONFIGS)).log 2>&1 & \
	$(call SIGNOFF_RUN,$(firstword $(CONFIGS))) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci_$(firstword $(CONFIGS)) > $(BUILD)/signoff/ci_$(firstword $(CONFIGS)).log 2>&1 & \
	wait -n || status=1; \
	wait -n || status=1; \
	cat $(foreach config,$(CONFIGS),$(BUILD)/signoff/ci_$(config).log); \
	exit $$status

# Each step runs on after a failure, as far as its own inputs allow, so that
# one run shows every stage that broke.
ci:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "--- PASS $$step ($$((SECONDS - start)) s)"; passed=$$((passed + 1)); \
	    else \
	        echo "--- FAIL $$step ($$((SECONDS - start)) s)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci_summary.txt; \
	[[ $$failed -eq 0 ]]

SIGNOFF_FLAGS  ?=
SIGNOFF_SPEF   := $(BUILD)/signoff/$(firstword $(CONFIGS))/parasitics

# Checks that time the layout against a clock run once for each grade, in
# a folder of the grade's own. The others run once for each block, but for
# the four-state reset, which simulates the RTL and runs with the full-size
# block. The low-power derivative has RTL of its own and runs it too.
PERIOD_CHECKS      := check-clocks check-abutment check-views
OWN_CHECKS_ovd     := check-vt check-xprop check-scan floorplan-check equivalence-routed check-pins check-ties \
                      check-hold-cells
OWN_CHECKS_ovd_compact := $(filter-out check-xprop,$(OWN_CHECKS_ovd))
OWN_CHECKS_ovd_lp  := $(OWN_CHECKS_ovd)
OWN_CHECKS         := $(OWN_CHECKS_$(BLOCK))

# The hand-off views are written from sign-off's extraction of each
# corner, taken in a first run of its parasitics check alone, so that the
# whole runs can compare them with the committed views. The own checks
# then time the committed views against the extraction of the 1.2 GHz run,
# which equals that of the 1.066 GHz run.
SIGNOFF_EXTRACTION_ovd         := $(BUILD)/signoff/extraction
SIGNOFF_EXTRACTION_ovd_compact := $(BUILD)/signoff/extraction_ovd_compact
SIGNOFF_EXTRACTION_ovd_lp      := $(BUILD)/signoff/extraction_ovd_lp
SIGNOFF_EXTRACTION             := $(SIGNOFF_EXTRACTION_$(BLOCK))
COMMITTED_VIEWS                := views/$(RELEASE)
SIGNOFF_SUMMARY                := $(BLOCK_BUILD)/signoff_summary_$(BLOCK).txt

OWN_CHECK_ARGS = SCAN_NETLIST=$(LAYOUT_DIR)/$(TOP).v TIES_NETLIST=$(LAYOUT_DIR)/$(TOP).v \
    CLOCK_SPEF_SS=$$spef_ss CLOCK_SPEF_FF=$$spef_ff VIEW_LIB_DIR=$(COMMITTED_VIEWS) \
    ABUTMENT_LIB_SS=$(COMMITTED_VIEWS)/ovd_ss.lib ABUTMENT_LIB_FF=$(COMMITTED_VIEWS)/ovd_ff.lib \
    $${spef_ss:+VIEW_SPEF_SS=$$spef_ss} $${spef_tt:+VIEW_SPEF_TT=$$spef_tt} $${spef_ff:+VIEW_SPEF_FF=$$spef_ff}

# Each block's sign-off summary, which signoff-block writes
SIGNOFF_SUMMARIES := $(foreach block,$(BLOCKS),$(BLOCK_BUILD_$(block))/signoff_summary_$(block).txt)

# Every block, the full-size block first: the full-size and compact blocks
# from one synthesis, the low-power derivative from its own. Each block's
# layout, views, sign-offs and own checks run on after a failure of
# another.
signoff:
	@status=0; \
	mkdir -p $(BUILD); \
	rm -f $(SIGNOFF_SUMMARIES); \
	git rev-parse --short HEAD > $(BUILD)/commit.txt; \
	for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory signoff-block BLOCK=$$block || status=1; \
	done; \
	for summary in $(SIGNOFF_SUMMARIES); do \
	    block=$${summary##*/signoff_summary_}; block=$${block%.txt}; \
	    echo "--- $$block"; \
	    if [[ -f $$summary ]]; then cat $$summary; else echo "FAIL $$block stopped before its sign-off"; fi; \
	done | tee $(BUILD)/signoff_summary.txt; \
	exit $$status

signoff-block: $(NETLIST) $(LAYOUT_DIR)/finish.def $(FINAL_GDS) $(LAYOUT_DIR)/finish.png $(VIEW_LEF)
	@status=0; \
	mkdir -p $(BUILD); \
	: > $(SIGNOFF_SUMMARY); \
	git rev-parse --short HEAD > $(BUILD)/commit.txt; \
	$(call SIGNOFF_RUN,$(firstword $(CONFIGS))) --only parasitics --out $(SIGNOFF_EXTRACTION) || status=1; \
	extraction=$(SIGNOFF_EXTRACTION)/parasitics; \
	if [[ -f $$extraction/SS.spef && -f $$extraction/TT.spef && -f $$extraction/FF.spef ]] && \
	        $(MAKE) --no-print-directory views VIEW_SPEF_ss=$$extraction/SS.spef \
	        VIEW_SPEF_tt=$$extraction/TT.spef VIEW_SPEF_ff=$$extraction/FF.spef; then \
	    echo "PASS views from sign-off's extraction" >> $(SIGNOFF_SUMMARY); \
	else \
	    echo "FAIL views from sign-off's extraction" >> $(SIGNOFF_SUMMARY); status=1; \
	fi; \
	for config in $(CONFIGS); do \
	    start=$$SECONDS; \
	    if $(call SIGNOFF_RUN,$$config) --out $(BUILD)/signoff/$$config $(SIGNOFF_FLAGS); then \
	        echo "PASS signoff $$config ($$((SECONDS - start)) s)" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "FAIL signoff $$config ($$((SECONDS - start)) s)" >> $(SIGNOFF_SUMMARY); status=1; \
	    fi; \
	done; \
	spef_ss=$(SIGNOFF_SPEF)/SS.spef; [[ -f $$spef_ss ]] || spef_ss=; \
	spef_ff=$(SIGNOFF_SPEF)/FF.spef; [[ -f $$spef_ff ]] || spef_ff=; \
	spef_tt=$(SIGNOFF_SPEF)/TT.spef; [[ -f $$spef_tt ]] || spef_tt=; \
	for grade in $(foreach config,$(CONFIGS),$(config):$(PERIOD_$(config))); do \
	    config=$${grade%:*}; period=$${grade#*:}; \
	    for check in $(PERIOD_CHECKS); do \
	        echo "=== $$check $$config"; \
	        if $(MAKE) --no-print-directory $$check CHECK_PERIOD_PS=$$period CHECKS_DIR=$(BUILD)/checks/$$config \
	                $(OWN_CHECK_ARGS); then \
	            echo "PASS $$check $$config" >> $(SIGNOFF_SUMMARY); \
	        else \
	            echo "FAIL $$check $$config" >> $(SIGNOFF_SUMMARY); status=1; \
	        fi; \
	    done; \
	done; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS); then \
	        echo "PASS $$check" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "FAIL $$check" >> $(SIGNOFF_SUMMARY); status=1; \
	    fi; \
	done; \
	cat $(SIGNOFF_SUMMARY); \
	exit $$status

# The committed views are copies of the views that make signoff wrote,
# whose header names the commit of the layout's sources. A view that equals
# the committed one keeps its header (scripts/view_header).
# The rule builds nothing, so that views of another extraction never stand
# in for them.
commit-views:
	@for view in $(VIEW_LIBS) $(VIEW_LEF); do \
	    [[ -s $$view ]] || { echo "commit-views: $$view is missing; run make signoff first"; exit 1; }; \
	    head -n 1 $$view | grep -Eq 'written by make views from the layout sources of commit [0-9a-f]+( \*/)?$$' \
	        || { echo "commit-views: $$view was not written from committed sources"; exit 1; }; \
	done
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEW_LIBS) $(VIEW_LEF) $(COMMITTED_VIEWS)/

# --------------------------------------------------------------------------
# Hand-off set
# --------------------------------------------------------------------------

# Everything that chip integration takes, from the signed-off build, with a
# manifest of sizes and SHA-256 sums, for each block. Earlier releases are
# built from their release commits.
HANDOFF_RUN    ?= $(notdir $(realpath $(BUILD)))
HANDOFF_DIR    := $(BLOCK_BUILD)/handoff
HANDOFF_LAYOUT := $(LAYOUT_DIR)
HANDOFF_SPEF   := $(SIGNOFF_SPEF)
HANDOFF_FLAGS  := --release $(RELEASE) --outline $(DIE_SIZE) --memory '$(MEMORY_SET)'
HANDOFF_VIEWS  := $(foreach corner,ss tt ff,$(HANDOFF_LAYOUT)/$(TOP)_$(corner).lib) $(HANDOFF_LAYOUT)/$(TOP).lef
HANDOFF_WORK   := $(BLOCK_BUILD)/$(notdir $(HANDOFF_DIR))_sdc
HANDOFF_LOG    := $(BLOCK_BUILD)/$(notdir $(HANDOFF_DIR))_netlist.log

# The kit has one set of extraction rules, so sign-off's three extractions
# are one file and go out once. The rule stops where they differ, so that
# a kit with corner rules never loses two of them. The constraints are
# written again at each corner with the port budgets resolved to their
# reference pins, from the committed files of the signed-off commit, and
# each is timed against them (handoff/standalone_sdc).
handoff: $(HANDOFF_LAYOUT)/$(TOP).gds $(HANDOFF_LAYOUT)/finish.def
	@for file in $(HANDOFF_VIEWS) $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/TT.spef \
	        $(HANDOFF_SPEF)/FF.spef $(BUILD)/commit.txt; do \
	    [[ -s $$file ]] || { echo "handoff: $$file is missing; run make signoff first"; exit 1; }; \
	done
	@for corner in TT FF; do \
	    cmp -s $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/$$corner.spef || { \
	        echo "handoff: $(HANDOFF_SPEF)/$$corner.spef differs from SS.spef; deliver one extraction a corner"; exit 1; }; \
	done
	@git diff --quiet $$(cat $(BUILD)/commit.txt) -- $(FUNC_SDC) $(SHIFT_SDC) || { \
	    echo "handoff: $(FUNC_SDC) or $(SHIFT_SDC) differs from the signed-off commit $$(cat $(BUILD)/commit.txt)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LAYOUT)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/$(TOP).v $(HANDOFF_DIR)/
	cp $(HANDOFF_SPEF)/SS.spef $(HANDOFF_DIR)/$(TOP).spef
	handoff/standalone_sdc $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR) \
	    $(HANDOFF_WORK) $$(cat $(BUILD)/commit.txt) $(HANDOFF_RUN) $(THREADS) \
	    func_1200=$(FUNC_SDC)@$(PERIOD_ovd_1200) shift_1200=$(SHIFT_SDC)@$(PERIOD_ovd_1200) \
	    func_1066=$(FUNC_SDC)@$(PERIOD_ovd) shift_1066=$(SHIFT_SDC)@$(PERIOD_ovd)
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(HANDOFF_LAYOUT) OUTPUT=$(HANDOFF_DIR)/$(TOP)_pg.v \
	    openroad -no_splash -exit flow/handoff_netlist.tcl > $(HANDOFF_LOG) 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOG); exit 1; }
	python3 scripts/handoff_manifest --folder $(HANDOFF_DIR) --commit $$(cat $(BUILD)/commit.txt) \
	    --run $(HANDOFF_RUN) $(HANDOFF_FLAGS)

# The README's picture: the three routed blocks, each drawn by OpenROAD
# (flow/picture.tcl) at the same resolution, reduced by one factor and set
# side by side on their south edges by ImageMagick. The committed file is
# generated by this rule after make signoff.
README_PICTURE        := doc/images/ovd_blocks.png
README_BLOCK_PICTURES := $(foreach block,$(BLOCKS),$(BLOCK_BUILD_$(block))/layout/finish.png)

readme-picture:
	@for picture in $(README_BLOCK_PICTURES); do \
	    [[ -s $$picture ]] || { echo "readme-picture: $$picture is missing; run make signoff first"; exit 1; }; \
	done
	convert $(README_BLOCK_PICTURES) -resize 22% -background white -alpha remove -gravity east -splice 20x0 -gravity south +append \
	    -colors 128 PNG8:$(README_PICTURE)

clean:
	rm -rf $(BUILD)/*
