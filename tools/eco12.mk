# ==========================================================================
# eco12.mk    Release 1.2 as a metal-only change with laypnr
# ==========================================================================

# Release 1.2 is release 1.1's finished database with the tied inputs on
# port paths moved to constants (eco_1_2/ovd_1_2.changes.tcl). Its RTL and
# testbench are release 1.1's, which are synthesized and proved again in a
# build folder of its own; the sub-make there takes the finished database
# as it is (-o).
ECO12_RELEASE := 1.2
ECO12_BUILD   := $(BUILD)/eco12
ECO12_LAYOUT  := $(ECO12_BUILD)/layout
ECO12_LIST    := eco_1_2/ovd_1_2.changes.tcl
ECO12_VIEWS   := views/1.2
ECO12_GDS     := $(ECO12_LAYOUT)/$(TOP).gds
ECO12_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO12_BUILD) RTL_FILES="$(ECO_RTL)" TB_FILES="$(ECO_TB)" \
                 -o $(ECO12_LAYOUT)/finish.odb

.PHONY: eco12-synth eco12-layout eco12-views eco12-commit-views eco12-equivalence-routed eco12-compare eco12-base-check \
        eco12-ties eco12-list

# Release 1.1's RTL, synthesized for the proof and sign-off's equiv
eco12-synth: $(ECO_SRC)/design.json
	$(ECO12_MAKE) synth

# --------------------------------------------------------------------------
# Metal-only change: laypnr, four sessions
# --------------------------------------------------------------------------

# Release 1.1's scripts on release 1.1's finished database, but for the
# routing session, which may call the router more than once
ECO12_ENV = LAYOUT_DIR=$(ECO12_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
    ECO_BASE_DB=$(ECO_LAYOUT)/finish.odb ECO_CHANGES=$(abspath $(ECO12_LIST))
ECO12_LAYPNR = env $(ECO12_ENV) laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

STAMP_eco12_layout := eco/metal_apply.tcl eco_1_2/metal_route.tcl eco/splice_def.py eco/metal_finish.tcl \
                      flow/setup.tcl flow/eco_timing.tcl $(ECO12_LIST) $(FUNC_SDC) $(SHIFT_SDC) \
                      $(ECO_LAYOUT)/finish.odb $(ECO_LAYOUT)/finish.def

$(STAMPS)/eco12_layout.sha: $(ECO_LAYOUT)/finish.odb

$(ECO12_LAYOUT)/finish.odb: $(STAMPS)/eco12_layout.sha
	rm -rf $(ECO12_LAYOUT)
	mkdir -p $(ECO12_LAYOUT)/logs $(ECO12_LAYOUT)/reports
	start=$$(date +%s); \
	for step in eco/metal_apply eco_1_2/metal_route; do \
	    log=$(ECO12_LAYOUT)/logs/$$(basename $$step); \
	    TIMING_CORNERS=ss $(ECO12_LAYPNR) -log $$log.log $$step.tcl > $$log.out 2>&1 \
	        || { tail -n 30 $$log.out; exit 1; }; \
	    tools/layout/check_log.sh $$log.log; \
	done; \
	python3 eco/splice_def.py --base $(ECO_LAYOUT)/finish.def --patched $(ECO12_LAYOUT)/eco_patched.def \
	    --routed $(ECO12_LAYOUT)/eco_routed.def --nets $(ECO12_LAYOUT)/eco_nets.txt \
	    --output $(ECO12_LAYOUT)/eco_spliced.def --report $(ECO12_LAYOUT)/reports/eco_splice.txt; \
	log=$(ECO12_LAYOUT)/logs/metal_finish; \
	TIMING_CORNERS=ss $(ECO12_LAYPNR) -log $$log.log eco/metal_finish.tcl > $$log.out 2>&1 \
	    || { tail -n 30 $$log.out; rm -f $@; exit 1; }; \
	tools/layout/check_log.sh $$log.log || { rm -f $@; exit 1; }; \
	echo "metal change $$(( $$(date +%s) - start )) s" >> $(ECO12_LAYOUT)/logs/times.txt
	for corner in ss ff; do \
	    log=$(ECO12_LAYOUT)/logs/timing_$$corner; \
	    TIMING_CORNERS=$$corner ECO_STAGE=finish $(ECO12_LAYPNR) -log $$log.log flow/eco_timing.tcl > $$log.out 2>&1 \
	        || { tail -n 30 $$log.out; rm -f $@; exit 1; }; \
	    cat $(ECO12_LAYOUT)/reports/eco/finish_$$corner.txt; \
	done
	cp $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/outline.txt $(ECO12_LAYOUT)/

$(ECO12_LAYOUT)/finish.def $(ECO12_LAYOUT)/$(TOP).v: $(ECO12_LAYOUT)/finish.odb ;

eco12-layout: $(ECO12_LAYOUT)/finish.odb $(ECO12_GDS) $(ECO12_LAYOUT)/finish.png

$(ECO12_GDS): $(ECO12_LAYOUT)/finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO12_LAYOUT)/finish.def --gds $@ \
	    --platform $(FLOW_HOME)/platforms/asap7

$(ECO12_LAYOUT)/finish.png: $(ECO12_LAYOUT)/finish.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO12_LAYOUT) STAGE=finish \
	    openroad -no_splash -exit flow/picture.tcl > $(ECO12_LAYOUT)/logs/picture_finish.out 2>&1 \
	    || { tail -n 20 $(ECO12_LAYOUT)/logs/picture_finish.out; exit 1; }

# --------------------------------------------------------------------------
# Change list and its query
# --------------------------------------------------------------------------

# The tied-pin query on release 1.1's routed netlist, and the change list
# written from it, which must equal the committed one.
ECO12_TIES := $(ECO12_BUILD)/ties

eco12-list: $(ECO_LAYOUT)/finish.odb
	mkdir -p $(ECO12_TIES)
	TIED_NETLIST=$(ECO_LAYOUT)/$(TOP).v TIED_OUT=$(ECO12_TIES)/base.txt \
	    timeout 1200 sta -no_init -exit eco_1_2/tied_pins.tcl > $(ECO12_TIES)/base.log 2>&1 \
	    || { tail -n 5 $(ECO12_TIES)/base.log; exit 1; }
	tail -n 1 $(ECO12_TIES)/base.log
	python3 eco_1_2/tie_list.py --query $(ECO12_TIES)/base.txt --def $(ECO_LAYOUT)/finish.def \
	    --output $(ECO12_TIES)/ovd_1_2.changes.tcl
	diff $(ECO12_LIST) $(ECO12_TIES)/ovd_1_2.changes.tcl

# No tied pair is left on a port path of release 1.2.
eco12-ties: $(ECO12_LAYOUT)/finish.odb
	mkdir -p $(ECO12_TIES)
	TIED_NETLIST=$(ECO12_LAYOUT)/$(TOP).v TIED_OUT=$(ECO12_TIES)/changed.txt TIED_EXPECT=0 \
	    timeout 1200 sta -no_init -exit eco_1_2/tied_pins.tcl > $(ECO12_TIES)/changed.log 2>&1 \
	    || { tail -n 5 $(ECO12_TIES)/changed.log; exit 1; }
	tail -n 1 $(ECO12_TIES)/changed.log

# --------------------------------------------------------------------------
# Views, proofs and comparisons of release 1.2
# --------------------------------------------------------------------------

# The views are written one corner a session, from the extraction that the
# caller names (VIEW_SPEF_ss and so on), by eco_1_2/views.tcl, which bounds
# the writer's output load. The constraints lose their driving cell, which
# would count into every arc, and the abstract is release 1.1's script.
ECO12_VIEW_SDC := $(ECO12_LAYOUT)/views.sdc
ECO12_VIEW_ENV  = LAYOUT_DIR=$(ECO12_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC=$(ECO12_VIEW_SDC) \
                  SHIFT_SDC=$(SHIFT_SDC)

eco12-views: $(ECO12_LAYOUT)/finish.odb
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(ECO12_VIEW_SDC)
	for corner in ss tt ff; do \
	    case $$corner in ss) spef=$(VIEW_SPEF_ss);; tt) spef=$(VIEW_SPEF_tt);; ff) spef=$(VIEW_SPEF_ff);; esac; \
	    [[ -s $$spef ]] || { echo "eco12-views: no extraction for $$corner"; exit 1; }; \
	    log=$(ECO12_LAYOUT)/logs/view_$$corner; \
	    env $(ECO12_VIEW_ENV) TIMING_CORNERS=$$corner VIEW_SPEF=$$spef \
	        laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $$log.log eco_1_2/views.tcl > $$log.out 2>&1 \
	        || { tail -n 30 $$log.out; exit 1; }; \
	    test -s $(ECO12_LAYOUT)/$(TOP)_$$corner.lib; \
	done
	env $(ECO12_VIEW_ENV) TIMING_CORNERS=ss laypnr -exit -no_splash -threads $(LAYOUT_THREADS) \
	    -log $(ECO12_LAYOUT)/logs/view_lef.log flow/abstract.tcl > $(ECO12_LAYOUT)/logs/view_lef.out 2>&1 \
	    || { tail -n 30 $(ECO12_LAYOUT)/logs/view_lef.out; exit 1; }
	for view in $(ECO12_LAYOUT)/$(TOP)_ss.lib $(ECO12_LAYOUT)/$(TOP)_tt.lib $(ECO12_LAYOUT)/$(TOP)_ff.lib \
	        $(ECO12_LAYOUT)/$(TOP).lef; do \
	    python3 eco_1_2/view_header.py $$view; \
	done

eco12-commit-views:
	@for view in $(ECO12_LAYOUT)/$(TOP)_ss.lib $(ECO12_LAYOUT)/$(TOP)_tt.lib $(ECO12_LAYOUT)/$(TOP)_ff.lib \
	        $(ECO12_LAYOUT)/$(TOP).lef; do \
	    [[ -s $$view ]] || { echo "eco12-commit-views: $$view is missing; run make signoff first"; exit 1; }; \
	    head -n 1 $$view | grep -Eq 'release $(ECO12_RELEASE), written by make eco12-views from the layout sources of commit [0-9a-f]+, the release 1.1 ECO sources of commit [0-9a-f]+ and the release 1.2 ECO sources of commit [0-9a-f]+( \*/)?$$' \
	        || { echo "eco12-commit-views: $$view was not written from committed sources"; exit 1; }; \
	done
	mkdir -p $(ECO12_VIEWS)
	cp $(ECO12_LAYOUT)/$(TOP)_ss.lib $(ECO12_LAYOUT)/$(TOP)_tt.lib $(ECO12_LAYOUT)/$(TOP)_ff.lib \
	    $(ECO12_LAYOUT)/$(TOP).lef $(ECO12_VIEWS)/

# The changed routed netlist against release 1.1's RTL
eco12-equivalence-routed: $(ECO12_LAYOUT)/finish.odb $(ECO_SRC)/design.json
	$(ECO12_MAKE) equivalence-routed

# Layers and netlist of release 1.2 against release 1.1
ECO12_COMPARE := $(ECO12_BUILD)/compare

eco12-compare: $(ECO_GDS) $(ECO12_GDS)
	mkdir -p $(ECO12_COMPARE)
	$(PYTHON_EXE) scripts/gds_layer_diff --base $(ECO_GDS) --changed $(ECO12_GDS) --top $(TOP) \
	    --report $(ECO12_COMPARE)/gds_layers.txt
	python3 scripts/netlist_diff --base $(ECO_LAYOUT)/$(TOP).v --changed $(ECO12_LAYOUT)/$(TOP).v \
	    --spares 'spare_*' --report $(ECO12_COMPARE)/netlist.txt

# The base of the change is release 1.1: its netlists carry the sums of
# the release 1.1 manifest, and its views are the committed ones.
ECO12_BASE := $(ECO12_BUILD)/base

eco12-base-check: $(ECO_LAYOUT)/finish.odb
	rm -rf $(ECO12_BASE)
	mkdir -p $(ECO12_BASE)
	cp $(ECO_LAYOUT)/$(TOP).v $(ECO12_BASE)/
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO_LAYOUT) OUTPUT=$(ECO12_BASE)/$(TOP)_pg.v \
	    openroad -no_splash -exit flow/handoff_netlist.tcl > $(ECO12_BASE)/netlist.log 2>&1 \
	    || { tail -n 20 $(ECO12_BASE)/netlist.log; exit 1; }
	cd $(ECO12_BASE) && sha256sum --strict -c $(abspath eco_1_2/release_1_1.sha256)
	for view in $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP).lef; do \
	    cmp $(ECO_LAYOUT)/$$view $(ECO_VIEWS)/$$view || { echo "eco12-base-check: $$view differs"; exit 1; }; \
	    echo "$(ECO_LAYOUT)/$$view: equal to the committed view"; \
	done
