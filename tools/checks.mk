# ==========================================================================
# checks.mk    Project checks beside sign-off
# ==========================================================================

CHECKS_DIR     ?= $(BLOCK_BUILD)/checks
CHECKS_LAYOUT  ?= $(LAYOUT_DIR)
CHECK_THREADS  ?= 2
CHECK_TIMEOUT  ?= 1800
STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACROS   ?= $(MACRO_MODELS)

# The speed grade that the period checks time, by its clk period in ps:
# the build's own unless a rule asks for the other grade.
CHECK_PERIOD_PS ?= $(CLK_PERIOD_PS)

OPENROAD_RUN := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit
STA_RUN      := timeout $(CHECK_TIMEOUT) sta -no_init -exit
POPPY_RUN     = timeout $(CHECK_TIMEOUT) poppy sim --seed 1 --threads $(CHECK_THREADS)

.PHONY: check-clocks check-vt check-xprop check-scan check-abutment check-views

# --------------------------------------------------------------------------
# Clock insertion and skew: OpenROAD, one corner a session
# --------------------------------------------------------------------------

CLOCK_DESIGN  ?= $(CHECKS_LAYOUT)/finish.def
CLOCK_SDC     ?= constraints/ovd_func.sdc
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@status=0; \
	for corner in ss ff; do \
	    log=$(CHECKS_DIR)/clocks/$$corner.log; \
	    if [ $$corner = ss ]; then spef='$(CLOCK_SPEF_SS)'; else spef='$(CLOCK_SPEF_FF)'; fi; \
	    CLK_PERIOD_PS=$(CHECK_PERIOD_PS) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner \
	        $(OPENROAD_RUN) checks/clock_report.tcl > $$log 2>&1 || status=1; \
	    if grep -q '^Clock report' $$log; then sed -n '/^Clock report/,$$p' $$log; \
	    else grep -v 'STA-1212' $$log | tail -n 8; fi; \
	    grep -q '^check-clocks: PASS' $$log || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# SLVT share: Python on a DEF or netlist
# --------------------------------------------------------------------------

VT_DESIGN ?= $(CHECKS_LAYOUT)/finish.def

check-vt:
	python3 checks/vt_share.py $(VT_DESIGN)

# --------------------------------------------------------------------------
# Unknown outputs after reset: Poppy, four-state RTL
# --------------------------------------------------------------------------

XPROP_RTL ?= $(RTL_FILES)

check-xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	@$(POPPY_RUN) --top xprop_tb --cache $(CHECKS_DIR)/xprop/cache -G ARRAY_WIDTH=$(ARRAY_WIDTH) \
	    -v $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -v $(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    $(CHECK_MACROS) $(XPROP_RTL) checks/xprop_tb.sv \
	    > $(CHECKS_DIR)/xprop/run.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/xprop/run.log; exit 1; }
	@grep '^check-xprop: PASS' $(CHECKS_DIR)/xprop/run.log \
	    || { tail -n 20 $(CHECKS_DIR)/xprop/run.log; exit 1; }

# --------------------------------------------------------------------------
# Scan shift through every chain: Poppy, gate level
# --------------------------------------------------------------------------

# A DEF is first written out as a netlist by OpenROAD.
SCAN_NETLIST ?= $(CHECKS_LAYOUT)/place.v
SCAN_CHAINS  ?= $(CHECKS_LAYOUT)/scan_chains.txt
SCAN_SOURCE   = $(if $(filter %.def,$(SCAN_NETLIST)),$(CHECKS_DIR)/scan/stitched.v,$(SCAN_NETLIST))
SCAN_CELLS    = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(STDCELL_MODELS)/asap7sc7p5t_$(group).v)

check-scan:
	@rm -rf $(CHECKS_DIR)/scan
	@mkdir -p $(CHECKS_DIR)/scan
ifneq ($(filter %.def,$(SCAN_NETLIST)),)
	@NETLIST_DEF=$(SCAN_NETLIST) NETLIST_OUT=$(SCAN_SOURCE) $(OPENROAD_RUN) checks/write_netlist.tcl \
	    > $(CHECKS_DIR)/scan/netlist.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/scan/netlist.log; exit 1; }
endif
	@python3 checks/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_SOURCE) --out $(CHECKS_DIR)/scan
	@$(POPPY_RUN) --top scan_shift_tb --cache $(CHECKS_DIR)/scan/cache -nospecify \
	    $(SCAN_CELLS) $(CHECK_MACROS) $(CHECKS_DIR)/scan/netlist.v checks/scan_shift_tb.sv \
	    +chains=$(CHECKS_DIR)/scan/chains.txt \
	    > $(CHECKS_DIR)/scan/run.log 2>&1 || { tail -n 24 $(CHECKS_DIR)/scan/run.log; exit 1; }
	@sed -n '/^chain  length/,$$p' $(CHECKS_DIR)/scan/run.log
	@grep -q '^check-scan: PASS' $(CHECKS_DIR)/scan/run.log

# --------------------------------------------------------------------------
# Two abutted blocks: OpenSTA on the Liberty views, one corner a session
# --------------------------------------------------------------------------

ABUTMENT_LIB_SS ?= $(CHECKS_LAYOUT)/ovd_ss.lib
ABUTMENT_LIB_FF ?= $(CHECKS_LAYOUT)/ovd_ff.lib

check-abutment:
	@mkdir -p $(CHECKS_DIR)/abutment
	@status=0; \
	for corner in ss ff; do \
	    log=$(CHECKS_DIR)/abutment/$$corner.log; \
	    if [ $$corner = ss ]; then view=$(ABUTMENT_LIB_SS); else view=$(ABUTMENT_LIB_FF); fi; \
	    ABUTMENT_LIB=$$view ABUTMENT_CORNER=$$corner ABUTMENT_WORK=$(CHECKS_DIR)/abutment ABUTMENT_PERIOD=$(CHECK_PERIOD_PS) \
	        $(STA_RUN) checks/abutment.tcl > $$log 2>&1 || status=1; \
	    if grep -q '^Halo links' $$log; then sed -n '/^Halo links/,$$p' $$log; else tail -n 8 $$log; fi; \
	    grep -q '^check-abutment: PASS' $$log || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Liberty views against extracted block timing: OpenSTA, one side and one
# corner a session
# --------------------------------------------------------------------------

VIEW_NETLIST  ?= $(CHECKS_LAYOUT)/ovd.v
VIEW_SPEF_SS  ?= $(CHECKS_LAYOUT)/ovd.spef
VIEW_SPEF_TT  ?= $(CHECKS_LAYOUT)/ovd.spef
VIEW_SPEF_FF  ?= $(CHECKS_LAYOUT)/ovd.spef
VIEW_LIMIT    ?= 10
VIEW_LIB_DIR  ?= $(CHECKS_LAYOUT)

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@python3 checks/view_compare.py wrapper --netlist $(VIEW_NETLIST) --out $(CHECKS_DIR)/views/wrapper.v
	@status=0; dir=$(CHECKS_DIR)/views; \
	for corner in ss tt ff; do \
	    case $$corner in ss) spef=$(VIEW_SPEF_SS);; tt) spef=$(VIEW_SPEF_TT);; ff) spef=$(VIEW_SPEF_FF);; esac; \
	    VIEW_SIDE=block VIEW_CORNER=$$corner VIEW_OUT=$$dir/block_$$corner.txt VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PERIOD=$(CHECK_PERIOD_PS) \
	        VIEW_SPEF=$$spef $(STA_RUN) checks/view_compare.tcl > $$dir/block_$$corner.log 2>&1 & \
	    VIEW_SIDE=model VIEW_CORNER=$$corner VIEW_OUT=$$dir/model_$$corner.txt VIEW_PERIOD=$(CHECK_PERIOD_PS) \
	        VIEW_LIB=$(VIEW_LIB_DIR)/ovd_$$corner.lib VIEW_WRAPPER=$$dir/wrapper.v \
	        $(STA_RUN) checks/view_compare.tcl > $$dir/model_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in ss tt ff; do \
	    for side in block model; do \
	        grep -q '^view-compare: wrote' $$dir/$${side}_$$corner.log || { tail -n 5 $$dir/$${side}_$$corner.log; status=1; }; \
	    done; \
	    python3 checks/view_compare.py compare --block $$dir/block_$$corner.txt --model $$dir/model_$$corner.txt \
	        --corner $$corner --limit $(VIEW_LIMIT) || status=1; \
	done; \
	exit $$status
