# Scan shift and four-state reset runs of the project's own sign-off checks, in Poppy
# SIM and THREADS come from tools/tools.mk, PNR_DIR from flow/layout.mk.

CHECKS_DIR ?= build/checks
FINAL_NETLIST ?= $(PNR_DIR)/final.v
CHAIN_LIST ?= $(PNR_DIR)/chains.txt

# Both runs start from X in four states. The kit's cell models run with -nospecify, which leaves
# every cell a function of its inputs with no delay.
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1

# Memory-BIST fault simulation: one compiled two-state model a batch of faults, run from an all-zero,
# an all-one and a seeded random start
BIST_SIM_BUILD = $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module bist_tb --build-jobs 1 -Mdir obj -o ../bench
BIST_SIM_ZERO = +verilator+rand+reset+0
BIST_SIM_ONE = +verilator+rand+reset+1
BIST_SIM_RANDOM = +verilator+rand+reset+2 +verilator+seed+1

.PHONY: scan-shift reset-x reset-x-rtl reset-x-netlist

scan-shift: $(FINAL_NETLIST) $(CHAIN_LIST) scripts/scan_shift/run.tcl scripts/scan_shift/scan_shift_tb.sv
	tclsh scripts/scan_shift/run.tcl $(FINAL_NETLIST) $(CHAIN_LIST) $(CHECKS_DIR)/scan_shift -- \
	    $(CHECK_SIM) --top scan_shift_tb --cache $(CHECKS_DIR)/scan_shift/cache

reset-x-rtl: $(RTL_LIST) $(RTL_FILES) scripts/reset_x/run.tcl scripts/reset_x/reset_x_tb.sv
	tclsh scripts/reset_x/run.tcl $(RTL_LIST) $(CHECKS_DIR)/reset_x/rtl -- \
	    $(CHECK_SIM) --top reset_x_tb --cache $(CHECKS_DIR)/reset_x/rtl/cache

reset-x-netlist: $(FINAL_NETLIST) scripts/reset_x/run.tcl scripts/reset_x/reset_x_tb.sv
	tclsh scripts/reset_x/run.tcl $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x/netlist -- \
	    $(CHECK_SIM) --top reset_x_tb --cache $(CHECKS_DIR)/reset_x/netlist/cache

reset-x: reset-x-rtl reset-x-netlist
