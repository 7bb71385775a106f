# ==========================================================================
# diagnosis.mk    Diagnosis measurements of a finished layout
# ==========================================================================

DIAG_LAYOUT  ?= $(LAYOUT_DIR)
DIAG_SIGNOFF ?= $(BUILD)/signoff/$(lastword $(CONFIGS))
DIAG_DIR     ?= $(BLOCK_BUILD)/diagnosis

# -for_timing is the option that the ECO stage extracts with in laypnr.
DIAG_ROUTER         := laypnr -no_splash -threads 4 -exit
DIAG_ROUTER_EXTRACT := -for_timing

.PHONY: diag-power diag-registers diag-hold-buffers diag-hold-correlation diag-all diag-speed-grade \
        diag-shift-gates

diag-power:
	scripts/diagnosis/power_split.py $(DIAG_LAYOUT) $(DIAG_SIGNOFF) --out $(DIAG_DIR)

diag-registers:
	scripts/diagnosis/registers.py $(DIAG_LAYOUT) $(DIAG_SIGNOFF) --out $(DIAG_DIR)

diag-hold-buffers:
	scripts/diagnosis/hold_buffers.py $(DIAG_LAYOUT) $(DIAG_SIGNOFF) --out $(DIAG_DIR)

diag-hold-correlation:
	scripts/diagnosis/hold_correlation.py $(DIAG_LAYOUT) $(DIAG_SIGNOFF) --out $(DIAG_DIR) \
	    --timer '$(DIAG_ROUTER)' --extract-options='$(DIAG_ROUTER_EXTRACT)'

diag-all: diag-power diag-registers diag-hold-buffers diag-hold-correlation

# Setup by path group, ports against their share and SRAM input hold, on
# one stage's database: estimated wires at place, extracted behind it.
DIAG_STAGE ?= place

diag-speed-grade:
	mkdir -p $(DIAG_DIR)
	env $(LAYOUT_ENV) STAGE=$(DIAG_STAGE) DIAG_OUT=$(DIAG_DIR)/speed_grade_$(DIAG_STAGE) \
	    laypnr -no_splash -threads 4 -exit scripts/diagnosis/speed_grade.tcl \
	    > $(DIAG_DIR)/speed_grade_$(DIAG_STAGE).log 2>&1 || { tail -n 20 $(DIAG_DIR)/speed_grade_$(DIAG_STAGE).log; exit 1; }
	python3 scripts/diagnosis/speed_grade.py $(DIAG_DIR)/speed_grade_$(DIAG_STAGE) | tee $(DIAG_DIR)/speed_grade_$(DIAG_STAGE).txt

# Shift timing of the registers behind the clock gates, one corner a
# session, against sign-off's shift timing. DIAG_SHIFT_DEF names a DEF to
# time in place of the finish database, such as the one that sign-off
# exported, so that both timers read the same layout.
DIAG_SHIFT_DEF ?=

diag-shift-gates:
	mkdir -p $(DIAG_DIR)/shift_gates
	for corner in ss ff; do \
	    log=$(DIAG_DIR)/shift_gates/$$corner.log; \
	    env $(LAYOUT_ENV) LAYOUT_DIR=$(DIAG_LAYOUT) SDC=$(SHIFT_SDC) TIMING_CORNERS=$$corner \
	        SHIFT_DEF=$(DIAG_SHIFT_DEF) DIAG_OUT=$(DIAG_DIR)/shift_gates \
	        laypnr -no_splash -threads 4 -exit scripts/diagnosis/shift_gates.tcl \
	        > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	python3 scripts/diagnosis/shift_gates.py $(DIAG_DIR)/shift_gates $(DIAG_SIGNOFF)/timing/shift \
	    | tee $(DIAG_DIR)/shift_gates.txt
