# Power integrity of the final layout, the project's own checks after sign-off
# VERILATOR, OPENROAD and THREADS come from tools/tools.mk, PNR_DIR from flow/layout.mk, and the
# simulation targets from scripts/activity/activity.mk. The macros' access power and the droop in
# time have make files of their own, included at the end.

POWER_DIR ?= build/power
POWER_SIGNOFF ?= build/signoff
POWER_LAYOUT ?= $(PNR_DIR)
POWER_DEF = $(POWER_LAYOUT)/final.def
POWER_NETLIST = $(POWER_LAYOUT)/final.v
POWER_LEFS = --lef $(ACTIVITY_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(ACTIVITY_MACROS),--lef $(ACTIVITY_SRAM)/lef/$(macro).lef)

# Grade of each configuration: folder, period, mode and constraint grade
GRADE_pdc = 7.5 func 133
GRADE_pdc160 = 6.25 func 160
GRADE_pdc_mbist = 7.5 mbist 133
GRADE_pdc160_mbist = 6.25 mbist 160
POWER_CONFIGS = pdc pdc160 pdc_mbist pdc160_mbist
grade_period = $(word 1,$(GRADE_$(1)))
grade_mode = $(word 2,$(GRADE_$(1)))
grade_number = $(word 3,$(GRADE_$(1)))

.PHONY: power-checks em-grid em-signal macro-power-signoff mbist-windows mbist-power scan-power power-cases

power-checks: em-grid em-signal macro-power-signoff macro-power-scan mbist-power scan-power droop

# Current density of the grid and of the busiest wires, in every configuration
em-grid:
	@mkdir -p $(POWER_DIR); status=0; for config in $(POWER_CONFIGS); do \
	    python3 scripts/em_grid.py $(POWER_SIGNOFF)/$$config $(POWER_DEF) $(POWER_DIR)/em_grid/$$config \
	        > $(POWER_DIR)/em_grid_$$config.log 2>&1 || status=1; tail -n 1 $(POWER_DIR)/em_grid_$$config.log; \
	done; exit $$status

em-signal:
	@mkdir -p $(POWER_DIR); status=0; $(foreach config,$(POWER_CONFIGS), \
	    OPENROAD=$(OPENROAD) THREADS=$(THREADS) python3 scripts/em_signal.py --signoff $(POWER_SIGNOFF)/$(config) \
	        --def $(POWER_DEF) --sdc constraints/$(call grade_mode,$(config)).sdc --grade $(call grade_number,$(config)) \
	        --out $(POWER_DIR)/em_signal/$(config) > $(POWER_DIR)/em_signal_$(config).log 2>&1 || status=1; \
	    tail -n 1 $(POWER_DIR)/em_signal_$(config).log;) exit $$status

# Charge per cycle and square on the workload at both grades
define workload_rule
$(POWER_DIR)/activity/workload_$(1)/charge_workload.tsv: $(POWER_NETLIST) $(POWER_SIGNOFF)/$(2)/report.json
	$$(MAKE) --no-print-directory activity ACTIVITY_BUILD=$(POWER_DIR)/activity/sim ACTIVITY_LAYOUT=$(POWER_LAYOUT) \
	    ACTIVITY_SIGNOFF=$(POWER_SIGNOFF)/$(2) ACTIVITY_PERIOD=$(1) ACTIVITY_OUT=$(POWER_DIR)/activity/workload_$(1)
endef
$(eval $(call workload_rule,7.5,pdc))
$(eval $(call workload_rule,6.25,pdc160))

# The committed macro_mw keys of each configuration must be those that its sign-off run gives again
macro-power-signoff: macro-power
	@status=0; for config in $(MACRO_POWER_CONFIGS); do \
	    grep -v '^#' signoff/macro_power_$$config.toml > $(MACRO_POWER_DIR)/committed_$$config.toml; \
	    grep -v '^#' $(MACRO_POWER_DIR)/macro_power_$$config.toml > $(MACRO_POWER_DIR)/again_$$config.toml; \
	    if cmp -s $(MACRO_POWER_DIR)/committed_$$config.toml $(MACRO_POWER_DIR)/again_$$config.toml; then \
	        echo "$$config: macro_mw as committed"; \
	    else echo "$$config: macro_mw differs from signoff/macro_power_$$config.toml"; status=1; fi; \
	done; exit $$status

macro-power-scan: scan-power

# Memory BIST: power and static drop of every macro's march at both grades, and of each element of
# P4, which marches next to the worst VDD point, and of M0 and M1, which draw the most (run r47)
mbist-windows: $(POWER_NETLIST)
	python3 scripts/mbist_windows/run.py --netlist $(POWER_NETLIST) --out $(POWER_DIR)/mbist_windows \
	    --verilator '$(activity_simulator)' --yosys '$(YOSYS)' --threads $(THREADS)

define mbist_rule
mbist-power-$(1): mbist-windows activity-build
	python3 scripts/activity/run.py --build $(POWER_DIR)/activity/sim --test mbist --period $(1) \
	    $$$$(awk -F'\t' 'NR > 2 { printf " --window %s", $$$$1 }' $(POWER_DIR)/mbist_windows/windows_$(1).tsv) \
	    --signoff $(POWER_SIGNOFF)/$(2) --def $(POWER_DEF) --spef $(POWER_SIGNOFF)/$(2)/parasitics/typ_1p20V_25C.spef \
	    --netlist $(POWER_NETLIST) $(POWER_LEFS) --out $(POWER_DIR)/activity/mbist_$(1)
	awk -F'\t' 'NR > 2 && ($$$$1 ~ /_march=/ || $$$$1 ~ /^mbist_(P4|M0|M1)_e/) { split($$$$1, label, "="); \
	    printf "%s\tmbist\t%s\t%s\t$(abspath $(POWER_DIR))/activity/mbist_$(1)/nets_%s.tsv\n", label[1], $$$$5, $$$$6, label[1] }' \
	    $(POWER_DIR)/mbist_windows/windows_$(1).tsv > $(POWER_DIR)/mbist_windows/power_$(1).tsv
	python3 scripts/window_power.py run --grade $(3) --windows $(POWER_DIR)/mbist_windows/power_$(1).tsv \
	    --layout-def $(POWER_DEF) --spef $(POWER_SIGNOFF)/$(2)/parasitics/typ_1p20V_25C.spef --limit 0.96 \
	    --jobs 4 --out $(POWER_DIR)/window_power/mbist_$(1)
endef
$(eval $(call mbist_rule,7.5,pdc,133))
$(eval $(call mbist_rule,6.25,pdc160,160))

mbist-power: mbist-power-7.5 mbist-power-6.25

# Scan at 25 MHz: the bench's own check, then the activity of its two windows with the workload's
# energy per toggle, and their power and static drop
SCAN_DIR = $(POWER_DIR)/scan
SCAN_RUN = python3 scripts/activity/run.py --build $(SCAN_DIR)/sim --test scan_power --period 40 \
    --window scan --window flush --def $(POWER_DEF) --spef $(POWER_SIGNOFF)/pdc/parasitics/typ_1p20V_25C.spef \
    --netlist $(POWER_NETLIST) $(POWER_LEFS)

scan-power: $(POWER_DIR)/activity/workload_7.5/charge_workload.tsv
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_power/run.py --netlist $(POWER_NETLIST) --out $(SCAN_DIR)/bench \
	    --verilator '$(activity_simulator)' --yosys '$(YOSYS)' --threads $(THREADS)
	python3 scripts/activity/build.py --netlist $(POWER_NETLIST) --bench scripts/scan_power/scan_power_tb.sv \
	    --top scan_power_tb --liberty $(ACTIVITY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(foreach model,$(ACTIVITY_MODELS),--model $(model)) --define FUNCTIONAL \
	    --verilator '$(activity_simulator)' --yosys '$(YOSYS)' --threads $(THREADS) --out $(SCAN_DIR)/sim
	$(SCAN_RUN) --signoff $(POWER_SIGNOFF)/pdc --out $(SCAN_DIR)/count
	for window in scan flush; do \
	    python3 scripts/activity/scale_powers.py --netlist $(POWER_NETLIST) \
	        --powers $(POWER_SIGNOFF)/pdc/power/instances.tsv \
	        --workload $(POWER_DIR)/activity/workload_7.5/nets_workload.tsv \
	        --window $(SCAN_DIR)/count/nets_$$window.tsv --out $(SCAN_DIR)/powers_$$window.tsv || exit 1; \
	    $(SCAN_RUN) --powers $(SCAN_DIR)/powers_$$window.tsv --out $(SCAN_DIR)/charge_$$window || exit 1; \
	done
	for window in scan flush; do \
	    awk -v window=$$window -v nets=$(abspath $(SCAN_DIR))/count/nets_$$window.tsv '$$1 == "FIGURE" { figure[$$2] = $$3 } \
	        END { printf "%s\tshift\t%s\t%s\t%s\n", window, figure[window "_start_ns"], figure[window "_end_ns"], nets }' \
	        $(SCAN_DIR)/bench/scan_power.log; \
	done > $(SCAN_DIR)/windows.tsv
	python3 scripts/window_power.py run --grade 133 --windows $(SCAN_DIR)/windows.tsv --layout-def $(POWER_DEF) \
	    --spef $(POWER_SIGNOFF)/pdc/parasitics/typ_1p20V_25C.spef --limit 0.96 --jobs 2 --out $(SCAN_DIR)/window_power

# Bad inputs of every check above, each seen to fail
power-cases: activity-cases
	python3 tests/cases/em_grid/run_cases.py
	sh tests/cases/em_signal/run_cases.sh
	python3 tests/cases/droop_currents/run_cases.py --work $(POWER_DIR)/cases/droop_currents
	python3 scripts/droop/cases.py --work $(POWER_DIR)/cases/droop
	$(MAKE) --no-print-directory macro-power-cases

include scripts/macro_power/macro_power.mk
include scripts/droop/droop.mk
