# Access power of the SRAM macros, counted per access
# VERILATOR and THREADS come from tools/tools.mk and PNR_DIR from flow/layout.mk. Each has a
# default here for a run with make -f.

THREADS ?= 4
YOSYS ?= yosys
PNR_DIR ?= build/pnr

MACRO_POWER_DIR ?= build/power/macro_power
MACRO_POWER_LAYOUT ?= $(PNR_DIR)
MACRO_POWER_SIGNOFF ?= build/signoff
MACRO_POWER_NETLIST = $(MACRO_POWER_LAYOUT)/final.v
MACRO_POWER_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_POWER_MACROS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_POWER_SRAM = $(MACRO_POWER_KIT)/sg13g2_sram
MACRO_POWER_LIBS = $(foreach macro,$(MACRO_POWER_MACROS),--liberty $(MACRO_POWER_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_POWER_MODELS = --model tb/sg13g2_slgcp_1.sv --model $(MACRO_POWER_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(MACRO_POWER_MACROS),--model $(MACRO_POWER_SRAM)/verilog/$(macro).v) --define FUNCTIONAL
MACRO_POWER_CELLS = --liberty $(MACRO_POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_POWER_CONFIGS = pdc pdc160 pdc_mbist pdc160_mbist
MACRO_POWER_PERIOD_pdc = 7.5
MACRO_POWER_PERIOD_pdc160 = 6.25
MACRO_POWER_PERIOD_pdc_mbist = 7.5
MACRO_POWER_PERIOD_pdc160_mbist = 6.25

# Release 1.1 for its own count, a checkout of commit eaa3482
MACRO_POWER_RELEASE ?= $(MACRO_POWER_DIR)/rel11

# Names in the generated headers
# A header names each input relative to the checkout or its build folder. Folders elsewhere need a
# name of their own (NAME=DIR in MACRO_POWER_FOLDERS), and MACRO_POWER_RUN names the run.
MACRO_POWER_RUN ?=
MACRO_POWER_FOLDERS ?=
MACRO_POWER_NAMES = $(foreach folder,$(MACRO_POWER_FOLDERS),--folder $(folder))

macro_power_simulator = $(if $(VERILATOR),$(VERILATOR),$(error VERILATOR is not set, and tools/tools.mk names the simulator))
MACRO_POWER_BUILD = python3 scripts/macro_power/build.py --verilator '$(macro_power_simulator)' --yosys '$(YOSYS)' \
    --threads $(THREADS)
MACRO_POWER_COUNT = python3 scripts/macro_power/count.py $(MACRO_POWER_LIBS) $(MACRO_POWER_NAMES)
MACRO_POWER_PRICE = python3 scripts/macro_power/power.py $(MACRO_POWER_LIBS) $(MACRO_POWER_NAMES) \
    $(if $(MACRO_POWER_RUN),--run $(MACRO_POWER_RUN))

.PHONY: macro-power macro-power-build macro-power-scan macro-power-rtl macro-power-release macro-power-cases

macro-power-build:
	$(MACRO_POWER_BUILD) --netlist $(MACRO_POWER_NETLIST) $(MACRO_POWER_CELLS) --bench tb/pdc_tb.sv --top pdc_tb \
	    $(MACRO_POWER_MODELS) --out $(MACRO_POWER_DIR)/sim

# Counts and power of each sign-off configuration's window, and the file of sign-off's macro_mw keys
macro-power: macro-power-build
	@status=0; for config in $(MACRO_POWER_CONFIGS); do \
	    case $$config in pdc) period=$(MACRO_POWER_PERIOD_pdc);; pdc160) period=$(MACRO_POWER_PERIOD_pdc160);; \
	        pdc_mbist) period=$(MACRO_POWER_PERIOD_pdc_mbist);; pdc160_mbist) period=$(MACRO_POWER_PERIOD_pdc160_mbist);; esac; \
	    $(MACRO_POWER_COUNT) --build $(MACRO_POWER_DIR)/sim --config signoff/$$config.toml --period $$period \
	        --netlist $(MACRO_POWER_NETLIST) --out $(MACRO_POWER_DIR)/$$config || { status=1; continue; }; \
	    $(MACRO_POWER_PRICE) $(MACRO_POWER_DIR)/$$config/counts_$$config.tsv \
	        --timer $(MACRO_POWER_SIGNOFF)/$$config/power/instances.tsv \
	        --activity $(MACRO_POWER_SIGNOFF)/$$config/activity/activity.tcl \
	        --out $(MACRO_POWER_DIR)/macro_power_$$config.tsv --toml $(MACRO_POWER_DIR)/macro_power_$$config.toml \
	        > $(MACRO_POWER_DIR)/$$config.log || status=1; \
	    echo "$$config: $$(head -n 1 $(MACRO_POWER_DIR)/$$config.log)"; tail -n 1 $(MACRO_POWER_DIR)/$$config.log; \
	done; exit $$status

# Scan at 25 MHz on the scan power bench, against the window analysis's timer figures of make scan-power
MACRO_POWER_SCAN_TIMER ?= build/power/scan/window_power/macros.tsv

macro-power-scan:
	$(MACRO_POWER_BUILD) --netlist $(MACRO_POWER_NETLIST) $(MACRO_POWER_CELLS) \
	    --bench scripts/scan_power/scan_power_tb.sv --top scan_power_tb $(MACRO_POWER_MODELS) --out $(MACRO_POWER_DIR)/scan_sim
	$(MACRO_POWER_COUNT) --build $(MACRO_POWER_DIR)/scan_sim --test scan_power --period 40 --window scan --window flush \
	    --scope TOP.scan_power_tb.dut. --netlist $(MACRO_POWER_NETLIST) --out $(MACRO_POWER_DIR)/scan
	@status=0; for window in scan flush; do \
	    $(MACRO_POWER_PRICE) $(MACRO_POWER_DIR)/scan/counts_$$window.tsv \
	        --timer $(MACRO_POWER_SCAN_TIMER) --timer-window $$window --out $(MACRO_POWER_DIR)/macro_power_$$window.tsv \
	        > $(MACRO_POWER_DIR)/$$window.log || status=1; \
	    echo "$$window: $$(head -n 1 $(MACRO_POWER_DIR)/$$window.log)"; tail -n 1 $(MACRO_POWER_DIR)/$$window.log; \
	done; exit $$status

# The RTL under the same bench must meet the macros exactly as the netlist does, edge by edge.
macro-power-rtl: macro-power-build
	$(MACRO_POWER_BUILD) --rtl rtl/files.f --bench tb/pdc_tb.sv --top pdc_tb $(MACRO_POWER_MODELS) \
	    --out $(MACRO_POWER_DIR)/rtl_sim
	$(MACRO_POWER_COUNT) --build $(MACRO_POWER_DIR)/rtl_sim --test workload --period 7.5 --window workload --trace \
	    --out $(MACRO_POWER_DIR)/rtl_workload
	$(MACRO_POWER_COUNT) --build $(MACRO_POWER_DIR)/sim --test workload --period 7.5 --window workload --trace \
	    --netlist $(MACRO_POWER_NETLIST) --out $(MACRO_POWER_DIR)/netlist_workload
	python3 scripts/macro_power/compare.py $(MACRO_POWER_DIR)/rtl_workload/counts_workload.tsv \
	    $(MACRO_POWER_DIR)/netlist_workload/counts_workload.tsv \
	    --traces $(MACRO_POWER_DIR)/rtl_workload/trace.txt $(MACRO_POWER_DIR)/netlist_workload/trace.txt

# Release 1.1's RTL and bench on its workload at 133 MHz, with the timer's rule from the same run
macro-power-release:
	test -f $(MACRO_POWER_RELEASE)/rtl/files.f || git clone -q . $(MACRO_POWER_RELEASE)
	git -C $(MACRO_POWER_RELEASE) checkout -q eaa3482
	$(MACRO_POWER_BUILD) --rtl $(MACRO_POWER_RELEASE)/rtl/files.f --bench $(MACRO_POWER_RELEASE)/tb/pdc_tb.sv --top pdc_tb \
	    $(subst tb/sg13g2_slgcp_1.sv,$(MACRO_POWER_RELEASE)/tb/sg13g2_slgcp_1.sv,$(MACRO_POWER_MODELS)) \
	    --out $(MACRO_POWER_DIR)/rel11_sim
	$(MACRO_POWER_COUNT) --build $(MACRO_POWER_DIR)/rel11_sim --test workload --period 7.5 --window workload \
	    --root $(MACRO_POWER_RELEASE) --out $(MACRO_POWER_DIR)/rel11_workload
	$(MACRO_POWER_PRICE) $(MACRO_POWER_DIR)/rel11_workload/counts_workload.tsv \
	    --out $(MACRO_POWER_DIR)/macro_power_rel11.tsv

# A header must name no absolute path, so a counts file that holds one stops power.py.
macro-power-cases:
	python3 tests/cases/macro_power/run_cases.py
	@mkdir -p $(MACRO_POWER_DIR)/cases
	@if python3 scripts/macro_power/power.py tests/cases/macro_power/absolute_counts.tsv --liberty tests/cases/macro_power/good.lib \
	    --out $(MACRO_POWER_DIR)/cases/absolute.tsv > $(MACRO_POWER_DIR)/cases/absolute.log 2>&1; then \
	    echo "FAIL absolute path in a counts header: power.py passed"; exit 1; \
	elif grep -q 'lies outside the checkout and the build folder' $(MACRO_POWER_DIR)/cases/absolute.log; then \
	    echo "PASS absolute path in a counts header: power.py stopped"; \
	else echo "FAIL absolute path in a counts header: power.py stopped for another reason"; \
	    cat $(MACRO_POWER_DIR)/cases/absolute.log; exit 1; fi
