# ==========================================================================
# diagnosis.mk    Diagnosis measurements of a finished layout
# ==========================================================================

DIAG_LAYOUT  ?= $(LAYOUT_DIR)
DIAG_SIGNOFF ?= $(BUILD)/signoff/ovd
DIAG_DIR     ?= $(BUILD)/diagnosis

# -for_timing is the option that the ECO stage extracts with in laypnr.
DIAG_ROUTER         := laypnr -no_splash -threads 4 -exit
DIAG_ROUTER_EXTRACT := -for_timing

.PHONY: diag-power diag-registers diag-hold-buffers diag-hold-correlation diag-all diag-speed-grade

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
