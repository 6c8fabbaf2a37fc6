# Net activity and per-cycle charge of the final netlist under the bench
# VERILATOR, THREADS and KIT come from tools/tools.mk, MACROS from the Makefile and PNR_DIR from
# flow/layout.mk. All but VERILATOR have a default here for a run with make -f.

THREADS ?= 4
YOSYS ?= yosys
PNR_DIR ?= build/pnr

ACTIVITY_DIR ?= build/activity
ACTIVITY_BUILD ?= $(ACTIVITY_DIR)/sim
ACTIVITY_LAYOUT ?= $(PNR_DIR)
ACTIVITY_NETLIST ?= $(ACTIVITY_LAYOUT)/final.v
ACTIVITY_DEF ?= $(ACTIVITY_LAYOUT)/final.def
ACTIVITY_SIGNOFF ?= build/signoff/pdc
ACTIVITY_SPEF ?= $(ACTIVITY_SIGNOFF)/parasitics/typ_1p20V_25C.spef
ACTIVITY_TEST ?= workload
ACTIVITY_PERIOD ?= 7.5
ACTIVITY_WINDOWS ?= workload
ACTIVITY_OUT ?= $(ACTIVITY_DIR)/$(ACTIVITY_TEST)_$(ACTIVITY_PERIOD)
ACTIVITY_REFERENCE ?= $(ACTIVITY_SIGNOFF)/activity/activity.tcl
ACTIVITY_COMPARED ?= $(firstword $(ACTIVITY_WINDOWS))
ACTIVITY_CASES_DIR ?= $(ACTIVITY_DIR)/cases

ACTIVITY_KIT ?= $(if $(KIT),$(KIT),$(PDK_ROOT)/ihp-sg13g2/libs.ref)
ACTIVITY_MACROS ?= $(if $(MACROS),$(MACROS),RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
ACTIVITY_SRAM = $(ACTIVITY_KIT)/sg13g2_sram
ACTIVITY_MODELS = tb/sg13g2_slgcp_1.sv $(ACTIVITY_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(ACTIVITY_MACROS),$(ACTIVITY_SRAM)/verilog/$(macro).v)
ACTIVITY_LEFS = $(ACTIVITY_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(ACTIVITY_MACROS),$(ACTIVITY_SRAM)/lef/$(macro).lef)

activity_simulator = $(if $(VERILATOR),$(VERILATOR),$(error VERILATOR is not set, and tools/tools.mk names the simulator))

.PHONY: activity activity-build activity-compare activity-cases

activity-build:
	python3 scripts/activity/build.py --netlist $(ACTIVITY_NETLIST) --bench tb/pdc_tb.sv --top pdc_tb \
	    --liberty $(ACTIVITY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(foreach model,$(ACTIVITY_MODELS),--model $(model)) --define FUNCTIONAL \
	    --verilator '$(activity_simulator)' --yosys '$(YOSYS)' --threads $(THREADS) --out $(ACTIVITY_BUILD)

activity: activity-build
	python3 scripts/activity/run.py --build $(ACTIVITY_BUILD) --test $(ACTIVITY_TEST) --period $(ACTIVITY_PERIOD) \
	    $(foreach window,$(ACTIVITY_WINDOWS),--window $(window)) --signoff $(ACTIVITY_SIGNOFF) \
	    --def $(ACTIVITY_DEF) --spef $(ACTIVITY_SPEF) --netlist $(ACTIVITY_NETLIST) \
	    $(foreach lef,$(ACTIVITY_LEFS),--lef $(lef)) --out $(ACTIVITY_OUT)

activity-compare:
	python3 scripts/activity/compare.py $(ACTIVITY_OUT)/nets_$(ACTIVITY_COMPARED).tsv \
	    $(ACTIVITY_REFERENCE) $(ACTIVITY_NETLIST) --report $(ACTIVITY_OUT)/compare.tsv

activity-cases:
	python3 scripts/activity/cases.py --verilator '$(activity_simulator)' --yosys '$(YOSYS)' --kit $(ACTIVITY_KIT) \
	    --threads $(THREADS) --out $(ACTIVITY_CASES_DIR)
