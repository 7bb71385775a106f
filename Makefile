# ==========================================================================
# Makefile    Build, check and sign-off of the ovd block
# ==========================================================================

BUILD       ?= build
THREADS     ?= 4
ARRAY_WIDTH ?= 4

TOP := ovd

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LAYOUT_THREADS ?= $(THREADS)
export THREADS LAYOUT_THREADS

# The die outline is frozen with the RTL. flow/floorplan.tcl derives it
# from the synthesized area at 53% starting utilization and aspect 3.5:1
# (doc/specification.rst, section 8.4); these are the figures it gave at
# the freeze, so that later netlists keep the outline the neighbours abut.
DIE_WIDTH  ?= 83.592
DIE_HEIGHT ?= 292.572

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# --------------------------------------------------------------------------
# Sources, read from design.json
# --------------------------------------------------------------------------

RTL_FILES    := $(shell scripts/design_field files)
TB_FILES     := $(shell scripts/design_field bench.files)
TB_TOP       := $(shell scripts/design_field bench.top)
MACRO_MODELS := macros/fakeram_256x64.sv macros/fakeram7_64x256.sv
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASE_FILES    = $(wildcard tests/cases/*/*.hex)

FUNC_SDC  := constraints/ovd_func.sdc
SHIFT_SDC := constraints/ovd_shift.sdc

# --------------------------------------------------------------------------
# Stage folders and results
# --------------------------------------------------------------------------

STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth
NETLIST    := $(SYNTH_DIR)/$(TOP).synth.v
LAYOUT_DIR := $(BUILD)/layout
BENCH_DIR  := $(BUILD)/bench
SIGNOFF    := signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS)

# A stamp holds the hash of its stage's inputs and changes only with them.
# Each stage lists its inputs as STAMP_<stage> and depends on the stamp.
$(STAMPS)/%.sha: FORCE
	@STAMP_TEXT='$(STAMP_TEXT_$*)' scripts/content_stamp $@ $(STAMP_$*)

FORCE:

.PHONY: all synth bench bench-verilator bench-tall bench-sim layout equivalence early views \
        signoff-ci eco-signoff-ci eco12-signoff-ci ci signoff signoff-base signoff-eco signoff-eco12 eco-paths eco12-paths commit-views handoff readme-picture clean FORCE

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

# Every run of design.json in Verilator, then the workload in the simulator.
bench: bench-verilator bench-sim

STAMP_bench := $(RTL_FILES) $(MACRO_MODELS) $(TB_FILES) design.json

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
TALL_CASES := $(BUILD)/cases

$(TALL_CASES)/tall/meta.hex: model/gen_cases.py model/ovd_model.py
	python3 model/gen_cases.py --tall --output $(TALL_CASES) > $(BUILD)/cases_tall.log

bench-tall: $(BENCH_DIR)/verilator/V$(TB_TOP) $(TALL_CASES)/tall/meta.hex
	scripts/bench_runs $(BENCH_DIR)/verilator/V$(TB_TOP) $(BENCH_DIR)/tall "+test=tall +cases=$(TALL_CASES)/"

# --------------------------------------------------------------------------
# Layout through global placement, then its checks
# --------------------------------------------------------------------------

layout: $(PLACED_DEF)

# The placed netlist, scan chains stitched, against the RTL
equivalence: $(EQUIVALENCE_PASS)

# Constraints and taps of the placed design, at every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# --------------------------------------------------------------------------
# Continuous integration and sign-off
# --------------------------------------------------------------------------

CI_STEPS := signoff-ci eco-signoff-ci eco12-signoff-ci bench-tall synth layout equivalence early floorplan-check

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# Release 1.1's patched RTL and testbench, every run of the bench
eco-signoff-ci: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci_1_1

# Release 1.2 has release 1.1's RTL and testbench, so its configuration is
# read and its design checked, and the bench is not run twice.
eco12-signoff-ci: $(ECO_SRC)/design.json
	$(ECO12_SIGNOFF) --only lock,design --out $(BUILD)/signoff/ci_1_2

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

# Every check on the routed layouts of releases 1.0, 1.1 and 1.2, outside
# CI: the sign-off command, then the project's own checks on each routed
# layout and its views. Each runs after a failure of another, and the rule
# fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco12 || status=1; \
	echo "=== release 1.0"; cat $(BUILD)/signoff_summary.txt; \
	echo "=== release $(ECO_RELEASE)"; cat $(ECO_BUILD)/signoff_summary.txt; \
	echo "=== release $(ECO12_RELEASE)"; cat $(ECO12_BUILD)/signoff_summary.txt; \
	exit $$status

SIGNOFF_OUT    := $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := check-clocks check-vt check-xprop check-scan check-abutment check-views floorplan-check \
                  equivalence-routed
SIGNOFF_SPEF   := $(SIGNOFF_OUT)/parasitics

# The hand-off views are written from sign-off's extraction of each
# corner, taken in a first run of its parasitics check alone, so that the
# whole run can compare them with the committed views in views/. The own
# checks then time the committed views against the whole run's extraction.
SIGNOFF_EXTRACTION := $(BUILD)/signoff/extraction
COMMITTED_VIEWS    := views

signoff-base: $(NETLIST) $(LAYOUT_DIR)/finish.def $(FINAL_GDS) $(LAYOUT_DIR)/finish.png $(VIEW_LEF)
	@status=0; \
	: > $(BUILD)/signoff_summary.txt; \
	git rev-parse --short HEAD > $(BUILD)/commit.txt; \
	$(SIGNOFF) --only parasitics --out $(SIGNOFF_EXTRACTION) || status=1; \
	extraction=$(SIGNOFF_EXTRACTION)/parasitics; \
	if [[ -f $$extraction/SS.spef && -f $$extraction/TT.spef && -f $$extraction/FF.spef ]] && \
	        $(MAKE) --no-print-directory views VIEW_SPEF_ss=$$extraction/SS.spef \
	        VIEW_SPEF_tt=$$extraction/TT.spef VIEW_SPEF_ff=$$extraction/FF.spef; then \
	    echo "PASS views from sign-off's extraction" >> $(BUILD)/signoff_summary.txt; \
	else \
	    echo "FAIL views from sign-off's extraction" >> $(BUILD)/signoff_summary.txt; status=1; \
	fi; \
	start=$$SECONDS; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff run $$((SECONDS - start)) s" >> $(BUILD)/signoff_summary.txt; \
	spef_ss=$(SIGNOFF_SPEF)/SS.spef; [[ -f $$spef_ss ]] || spef_ss=; \
	spef_ff=$(SIGNOFF_SPEF)/FF.spef; [[ -f $$spef_ff ]] || spef_ff=; \
	spef_tt=$(SIGNOFF_SPEF)/TT.spef; [[ -f $$spef_tt ]] || spef_tt=; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(LAYOUT_DIR)/$(TOP).v \
	            CLOCK_SPEF_SS=$$spef_ss CLOCK_SPEF_FF=$$spef_ff VIEW_LIB_DIR=$(COMMITTED_VIEWS) \
	            ABUTMENT_LIB_SS=$(COMMITTED_VIEWS)/ovd_ss.lib ABUTMENT_LIB_FF=$(COMMITTED_VIEWS)/ovd_ff.lib \
	            $${spef_ss:+VIEW_SPEF_SS=$$spef_ss} $${spef_tt:+VIEW_SPEF_TT=$$spef_tt} \
	            $${spef_ff:+VIEW_SPEF_FF=$$spef_ff}; then \
	        echo "PASS $$check" >> $(BUILD)/signoff_summary.txt; \
	    else \
	        echo "FAIL $$check" >> $(BUILD)/signoff_summary.txt; status=1; \
	    fi; \
	done; \
	cat $(BUILD)/signoff_summary.txt; \
	exit $$status

# Release 1.1 is signed off on its own configuration in the same way. Its
# own checks run on its layout, RTL and committed views, next to the
# comparisons with release 1.0. The floorplan check is release 1.0's: the
# metal-only change moves no cell, which the frozen check of sign-off holds.
ECO_SIGNOFF       := signoff run signoff/ovd_1_1.toml -D build=$(BUILD) -j $(THREADS)
ECO_SIGNOFF_OUT   := $(BUILD)/signoff/ovd_1_1
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_SPEF  := $(ECO_SIGNOFF_OUT)/parasitics
ECO_EXTRACTION    := $(BUILD)/signoff/extraction_1_1
ECO_OWN_CHECKS    := check-clocks check-vt check-xprop check-scan check-abutment check-views
ECO_OTHER_CHECKS  := eco-equivalence-routed eco-compare eco-paths eco-base-check

signoff-eco: eco-synth $(ECO_LAYOUT)/finish.def $(ECO_GDS) $(ECO_LAYOUT)/finish.png
	@status=0; \
	summary=$(ECO_BUILD)/signoff_summary.txt; \
	: > $$summary; \
	$(ECO_SIGNOFF) --only parasitics --out $(ECO_EXTRACTION) || status=1; \
	extraction=$(ECO_EXTRACTION)/parasitics; \
	if [[ -f $$extraction/SS.spef && -f $$extraction/TT.spef && -f $$extraction/FF.spef ]] && \
	        $(MAKE) --no-print-directory eco-views VIEW_SPEF_ss=$(abspath $(ECO_EXTRACTION))/parasitics/SS.spef \
	        VIEW_SPEF_tt=$(abspath $(ECO_EXTRACTION))/parasitics/TT.spef \
	        VIEW_SPEF_ff=$(abspath $(ECO_EXTRACTION))/parasitics/FF.spef; then \
	    echo "PASS views from sign-off's extraction" >> $$summary; \
	else \
	    echo "FAIL views from sign-off's extraction" >> $$summary; status=1; \
	fi; \
	start=$$SECONDS; \
	$(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS) || status=1; \
	echo "signoff run $$((SECONDS - start)) s" >> $$summary; \
	spef_ss=$(ECO_SIGNOFF_SPEF)/SS.spef; [[ -f $$spef_ss ]] || spef_ss=; \
	spef_ff=$(ECO_SIGNOFF_SPEF)/FF.spef; [[ -f $$spef_ff ]] || spef_ff=; \
	spef_tt=$(ECO_SIGNOFF_SPEF)/TT.spef; [[ -f $$spef_tt ]] || spef_tt=; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "=== $$check (release $(ECO_RELEASE))"; \
	    if $(MAKE) --no-print-directory $$check CHECKS_DIR=$(ECO_BUILD)/checks CHECKS_LAYOUT=$(ECO_LAYOUT) \
	            SCAN_NETLIST=$(ECO_LAYOUT)/$(TOP).v XPROP_RTL="$(ECO_RTL)" \
	            CLOCK_SPEF_SS=$$spef_ss CLOCK_SPEF_FF=$$spef_ff VIEW_LIB_DIR=$(ECO_VIEWS) \
	            ABUTMENT_LIB_SS=$(ECO_VIEWS)/ovd_ss.lib ABUTMENT_LIB_FF=$(ECO_VIEWS)/ovd_ff.lib \
	            $${spef_ss:+VIEW_SPEF_SS=$$spef_ss} $${spef_tt:+VIEW_SPEF_TT=$$spef_tt} \
	            $${spef_ff:+VIEW_SPEF_FF=$$spef_ff}; then \
	        echo "PASS $$check" >> $$summary; \
	    else \
	        echo "FAIL $$check" >> $$summary; status=1; \
	    fi; \
	done; \
	for check in $(ECO_OTHER_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        echo "PASS $$check" >> $$summary; \
	    else \
	        echo "FAIL $$check" >> $$summary; status=1; \
	    fi; \
	done; \
	cat $$summary; \
	exit $$status

# Release 1.2 in the same way, on release 1.1's layout. Its floorplan check
# is release 1.0's, as for release 1.1.
ECO12_SIGNOFF       := signoff run signoff/ovd_1_2.toml -D build=$(BUILD) -j $(THREADS)
ECO12_SIGNOFF_OUT   := $(BUILD)/signoff/ovd_1_2
ECO12_SIGNOFF_FLAGS ?=
ECO12_SIGNOFF_SPEF  := $(ECO12_SIGNOFF_OUT)/parasitics
ECO12_EXTRACTION    := $(BUILD)/signoff/extraction_1_2
ECO12_OTHER_CHECKS  := eco12-equivalence-routed eco12-compare eco12-ties eco12-paths eco12-base-check

signoff-eco12: eco12-synth $(ECO12_LAYOUT)/finish.def $(ECO12_GDS) $(ECO12_LAYOUT)/finish.png
	@status=0; \
	summary=$(ECO12_BUILD)/signoff_summary.txt; \
	: > $$summary; \
	$(ECO12_SIGNOFF) --only parasitics --out $(ECO12_EXTRACTION) || status=1; \
	extraction=$(abspath $(ECO12_EXTRACTION))/parasitics; \
	if [[ -f $$extraction/SS.spef && -f $$extraction/TT.spef && -f $$extraction/FF.spef ]] && \
	        $(MAKE) --no-print-directory eco12-views VIEW_SPEF_ss=$$extraction/SS.spef \
	        VIEW_SPEF_tt=$$extraction/TT.spef VIEW_SPEF_ff=$$extraction/FF.spef; then \
	    echo "PASS views from sign-off's extraction" >> $$summary; \
	else \
	    echo "FAIL views from sign-off's extraction" >> $$summary; status=1; \
	fi; \
	start=$$SECONDS; \
	$(ECO12_SIGNOFF) --out $(ECO12_SIGNOFF_OUT) $(ECO12_SIGNOFF_FLAGS) || status=1; \
	echo "signoff run $$((SECONDS - start)) s" >> $$summary; \
	spef_ss=$(ECO12_SIGNOFF_SPEF)/SS.spef; [[ -f $$spef_ss ]] || spef_ss=; \
	spef_ff=$(ECO12_SIGNOFF_SPEF)/FF.spef; [[ -f $$spef_ff ]] || spef_ff=; \
	spef_tt=$(ECO12_SIGNOFF_SPEF)/TT.spef; [[ -f $$spef_tt ]] || spef_tt=; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "=== $$check (release $(ECO12_RELEASE))"; \
	    if $(MAKE) --no-print-directory $$check CHECKS_DIR=$(ECO12_BUILD)/checks CHECKS_LAYOUT=$(ECO12_LAYOUT) \
	            SCAN_NETLIST=$(ECO12_LAYOUT)/$(TOP).v XPROP_RTL="$(ECO_RTL)" \
	            CLOCK_SPEF_SS=$$spef_ss CLOCK_SPEF_FF=$$spef_ff VIEW_LIB_DIR=$(ECO12_VIEWS) \
	            ABUTMENT_LIB_SS=$(ECO12_VIEWS)/ovd_ss.lib ABUTMENT_LIB_FF=$(ECO12_VIEWS)/ovd_ff.lib \
	            $${spef_ss:+VIEW_SPEF_SS=$$spef_ss} $${spef_tt:+VIEW_SPEF_TT=$$spef_tt} \
	            $${spef_ff:+VIEW_SPEF_FF=$$spef_ff}; then \
	        echo "PASS $$check" >> $$summary; \
	    else \
	        echo "FAIL $$check" >> $$summary; status=1; \
	    fi; \
	done; \
	for check in $(ECO12_OTHER_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        echo "PASS $$check" >> $$summary; \
	    else \
	        echo "FAIL $$check" >> $$summary; status=1; \
	    fi; \
	done; \
	cat $$summary; \
	exit $$status

# Setup and hold through the cells whose pins release 1.2 moved: at each
# output, since a pin on a constant has no path, and at a pin moved onto
# another signal.
ECO12_PATHS := $(ECO12_BUILD)/paths

eco12-paths:
	rm -rf $(ECO12_PATHS)
	mkdir -p $(ECO12_PATHS)
	awk '$$NF == "spliced" && ($$5 ~ /^tie_high_/ || $$5 ~ /_low$$/) { sub(/^\\/, "", $$1); print $$1 "/Y" } \
	     ($$NF == "spliced" && $$5 !~ /^tie_high_/ && $$5 !~ /_low$$/) || $$NF == "permuted" \
	         { sub(/^\\/, "", $$1); print $$1 "/" $$3 }' $(ECO12_COMPARE)/netlist.txt \
	    | sort -u > $(ECO12_PATHS)/pins.txt
	test -s $(ECO12_PATHS)/pins.txt
	for corner in SS FF; do \
	    PATH_CORNER=$$corner PATH_NETLIST=$(ECO12_LAYOUT)/$(TOP).v PATH_SPEF=$(ECO12_SIGNOFF_SPEF)/$$corner.spef \
	        PATH_SDC=$(ECO12_SIGNOFF_OUT)/timing/func/$$corner/effective.sdc PATH_PINS_FILE=$(ECO12_PATHS)/pins.txt \
	        PATH_OUT=$(ECO12_PATHS)/$$corner.txt \
	        timeout 1800 sta -no_init -exit checks/path_report.tcl > $(ECO12_PATHS)/$$corner.log 2>&1 \
	        || { grep 'path-report' $(ECO12_PATHS)/$$corner.log; exit 1; }; \
	    sort -k2 -n $(ECO12_PATHS)/$$corner.txt | head -n 12; \
	done

# Setup and hold through each pin that release 1.1 moved onto a spare's
# net, timed by OpenSTA on sign-off's extraction and effective constraints
# of release 1.1 in mode func, one corner a session.
ECO_PATHS := $(ECO_BUILD)/paths

eco-paths:
	rm -rf $(ECO_PATHS)
	mkdir -p $(ECO_PATHS)
	awk '$$NF == "spliced" { sub(/^\\/, "", $$1); print $$1 "/" $$3 }' $(ECO_COMPARE)/netlist.txt \
	    > $(ECO_PATHS)/pins.txt
	test -s $(ECO_PATHS)/pins.txt
	for corner in SS FF; do \
	    PATH_CORNER=$$corner PATH_NETLIST=$(ECO_LAYOUT)/$(TOP).v PATH_SPEF=$(ECO_SIGNOFF_SPEF)/$$corner.spef \
	        PATH_SDC=$(ECO_SIGNOFF_OUT)/timing/func/$$corner/effective.sdc PATH_PINS_FILE=$(ECO_PATHS)/pins.txt \
	        PATH_OUT=$(ECO_PATHS)/$$corner.txt \
	        timeout 1800 sta -no_init -exit checks/path_report.tcl > $(ECO_PATHS)/$$corner.log 2>&1 \
	        || { grep 'path-report' $(ECO_PATHS)/$$corner.log; exit 1; }; \
	    cat $(ECO_PATHS)/$$corner.txt; \
	done

# The committed views are copies of the views that make signoff wrote,
# whose header names the commit of the layout's sources.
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
# manifest of sizes and SHA-256 sums. RELEASE=1.1 or 1.2 takes that
# release's layout, views and extraction, and names the layers that changed
# from the release before it.
RELEASE     ?= 1.0
HANDOFF_RUN ?= $(notdir $(realpath $(BUILD)))
ifeq ($(RELEASE),1.0)
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_LAYOUT := $(LAYOUT_DIR)
HANDOFF_SPEF   := $(SIGNOFF_SPEF)
HANDOFF_FLAGS  :=
else ifeq ($(RELEASE),$(ECO_RELEASE))
HANDOFF_DIR    := $(BUILD)/handoff_$(subst .,_,$(RELEASE))
HANDOFF_LAYOUT := $(ECO_LAYOUT)
HANDOFF_SPEF   := $(ECO_SIGNOFF_SPEF)
HANDOFF_FLAGS  := --release $(RELEASE) --layers $(ECO_COMPARE)/gds_layers.txt
else ifeq ($(RELEASE),$(ECO12_RELEASE))
HANDOFF_DIR    := $(BUILD)/handoff_$(subst .,_,$(RELEASE))
HANDOFF_LAYOUT := $(ECO12_LAYOUT)
HANDOFF_SPEF   := $(ECO12_SIGNOFF_SPEF)
HANDOFF_FLAGS  := --release $(RELEASE) --base $(ECO_RELEASE) --layers $(ECO12_COMPARE)/gds_layers.txt
else
$(error RELEASE is 1.0, $(ECO_RELEASE) or $(ECO12_RELEASE), not $(RELEASE))
endif
HANDOFF_VIEWS := $(foreach corner,ss tt ff,$(HANDOFF_LAYOUT)/$(TOP)_$(corner).lib) $(HANDOFF_LAYOUT)/$(TOP).lef
HANDOFF_WORK  := $(BUILD)/$(notdir $(HANDOFF_DIR))_sdc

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
	    $(HANDOFF_WORK) $$(cat $(BUILD)/commit.txt) $(HANDOFF_RUN) $(THREADS) func=$(FUNC_SDC) shift=$(SHIFT_SDC)
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(HANDOFF_LAYOUT) OUTPUT=$(HANDOFF_DIR)/$(TOP)_pg.v \
	    openroad -no_splash -exit flow/handoff_netlist.tcl > $(BUILD)/$(notdir $(HANDOFF_DIR))_netlist.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(notdir $(HANDOFF_DIR))_netlist.log; exit 1; }
	python3 scripts/handoff_manifest --folder $(HANDOFF_DIR) --commit $$(cat $(BUILD)/commit.txt) \
	    --run $(HANDOFF_RUN) $(HANDOFF_FLAGS)

# The README's picture: the routed DEF of release 1.2 drawn by OpenROAD
# (flow/picture.tcl), scaled by ImageMagick. The committed file is
# generated by this rule.
README_PICTURE := doc/images/ovd_routed.png

readme-picture: $(ECO12_LAYOUT)/finish.png
	convert $< -resize x655 -colors 128 PNG8:$(README_PICTURE)

clean:
	rm -rf $(BUILD)/*
