# Top-level bench under Verilator and Poppy
#
#   make -f tools/sim.mk bench                  every run in both simulators
#   make -f tools/sim.mk bench-verilator-stalls one run in one simulator
#   make -f tools/sim.mk bench-summary          pass or fail and wall time of each run

BENCH_DIR     ?= build/bench
BENCH_TOP     := pdc_tb
BENCH_RUNS    := workload constrainer stalls frames sof edges reset_core reset_ahb reset_tap mbist registers
BENCH_PERIOD  ?= 7.5
BENCH_SEED    ?= 1
BENCH_THREADS ?= 4

SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SOURCES := tb/pdc_tb.sv
CELL_MODELS   := tb/sg13g2_slgcp_1.sv
RTL_LIST      ?= rtl/files.f

VERILATOR_DIR := $(BENCH_DIR)/verilator
POPPY_DIR     := $(BENCH_DIR)/poppy

# The kit's macro models are read in place, in their functional form. Its
# cell models take their clock from timing checks, which Verilator drops, so
# the clock-gate cell comes from the bench.
$(BENCH_DIR)/files.f: $(RTL_LIST) $(BENCH_SOURCES) $(CELL_MODELS) tools/sim.mk
	mkdir -p $(BENCH_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  echo "$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  echo "$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v"; \
	  echo "$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; \
	  grep -v -e '^\s*$$' -e '^\s*//' -e 'RM_IHPSG13' -e 'FUNCTIONAL' $(RTL_LIST); \
	  for source in $(CELL_MODELS) $(BENCH_SOURCES); do echo $$source; done; } > $@

# Verilator
$(VERILATOR_DIR)/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(shell cat $(RTL_LIST) 2>/dev/null | grep '\.s\?v$$') $(BENCH_SOURCES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f \
	    -Mdir $(VERILATOR_DIR)/obj --build-jobs $(BENCH_THREADS) -O2 \
	    -o ../V$(BENCH_TOP) > $(VERILATOR_DIR)/build.log 2>&1 || { tail -30 $(VERILATOR_DIR)/build.log; exit 1; }

bench-verilator-build: $(VERILATOR_DIR)/V$(BENCH_TOP)

bench-verilator-%: $(VERILATOR_DIR)/V$(BENCH_TOP)
	@start=$$(date +%s.%N); \
	$(VERILATOR_DIR)/V$(BENCH_TOP) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(VERILATOR_DIR)/$*.log 2> $(VERILATOR_DIR)/$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(VERILATOR_DIR)/$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(VERILATOR_DIR)/$*.result; \
	echo "verilator $*: $$(cat $(VERILATOR_DIR)/$*.result)"; \
	grep -q '^BENCH PASS' $(VERILATOR_DIR)/$*.result

# Poppy, four-state
bench-poppy-%: $(BENCH_DIR)/files.f
	@mkdir -p $(POPPY_DIR)
	@start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache \
	    +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/$*.log 2> $(POPPY_DIR)/$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(POPPY_DIR)/$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(POPPY_DIR)/$*.result; \
	echo "poppy $*: $$(cat $(POPPY_DIR)/$*.result)"; \
	grep -q '^BENCH PASS' $(POPPY_DIR)/$*.result

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))
bench: bench-verilator bench-poppy bench-fault bench-update

bench-summary:
	@for simulator in verilator poppy; do \
	    for run in $(BENCH_RUNS); do \
	        printf '%-10s %-12s %s\n' $$simulator $$run "$$(cat $(BENCH_DIR)/$$simulator/$$run.result 2>/dev/null || echo 'not run')"; \
	    done; \
	done

.PHONY: bench bench-verilator bench-poppy bench-verilator-build bench-summary

# Memory BIST bench with a coupling fault in P6
FAULT_TOP     := pdc_mbist_fault_tb
FAULT_RUNS    := coupling
FAULT_SOURCES := tb/pdc_mbist_fault_tb.sv

# The same sources as the main bench, with this bench in its place
$(BENCH_DIR)/fault_files.f: $(BENCH_DIR)/files.f $(FAULT_SOURCES)
	{ grep -v -x -F -e '$(BENCH_SOURCES)' $(BENCH_DIR)/files.f; \
	  for source in $(FAULT_SOURCES); do echo $$source; done; } > $@

# Verilator
$(VERILATOR_DIR)/V$(FAULT_TOP): $(BENCH_DIR)/fault_files.f $(shell cat $(RTL_LIST) 2>/dev/null | grep '\.s\?v$$') $(FAULT_SOURCES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(FAULT_TOP) -f $(BENCH_DIR)/fault_files.f \
	    -Mdir $(VERILATOR_DIR)/obj_fault --build-jobs $(BENCH_THREADS) -O2 \
	    -o ../V$(FAULT_TOP) > $(VERILATOR_DIR)/build_fault.log 2>&1 || { tail -30 $(VERILATOR_DIR)/build_fault.log; exit 1; }

bench-fault-verilator-%: $(VERILATOR_DIR)/V$(FAULT_TOP)
	@start=$$(date +%s.%N); \
	$(VERILATOR_DIR)/V$(FAULT_TOP) +test=$* +period_ns=$(BENCH_PERIOD) \
	    > $(VERILATOR_DIR)/fault_$*.log 2> $(VERILATOR_DIR)/fault_$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(VERILATOR_DIR)/fault_$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(VERILATOR_DIR)/fault_$*.result; \
	echo "verilator fault $*: $$(cat $(VERILATOR_DIR)/fault_$*.result)"; \
	grep -q '^BENCH PASS' $(VERILATOR_DIR)/fault_$*.result

# Poppy, four-state
bench-fault-poppy-%: $(BENCH_DIR)/fault_files.f
	@mkdir -p $(POPPY_DIR)
	@start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/fault_files.f --top $(FAULT_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache_fault \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/fault_$*.log 2> $(POPPY_DIR)/fault_$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(POPPY_DIR)/fault_$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(POPPY_DIR)/fault_$*.result; \
	echo "poppy fault $*: $$(cat $(POPPY_DIR)/fault_$*.result)"; \
	grep -q '^BENCH PASS' $(POPPY_DIR)/fault_$*.result

bench-fault: $(addprefix bench-fault-verilator-,$(FAULT_RUNS)) $(addprefix bench-fault-poppy-,$(FAULT_RUNS))

.PHONY: bench-fault

# Threshold writes during analysis and candidate latency across map changes
UPDATE_TOP     := pdc_update_tb
UPDATE_RUNS    := threshold_none threshold_ratio swap_latency abort_latency
UPDATE_SOURCES := tb/pdc_update_tb.sv

$(BENCH_DIR)/update_files.f: $(BENCH_DIR)/files.f $(UPDATE_SOURCES)
	{ grep -v -x -F -e '$(BENCH_SOURCES)' $(BENCH_DIR)/files.f; \
	  for source in $(UPDATE_SOURCES); do echo $$source; done; } > $@

# Verilator
$(VERILATOR_DIR)/V$(UPDATE_TOP): $(BENCH_DIR)/update_files.f $(shell cat $(RTL_LIST) 2>/dev/null | grep '\.s\?v$$') $(UPDATE_SOURCES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(UPDATE_TOP) -f $(BENCH_DIR)/update_files.f \
	    -Mdir $(VERILATOR_DIR)/obj_update --build-jobs $(BENCH_THREADS) -O2 \
	    -o ../V$(UPDATE_TOP) > $(VERILATOR_DIR)/build_update.log 2>&1 || { tail -30 $(VERILATOR_DIR)/build_update.log; exit 1; }

bench-update-verilator-%: $(VERILATOR_DIR)/V$(UPDATE_TOP)
	@start=$$(date +%s.%N); \
	$(VERILATOR_DIR)/V$(UPDATE_TOP) +test=$* +period_ns=$(BENCH_PERIOD) \
	    > $(VERILATOR_DIR)/update_$*.log 2> $(VERILATOR_DIR)/update_$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(VERILATOR_DIR)/update_$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(VERILATOR_DIR)/update_$*.result; \
	echo "verilator update $*: $$(cat $(VERILATOR_DIR)/update_$*.result)"; \
	grep -q '^BENCH PASS' $(VERILATOR_DIR)/update_$*.result

# Poppy, four-state
bench-update-poppy-%: $(BENCH_DIR)/update_files.f
	@mkdir -p $(POPPY_DIR)
	@start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/update_files.f --top $(UPDATE_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache_update \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/update_$*.log 2> $(POPPY_DIR)/update_$*.err; \
	end=$$(date +%s.%N); \
	printf '%s %.1f\n' "$$(grep -v -e '^\s*$$' -e '^- ' $(POPPY_DIR)/update_$*.log | tail -1)" "$$(echo "$$end - $$start" | bc)" > $(POPPY_DIR)/update_$*.result; \
	echo "poppy update $*: $$(cat $(POPPY_DIR)/update_$*.result)"; \
	grep -q '^BENCH PASS' $(POPPY_DIR)/update_$*.result

bench-update: $(addprefix bench-update-verilator-,$(UPDATE_RUNS)) $(addprefix bench-update-poppy-,$(UPDATE_RUNS))

.PHONY: bench-update
