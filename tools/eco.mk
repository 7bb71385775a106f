# ==========================================================================
# eco.mk    Release 1.1 as a metal-only change with laypnr
# ==========================================================================

# Release 1.1 is release 1.0's finished database with spare cells rewired
# by eco/ovd_1_1.changes.tcl. Its RTL and testbench are a patched copy,
# which is synthesized and proved in a build folder of its own; the
# sub-make there takes the finished database as it is (-o).
ECO_RELEASE := 1.1
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_PATCH   := eco/ovd_1_1.patch
ECO_LIST    := eco/ovd_1_1.changes.tcl
ECO_VIEWS   := views/1.1
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB       = $(addprefix $(ECO_SRC)/,$(TB_FILES))
ECO_GDS     := $(ECO_LAYOUT)/$(TOP).gds
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).synth.v
ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" TB_FILES="$(ECO_TB)" \
               -o $(ECO_LAYOUT)/finish.odb

.PHONY: eco-source eco-synth eco-layout eco-views eco-commit-views eco-equivalence-routed eco-compare \
        eco-base-check eco-bench

# --------------------------------------------------------------------------
# Patched sources and their synthesis
# --------------------------------------------------------------------------

STAMP_eco_source := eco/source.py $(ECO_PATCH) $(RTL_FILES) $(TB_FILES) design.json $(CASE_FILES)

$(ECO_SRC)/design.json: $(STAMPS)/eco_source.sha
	python3 eco/source.py --patch $(ECO_PATCH) --output $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json

eco-synth: $(ECO_SRC)/design.json
	$(ECO_MAKE) synth

# Every run of the patched bench in Verilator
eco-bench: $(ECO_SRC)/design.json
	$(ECO_MAKE) bench-verilator

# --------------------------------------------------------------------------
# Metal-only change: laypnr, four sessions
# --------------------------------------------------------------------------

# The change list is applied to the finished database, the changed nets
# are routed with every other wire held, and their wires are spliced into
# the base's DEF. Extracted timing follows at SS and FF.
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
    ECO_BASE_DB=$(LAYOUT_DIR)/finish.odb ECO_CHANGES=$(abspath $(ECO_LIST))
ECO_LAYPNR = env $(ECO_ENV) laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

STAMP_eco_layout := eco/metal_apply.tcl eco/metal_route.tcl eco/splice_def.py eco/metal_finish.tcl \
                    flow/setup.tcl flow/eco_timing.tcl $(ECO_LIST) $(FUNC_SDC) $(SHIFT_SDC) \
                    $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/finish.def

$(STAMPS)/eco_layout.sha: $(LAYOUT_DIR)/finish.odb

$(ECO_LAYOUT)/finish.odb: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	start=$$(date +%s); \
	for step in metal_apply metal_route; do \
	    log=$(ECO_LAYOUT)/logs/$$step; \
	    TIMING_CORNERS=ss $(ECO_LAYPNR) -log $$log.log eco/$$step.tcl > $$log.out 2>&1 \
	        || { tail -n 30 $$log.out; exit 1; }; \
	    tools/layout/check_log.sh $$log.log; \
	done; \
	python3 eco/splice_def.py --base $(LAYOUT_DIR)/finish.def --patched $(ECO_LAYOUT)/eco_patched.def \
	    --routed $(ECO_LAYOUT)/eco_routed.def --nets $(ECO_LAYOUT)/eco_nets.txt \
	    --output $(ECO_LAYOUT)/eco_spliced.def --report $(ECO_LAYOUT)/reports/eco_splice.txt; \
	log=$(ECO_LAYOUT)/logs/metal_finish; \
	TIMING_CORNERS=ss $(ECO_LAYPNR) -log $$log.log eco/metal_finish.tcl > $$log.out 2>&1 \
	    || { tail -n 30 $$log.out; rm -f $@; exit 1; }; \
	tools/layout/check_log.sh $$log.log || { rm -f $@; exit 1; }; \
	echo "metal change $$(( $$(date +%s) - start )) s" >> $(ECO_LAYOUT)/logs/times.txt
	for corner in ss ff; do \
	    log=$(ECO_LAYOUT)/logs/timing_$$corner; \
	    TIMING_CORNERS=$$corner ECO_STAGE=finish $(ECO_LAYPNR) -log $$log.log flow/eco_timing.tcl > $$log.out 2>&1 \
	        || { tail -n 30 $$log.out; rm -f $@; exit 1; }; \
	    cat $(ECO_LAYOUT)/reports/eco/finish_$$corner.txt; \
	done
	cp $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/outline.txt $(ECO_LAYOUT)/

$(ECO_LAYOUT)/finish.def $(ECO_LAYOUT)/$(TOP).v: $(ECO_LAYOUT)/finish.odb ;

eco-layout: $(ECO_LAYOUT)/finish.odb $(ECO_GDS) $(ECO_LAYOUT)/finish.png

$(ECO_GDS): $(ECO_LAYOUT)/finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_LAYOUT)/finish.def --gds $@ \
	    --platform $(FLOW_HOME)/platforms/asap7

$(ECO_LAYOUT)/finish.png: $(ECO_LAYOUT)/finish.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO_LAYOUT) STAGE=finish \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT)/logs/picture_finish.out 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/logs/picture_finish.out; exit 1; }

# --------------------------------------------------------------------------
# Views, proofs and comparisons of release 1.1
# --------------------------------------------------------------------------

# The views are written as release 1.0's, one corner a session, from the
# extraction that the caller names (VIEW_SPEF_ss and so on), and their
# header then names both the layout and the ECO sources.
eco-views: $(ECO_LAYOUT)/finish.odb
	$(ECO_MAKE) views
	for view in $(ECO_LAYOUT)/$(TOP)_ss.lib $(ECO_LAYOUT)/$(TOP)_tt.lib $(ECO_LAYOUT)/$(TOP)_ff.lib \
	        $(ECO_LAYOUT)/$(TOP).lef; do \
	    python3 eco/view_header.py $(ECO_RELEASE) $$view; \
	done

eco-commit-views:
	@for view in $(ECO_LAYOUT)/$(TOP)_ss.lib $(ECO_LAYOUT)/$(TOP)_tt.lib $(ECO_LAYOUT)/$(TOP)_ff.lib \
	        $(ECO_LAYOUT)/$(TOP).lef; do \
	    [[ -s $$view ]] || { echo "eco-commit-views: $$view is missing; run make signoff first"; exit 1; }; \
	    head -n 1 $$view | grep -Eq 'release $(ECO_RELEASE), written by make eco-views from the layout sources of commit [0-9a-f]+ and the ECO sources of commit [0-9a-f]+( \*/)?$$' \
	        || { echo "eco-commit-views: $$view was not written from committed sources"; exit 1; }; \
	done
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_LAYOUT)/$(TOP)_ss.lib $(ECO_LAYOUT)/$(TOP)_tt.lib $(ECO_LAYOUT)/$(TOP)_ff.lib \
	    $(ECO_LAYOUT)/$(TOP).lef $(ECO_VIEWS)/

# The changed routed netlist against the patched RTL
eco-equivalence-routed: $(ECO_LAYOUT)/finish.odb $(ECO_SRC)/design.json
	$(ECO_MAKE) equivalence-routed

# Layers and netlist of release 1.1 against release 1.0
ECO_COMPARE := $(ECO_BUILD)/compare

eco-compare: $(FINAL_GDS) $(ECO_GDS)
	mkdir -p $(ECO_COMPARE)
	$(PYTHON_EXE) scripts/gds_layer_diff --base $(FINAL_GDS) --changed $(ECO_GDS) --top $(TOP) \
	    --report $(ECO_COMPARE)/gds_layers.txt
	python3 scripts/netlist_diff --base $(LAYOUT_DIR)/$(TOP).v --changed $(ECO_LAYOUT)/$(TOP).v \
	    --spares 'spare_*' --report $(ECO_COMPARE)/netlist.txt

# The base of the change is release 1.0: its netlists carry the sums of
# the release 1.0 manifest, and its views are the committed ones.
ECO_BASE := $(ECO_BUILD)/base

eco-base-check: $(LAYOUT_DIR)/finish.odb
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)
	cp $(LAYOUT_DIR)/$(TOP).v $(ECO_BASE)/
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) OUTPUT=$(ECO_BASE)/$(TOP)_pg.v \
	    openroad -no_splash -exit flow/handoff_netlist.tcl > $(ECO_BASE)/netlist.log 2>&1 \
	    || { tail -n 20 $(ECO_BASE)/netlist.log; exit 1; }
	cd $(ECO_BASE) && sha256sum --strict -c $(abspath eco/release_1_0.sha256)
	for view in $(VIEW_LIBS) $(VIEW_LEF); do \
	    cmp $$view $(COMMITTED_VIEWS)/$$(basename $$view) || { echo "eco-base-check: $$view differs"; exit 1; }; \
	    echo "$$view: equal to the committed view"; \
	done
