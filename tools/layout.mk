# ==========================================================================
# layout.mk    Layout stages run with laypnr
# ==========================================================================

LAYOUT_THREADS ?= 8
PYTHON_EXE     ?= python3
ECO_CHANGES      ?= flow/eco_changes.tcl
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN  ?=
ECO_METAL_ONLY   ?=

LAYOUT_STAGES  := floorplan pins power place cts route eco finish
PLACED_DEF     := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v
FINAL_GDS      := $(LAYOUT_DIR)/ovd.gds

LAYOUT_HOOKS   := tools/layout
LAYOUT_ENV = BLOCK=$(BLOCK) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(NETLIST) \
    SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_METAL_ONLY=$(ECO_METAL_ONLY)
LAYPNR = env $(LAYOUT_ENV) laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

# --------------------------------------------------------------------------
# Stage inputs
# --------------------------------------------------------------------------

# Each stage reads the database of the one before it, so that database is
# an input of its stamp, next to the scripts, the block's settings and the
# constraints. The stamps of a block's layout lie in its own build folder.
BLOCK_SETTINGS := flow/blocks/$(BLOCK)
LAYOUT_COMMON  := flow/setup.tcl flow/cell_set.tcl $(BLOCK_SETTINGS)/outline.tcl $(BLOCK_SETTINGS)/macros.tcl

STAMP_layout_floorplan := $(LAYOUT_COMMON) flow/floorplan.tcl $(NETLIST) $(FUNC_SDC)
STAMP_layout_pins      := $(LAYOUT_COMMON) flow/pins.tcl $(FUNC_SDC) $(LAYOUT_DIR)/floorplan.odb
STAMP_layout_power     := $(LAYOUT_COMMON) flow/power.tcl $(FUNC_SDC) $(LAYOUT_DIR)/pins.odb
STAMP_layout_place     := $(LAYOUT_COMMON) $(BLOCK_SETTINGS)/place.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
                          $(FUNC_SDC) $(LAYOUT_DIR)/power.odb
STAMP_layout_cts       := $(LAYOUT_COMMON) flow/cts.tcl flow/scan.tcl $(LAYOUT_HOOKS)/clock_trunk.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                          $(LAYOUT_DIR)/place.odb
STAMP_layout_route     := $(LAYOUT_COMMON) flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_DIR)/cts.odb
STAMP_layout_eco       := $(LAYOUT_COMMON) $(BLOCK_SETTINGS)/eco.mk flow/eco.tcl flow/eco_timing.tcl flow/eco_report.py $(ECO_CHANGES) \
                          $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_DIR)/route.odb
STAMP_layout_finish    := $(LAYOUT_COMMON) flow/finish.tcl $(FUNC_SDC) $(LAYOUT_DIR)/eco.odb

STAMP_TEXT_layout_eco       := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                               ECO_METAL_ONLY=$(ECO_METAL_ONLY)

$(LAYOUT_STAMPS)/%.sha: FORCE
	@STAMP_TEXT='$(STAMP_TEXT_$*)' scripts/content_stamp $@ $(STAMP_$*)

$(LAYOUT_STAMPS)/layout_floorplan.sha: $(NETLIST)
$(LAYOUT_STAMPS)/layout_pins.sha:      $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_STAMPS)/layout_power.sha:     $(LAYOUT_DIR)/pins.odb
$(LAYOUT_STAMPS)/layout_place.sha:     $(LAYOUT_DIR)/power.odb
$(LAYOUT_STAMPS)/layout_cts.sha:       $(LAYOUT_DIR)/place.odb
$(LAYOUT_STAMPS)/layout_route.sha:     $(LAYOUT_DIR)/cts.odb
$(LAYOUT_STAMPS)/layout_eco.sha:       $(LAYOUT_DIR)/route.odb
$(LAYOUT_STAMPS)/layout_finish.sha:    $(LAYOUT_DIR)/eco.odb

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# A stage writes its database and DEF, and its log is then searched for
# constraints that matched nothing.
$(LAYOUT_DIR)/%.odb: $(LAYOUT_STAMPS)/layout_%.sha
	mkdir -p $(LAYOUT_DIR)/logs
	start=$$(date +%s); status=0; \
	$(LAYPNR) -log $(LAYOUT_DIR)/logs/$*.log flow/$*.tcl > $(LAYOUT_DIR)/logs/$*.out 2>&1 || status=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s exit $$status" >> $(LAYOUT_DIR)/logs/times.txt; \
	if [[ $$status -ne 0 ]]; then tail -n 30 $(LAYOUT_DIR)/logs/$*.out; rm -f $@; exit 1; fi
	tools/layout/check_log.sh $(LAYOUT_DIR)/logs/$*.log || { rm -f $@; exit 1; }

# The ECO stage times the routed block one corner a session and repairs it
# in rounds, as the block's plan in flow/blocks/BLOCK/eco.mk lists them.
# Its report compares the routed database with the result.
include $(BLOCK_SETTINGS)/eco.mk
ECO_REPORT := $(LAYOUT_DIR)/reports/eco.rpt

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_STAMPS)/layout_eco.sha
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports/eco
	rm -f $(LAYOUT_DIR)/reports/eco/* $(ECO_REPORT) $(LAYOUT_DIR)/eco_*.odb $(LAYOUT_DIR)/eco_*.def
	start=$$(date +%s); \
	for step in $(ECO_STEPS); do \
	    IFS=: read -r action name corners mode kind from result <<< "$$step"; \
	    case $$action in \
	        time)   log=$(LAYOUT_DIR)/logs/eco_$${name}_$${corners}_$$mode; \
	                settings="ECO_STAGE=$$name"; script=eco_timing ;; \
	        repair) log=$(LAYOUT_DIR)/logs/eco_$${name}_$${corners/+/_}_$$mode; \
	                settings="ECO_ROUND=$$name ECO_KIND=$$kind ECO_START=$$from ECO_RESULT=$$result"; script=eco ;; \
	        *)      echo "unknown ECO step $$step"; exit 1 ;; \
	    esac; \
	    status=0; \
	    env TIMING_CORNERS="$${corners//+/ }" ECO_MODE=$$mode $$settings \
	        $(LAYPNR) -log $$log.log flow/$$script.tcl > $$log.out 2>&1 || status=$$?; \
	    if [[ $$status -ne 0 ]]; then tail -n 30 $$log.out; rm -f $@; exit 1; fi; \
	    tools/layout/check_log.sh $$log.log || { rm -f $@; exit 1; }; \
	done; \
	echo "eco $$(( $$(date +%s) - start )) s exit 0" >> $(LAYOUT_DIR)/logs/times.txt
	python3 flow/eco_report.py --layout $(LAYOUT_DIR) --steps "$(ECO_STEPS)" --output $(ECO_REPORT) \
	    || { rm -f $@; exit 1; }

$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

.PRECIOUS: $(LAYOUT_DIR)/%.odb

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: $(addprefix layout-,$(LAYOUT_STAGES)) floorplan-check shift-timing layout-picture views

$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(stage): $(LAYOUT_DIR)/$(stage).odb))
layout-finish: $(FINAL_GDS)

floorplan-check: $(PLACED_DEF)
	python3 flow/checks/check_floorplan.py --def $(PLACED_DEF) --outline $(LAYOUT_DIR)/outline.txt \
	    --macros $(BLOCK_SETTINGS)/macros.tcl --chains $(LAYOUT_DIR)/scan_chains.txt --setup flow/setup.tcl

# Placed timing in scan shift
shift-timing: $(LAYOUT_DIR)/place.odb
	STAGE=place MODE_SDC=$(SHIFT_SDC) $(LAYPNR) -log $(LAYOUT_DIR)/logs/shift_timing.log flow/timing.tcl \
	    > $(LAYOUT_DIR)/logs/shift_timing.out 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/shift_timing.out; exit 1; }

# Picture of a stage's DEF, drawn by OpenROAD
PICTURE_STAGE ?= place
layout-picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) STAGE=$* \
	    openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_$*.out 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture_$*.out; exit 1; }

# GDS of the finished layout, merged by KLayout
$(FINAL_GDS): $(LAYOUT_DIR)/finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(LAYOUT_DIR)/finish.def --gds $@ --macros '$(SRAM_MACROS)' \
	    --platform $(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Liberty at each corner and the LEF abstract come from the finished
# database, each corner in a session of its own. The writer's comment line
# gives way to a header with the commit of the layout's sources.
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/ovd_$(corner).lib)
VIEW_LEF     := $(LAYOUT_DIR)/ovd.lef
VIEW_SDC     := $(LAYOUT_DIR)/views.sdc

views: $(VIEW_LIBS) $(VIEW_LEF)

# The driving cell of the constraints would count into every arc of a
# view, so the views are timed without it.
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(LAYOUT_DIR)
	grep -v '^set_driving_cell' $< > $@

# Each view reads an extraction of the finished layout: the flow's own by
# default, or sign-off's, which make signoff passes as VIEW_SPEF_<corner>.
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_SPEF_$(corner) ?= $(LAYOUT_DIR)/ovd.spef))
$(foreach corner,$(VIEW_CORNERS),$(eval \
    STAMP_view_$(corner) := $(LAYOUT_COMMON) flow/views.tcl $(VIEW_SDC) $(LAYOUT_DIR)/finish.odb $(VIEW_SPEF_$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval \
    $(LAYOUT_STAMPS)/view_$(corner).sha: $(VIEW_SDC) $(LAYOUT_DIR)/finish.odb))
STAMP_view_lef := $(LAYOUT_COMMON) flow/abstract.tcl $(LAYOUT_DIR)/finish.odb
$(LAYOUT_STAMPS)/view_lef.sha: $(LAYOUT_DIR)/finish.odb

$(LAYOUT_DIR)/ovd_%.lib: $(LAYOUT_STAMPS)/view_%.sha
	env $(LAYOUT_ENV) SDC=$(VIEW_SDC) TIMING_CORNERS=$* VIEW_SPEF=$(VIEW_SPEF_$*) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) \
	    -log $(LAYOUT_DIR)/logs/view_$*.log flow/views.tcl > $(LAYOUT_DIR)/logs/view_$*.out 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/logs/view_$*.out; rm -f $@; exit 1; }
	test -s $@
	scripts/view_header $@ $(RELEASE) $(DIE_SIZE) '$(MEMORY_SET)' $(COMMITTED_VIEWS)

$(VIEW_LEF): $(LAYOUT_STAMPS)/view_lef.sha
	env $(LAYOUT_ENV) TIMING_CORNERS=ss laypnr -exit -no_splash -threads $(LAYOUT_THREADS) \
	    -log $(LAYOUT_DIR)/logs/view_lef.log flow/abstract.tcl > $(LAYOUT_DIR)/logs/view_lef.out 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/logs/view_lef.out; rm -f $@; exit 1; }
	test -s $@
	scripts/view_header $@ $(RELEASE) $(DIE_SIZE) '$(MEMORY_SET)' $(COMMITTED_VIEWS)
