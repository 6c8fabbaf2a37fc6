# Stuck-at patterns of pdc on the final netlist, their fault grading, X analysis and simulation
# PNR_DIR comes from flow/layout.mk, CHECK_SIM and THREADS from tools/checks.mk and tools/tools.mk.

ATPG_DIR = build/atpg
ATPG_SEED = 1
ATPG_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ATPG_CXX = g++
ATPG_CXXFLAGS = -O2 -std=c++17 -pthread
# The SAT solver of the deterministic patterns and of the untestability proofs
ATPG_SOLVER = z3
ATPG_SOLVER_VERSION = Z3 version 4.13.3 - 64 bit
ATPG_CONFLICTS = 200000
ATPG_PATTERNS = $(ATPG_DIR)/run/patterns.txt
ATPG_STIL = $(ATPG_DIR)/$(TOP)_stuck_at.stil

.PHONY: atpg atpg-patterns atpg-simulate atpg-cases

$(ATPG_DIR)/engine: atpg/engine.cpp
	@mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $<

$(ATPG_DIR)/model.txt $(ATPG_DIR)/cells.txt $(ATPG_DIR)/chains.txt $(ATPG_DIR)/names.txt &: $(PNR_DIR)/final.v atpg/model.py \
    $(ATPG_LIBERTY)
	@mkdir -p $(ATPG_DIR)
	python3 atpg/model.py $(PNR_DIR)/final.v $(ATPG_LIBERTY) $(ATPG_DIR) > $(ATPG_DIR)/model.log
	cat $(ATPG_DIR)/model.log

# The pattern set does not depend on the thread count: every fault's SAT problem and every
# simulated block are the same whatever the order of the work. Release 1.5's all-clock patterns
# come first, then the one-clock captures for the faults they leave.
$(ATPG_PATTERNS) $(ATPG_DIR)/run/faults.txt &: $(ATPG_DIR)/engine $(ATPG_DIR)/model.txt $(ATPG_DIR)/chains.txt
	@version="$$($(ATPG_SOLVER) --version | head -n 1)"; if [ "$$version" != "$(ATPG_SOLVER_VERSION)" ]; then \
	    echo "ATPG FAIL: the SAT solver is '$$version', not '$(ATPG_SOLVER_VERSION)'"; exit 1; fi
	rm -rf $(ATPG_DIR)/run
	mkdir -p $(ATPG_DIR)/run
	$(ATPG_DIR)/engine $(ATPG_DIR)/model.txt $(ATPG_DIR)/run --chains $(ATPG_DIR)/chains.txt --seed $(ATPG_SEED) \
	    --threads $(THREADS) --solver $(ATPG_SOLVER) --conflicts $(ATPG_CONFLICTS) 2> $(ATPG_DIR)/run/engine.log || { tail -n 5 $(ATPG_DIR)/run/engine.log; exit 1; }
	tail -n 1 $(ATPG_DIR)/run/engine.log

# Every X of the good machine at a flop or an output needs a known reason
$(ATPG_DIR)/x_analysis.txt: $(ATPG_PATTERNS) $(ATPG_DIR)/engine $(ATPG_DIR)/model.txt $(ATPG_DIR)/names.txt
	$(ATPG_DIR)/engine --x-analysis $(ATPG_DIR)/model.txt $(ATPG_PATTERNS) $(ATPG_DIR)/names.txt > $@.new \
	    || { tail -n 15 $@.new; exit 1; }
	mv $@.new $@
	tail -n 1 $@

$(ATPG_DIR)/report.txt $(ATPG_DIR)/run/undetected.txt &: $(ATPG_PATTERNS) $(ATPG_DIR)/x_analysis.txt atpg/report.py
	python3 atpg/report.py $(ATPG_DIR) $(ATPG_DIR)/run > $(ATPG_DIR)/report.txt.new || { cat $(ATPG_DIR)/report.txt.new; exit 1; }
	mv $(ATPG_DIR)/report.txt.new $(ATPG_DIR)/report.txt
	tail -n 14 $(ATPG_DIR)/report.txt

$(ATPG_STIL): $(ATPG_PATTERNS) atpg/stil.py
	python3 atpg/stil.py $(ATPG_PATTERNS) $@

atpg-patterns: $(ATPG_DIR)/report.txt $(ATPG_STIL)

# Simulation of the patterns on the final netlist with the kit's cell models
# Every pattern is loaded in parallel; a sample is shifted serially through the scan ports: the
# first 32 patterns and, of every type but the all-clock capture, the first pattern after them.
$(ATPG_DIR)/sim_parallel.log: $(ATPG_PATTERNS) $(PNR_DIR)/final.v atpg/patsim.py
	python3 atpg/patsim.py parallel $(ATPG_PATTERNS) $(PNR_DIR)/final.v $(ATPG_DIR)/parallel -- $(CHECK_SIM) \
	    > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
	tail -n 1 $@

$(ATPG_DIR)/serial_select.txt: $(ATPG_PATTERNS)
	awk '$$1 == "pattern" && ($$2 < 32 || ($$3 != "capture" && !seen[$$3]++)) { printf "%s%s", n++ ? "," : "", $$2 }' \
	    $< > $@

$(ATPG_DIR)/sim_serial.log: $(ATPG_PATTERNS) $(ATPG_DIR)/serial_select.txt $(PNR_DIR)/final.v atpg/patsim.py
	python3 atpg/patsim.py serial $(ATPG_PATTERNS) $(PNR_DIR)/final.v $(ATPG_DIR)/serial \
	    --select $$(cat $(ATPG_DIR)/serial_select.txt) -- $(CHECK_SIM) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
	tail -n 1 $@

# One detected fault planted in a copy of the netlist must make the same parallel run fail: the
# first detected fault on an input pin of a combinational cell inside a unit.
$(ATPG_DIR)/planted.txt: $(ATPG_DIR)/run/faults.txt $(ATPG_DIR)/cells.txt
	awk 'NR == FNR { if ($$1 !~ /^#/) site[n++] = $$0; next } \
	    $$1 !~ /^#/ && $$4 == "DT" { split(site[int($$1 / 2)], s, " "); \
	    if (s[1] ~ /^u_/ && s[2] !~ /dfr|slgcp|tie/ && s[3] !~ /^(X|Y)$$/) { print s[1], s[3], $$2; exit } }' \
	    $(ATPG_DIR)/cells.txt $(ATPG_DIR)/run/faults.txt > $@
	@test -s $@ || { echo "ATPG FAIL: no fault to plant"; exit 1; }

$(ATPG_DIR)/sim_planted.log: $(ATPG_PATTERNS) $(ATPG_DIR)/planted.txt $(PNR_DIR)/final.v atpg/patsim.py atpg/plant_fault.py
	python3 atpg/plant_fault.py $(PNR_DIR)/final.v $$(cat $(ATPG_DIR)/planted.txt) $(ATPG_DIR)/planted.v > $@.new
	if python3 atpg/patsim.py parallel $(ATPG_PATTERNS) $(ATPG_DIR)/planted.v $(ATPG_DIR)/planted -- $(CHECK_SIM) \
	    >> $@.new 2>&1; then echo "ATPG FAIL: the planted fault went unseen"; exit 1; fi
	grep -q '^PATTERNS FAIL' $@.new || { tail -n 5 $@.new; echo "ATPG FAIL: no verdict from the planted run"; exit 1; }
	echo "PLANTED FAULT SEEN: $$(cat $(ATPG_DIR)/planted.txt)" >> $@.new
	mv $@.new $@
	tail -n 2 $@

# A second planted fault, the first that only a one-clock capture detects, must make the one-clock
# patterns fail on their own.
$(ATPG_DIR)/planted_one_clock.txt: $(ATPG_PATTERNS) $(ATPG_DIR)/run/faults.txt $(ATPG_DIR)/cells.txt
	awk 'FILENAME == ARGV[1] { if ($$1 == "pattern") type[$$2] = $$3; next } \
	    FILENAME == ARGV[2] { if ($$1 !~ /^#/) site[n++] = $$0; next } \
	    $$1 !~ /^#/ && $$4 == "DT" && type[$$5] ~ /^capture_/ { split(site[int($$1 / 2)], s, " "); \
	    if (s[1] ~ /^u_/ && s[2] !~ /dfr|slgcp|tie/ && s[3] !~ /^(X|Y)$$/) { print s[1], s[3], $$2; exit } }' \
	    $(ATPG_PATTERNS) $(ATPG_DIR)/cells.txt $(ATPG_DIR)/run/faults.txt > $@
	@test -s $@ || { echo "ATPG FAIL: no fault to plant that only a one-clock capture detects"; exit 1; }

$(ATPG_DIR)/sim_planted_one_clock.log: $(ATPG_PATTERNS) $(ATPG_DIR)/planted_one_clock.txt $(PNR_DIR)/final.v atpg/patsim.py \
    atpg/plant_fault.py
	python3 atpg/plant_fault.py $(PNR_DIR)/final.v $$(cat $(ATPG_DIR)/planted_one_clock.txt) $(ATPG_DIR)/planted_one_clock.v > $@.new
	select=$$(awk '$$1 == "pattern" && $$3 ~ /^capture_/ { printf "%s%s", n++ ? "," : "", $$2 }' $(ATPG_PATTERNS)); \
	if python3 atpg/patsim.py parallel $(ATPG_PATTERNS) $(ATPG_DIR)/planted_one_clock.v $(ATPG_DIR)/planted_one_clock \
	    --select $$select -- $(CHECK_SIM) >> $@.new 2>&1; then echo "ATPG FAIL: the planted fault went unseen"; exit 1; fi
	grep -q '^PATTERNS FAIL' $@.new || { tail -n 5 $@.new; echo "ATPG FAIL: no verdict from the planted run"; exit 1; }
	echo "PLANTED FAULT SEEN BY THE ONE-CLOCK CAPTURES: $$(cat $(ATPG_DIR)/planted_one_clock.txt)" >> $@.new
	mv $@.new $@
	tail -n 2 $@

atpg-simulate: $(ATPG_DIR)/sim_parallel.log $(ATPG_DIR)/sim_serial.log $(ATPG_DIR)/sim_planted.log \
    $(ATPG_DIR)/sim_planted_one_clock.log

# Cases of tests/cases/atpg: the scripts and the generator on a netlist of 17 cells
atpg-cases: $(ATPG_DIR)/engine
	sh tests/cases/atpg/run_cases.sh $(ATPG_DIR)/cases $(ATPG_DIR)/engine $(ATPG_LIBERTY) -- $(CHECK_SIM)

include atpg/bist.mk

# The production-test target (patterns and memory BIST) is checked last, so that a miss still leaves
# every product of the run
atpg: atpg-patterns atpg-simulate atpg-cases atpg-bist-cases atpg-bist-t4
	@grep -h '^PATTERN COVERAGE' $(ATPG_DIR)/report.txt
	@grep -h '^TARGET' $(ATPG_DIR)/production.txt
	@grep -q '^TARGET MET' $(ATPG_DIR)/production.txt || { echo "ATPG FAIL: production-test coverage under the target"; exit 1; }
