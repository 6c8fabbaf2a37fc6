# Memory-BIST fault simulation of the faults that the stuck-at patterns leave, and the coverage of
# the production test (patterns, then the memory BIST through the TAP)
# ATPG_DIR comes from atpg/atpg.mk, PNR_DIR from flow/layout.mk, KIT and THREADS from tools/tools.mk.
# The simulator's build command and the arguments of each start state (BIST_SIM_BUILD,
# BIST_SIM_ZERO, BIST_SIM_ONE, BIST_SIM_RANDOM) come from tools/.

BIST_DIR = $(ATPG_DIR)/bist
BIST_NETLIST = $(PNR_DIR)/final.v
BIST_UNDETECTED = $(ATPG_DIR)/run/undetected.txt
BIST_CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BIST_CLASSES = AU-shadow,AU-procedure,AB
BIST_T4_CLASSES = TI,BL
BIST_BATCH_SITES = 500
BIST_SOURCES = atpg/bist/faultsim.py atpg/bist/bist_tb.sv
BIST_CASES = tests/cases/bist_faults

bist_simulator = $(if $(and $(BIST_SIM_BUILD),$(BIST_SIM_ZERO),$(BIST_SIM_ONE),$(BIST_SIM_RANDOM)), \
    --build '$(BIST_SIM_BUILD)' --start 'zero=$(BIST_SIM_ZERO)' --start 'one=$(BIST_SIM_ONE)' \
    --start 'random=$(BIST_SIM_RANDOM)', \
    $(error BIST_SIM_BUILD, BIST_SIM_ZERO, BIST_SIM_ONE and BIST_SIM_RANDOM are not all set, and tools/ names the simulator))

.PHONY: atpg-production atpg-bist-t4 atpg-bist-cases atpg-production-cases

# $(call bist_instrument,CANDIDATES,CLASSES,DIR)
define bist_instrument
python3 atpg/bist/instrument.py $(BIST_NETLIST) $(1) $(3) --classes $(2) --model $(BIST_CELL_MODELS) \
    --batch-sites $(BIST_BATCH_SITES)
endef

# $(call bist_faultsim,NETLIST,INSTRUMENTED,DIR,LABEL,MORE) writes DIR/results.txt and DIR/summary.txt,
# and its log beside DIR.
bist_faultsim = python3 atpg/bist/faultsim.py $(1) $(2) $(3) --jobs $(THREADS) --label '$(4)' $(5) \
    $(bist_simulator) > $(3).log 2>&1

define bist_simulate
$(call bist_faultsim,$(1),$(2),$(3),$(4),$(5)) || { tail -n 20 $(3).log; exit 1; }
tail -n 1 $(3).log
endef

# Faults that the patterns leave undetected
$(BIST_DIR)/candidates/sites.txt: $(BIST_UNDETECTED) $(BIST_NETLIST) atpg/bist/instrument.py
	$(call bist_instrument,$(BIST_UNDETECTED),$(BIST_CLASSES),$(BIST_DIR)/candidates)

$(BIST_DIR)/run/results.txt: $(BIST_DIR)/candidates/sites.txt $(BIST_SOURCES)
	$(call bist_simulate,$(BIST_NETLIST),$(BIST_DIR)/candidates,$(BIST_DIR)/run,undetected faults)

$(ATPG_DIR)/production.txt: $(ATPG_DIR)/run/faults.txt $(ATPG_DIR)/cells.txt $(ATPG_DIR)/report.txt \
    $(BIST_DIR)/run/results.txt atpg/production.py
	python3 atpg/production.py --faults $(ATPG_DIR)/run/faults.txt --cells $(ATPG_DIR)/cells.txt \
	    --report $(ATPG_DIR)/report.txt --bist $(BIST_DIR)/run/results.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -n 3 $@

# The target is checked last, so that a miss still leaves the report
atpg-production: $(ATPG_DIR)/production.txt
	@grep -q '^TARGET MET' $< || { echo "ATPG FAIL: production-test coverage under the target"; exit 1; }

# Review finding T4: the TI and BL faults through the same simulation, counted apart
$(BIST_DIR)/t4_candidates/sites.txt: $(BIST_UNDETECTED) $(BIST_NETLIST) atpg/bist/instrument.py
	$(call bist_instrument,$(BIST_UNDETECTED),$(BIST_T4_CLASSES),$(BIST_DIR)/t4_candidates)

$(BIST_DIR)/t4/results.txt: $(BIST_DIR)/t4_candidates/sites.txt $(BIST_SOURCES)
	$(call bist_simulate,$(BIST_NETLIST),$(BIST_DIR)/t4_candidates,$(BIST_DIR)/t4,TI and BL faults)

$(ATPG_DIR)/production_t4.txt: $(ATPG_DIR)/production.txt $(BIST_DIR)/t4/results.txt
	python3 atpg/production.py --faults $(ATPG_DIR)/run/faults.txt --cells $(ATPG_DIR)/cells.txt \
	    --report $(ATPG_DIR)/report.txt --bist $(BIST_DIR)/run/results.txt --t4 $(BIST_DIR)/t4/results.txt \
	    > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

atpg-bist-t4: $(ATPG_DIR)/production_t4.txt

# Bad inputs on the final netlist, each seen to fail or to give its stated verdict
BIST_CASES_DIR = $(BIST_DIR)/cases
BIST_CASE_CLASSES = AU-shadow,UU

atpg-bist-cases: $(BIST_NETLIST) atpg/bist/instrument.py $(BIST_SOURCES)
	rm -rf $(BIST_CASES_DIR)
	mkdir -p $(BIST_CASES_DIR)
	for case in no_pin no_instance; do \
	    if $(call bist_instrument,$(BIST_CASES)/$$case.txt,$(BIST_CASE_CLASSES),$(BIST_CASES_DIR)/$$case) \
	        > $(BIST_CASES_DIR)/$$case.log 2>&1; then echo "BIST CASES FAIL: $$case.txt was taken"; exit 1; fi; \
	    grep '^BIST INSTRUMENT FAIL' $(BIST_CASES_DIR)/$$case.log || { cat $(BIST_CASES_DIR)/$$case.log; exit 1; }; \
	done
	$(call bist_instrument,$(BIST_CASES)/verdicts.txt,$(BIST_CASE_CLASSES),$(BIST_CASES_DIR)/verdicts)
	$(call bist_simulate,$(BIST_NETLIST),$(BIST_CASES_DIR)/verdicts,$(BIST_CASES_DIR)/verdicts_run,the verdict case)
	awk '!/^#/ { print $$1, $$3 }' $(BIST_CASES_DIR)/verdicts_run/results.txt | sort > $(BIST_CASES_DIR)/verdicts_seen.txt
	grep -v '^#' $(BIST_CASES)/verdicts_expected.txt | sort | diff - $(BIST_CASES_DIR)/verdicts_seen.txt \
	    || { echo "BIST CASES FAIL: the verdicts differ from verdicts_expected.txt"; exit 1; }
	sed -f $(BIST_CASES)/failing_macro.sed $(BIST_NETLIST) > $(BIST_CASES_DIR)/failing_macro.v
	if cmp -s $(BIST_NETLIST) $(BIST_CASES_DIR)/failing_macro.v; then \
	    echo "BIST CASES FAIL: failing_macro.sed changed nothing"; exit 1; fi
	if $(call bist_faultsim,$(BIST_CASES_DIR)/failing_macro.v,$(BIST_CASES_DIR)/verdicts,$(BIST_CASES_DIR)/failing_macro,a case); \
	    then echo "BIST CASES FAIL: the failing macro went unseen"; exit 1; fi
	grep 'reads 0x4100, not 0x4000' $(BIST_CASES_DIR)/failing_macro.log
	if $(call bist_faultsim,$(BIST_NETLIST),$(BIST_CASES_DIR)/verdicts,$(BIST_CASES_DIR)/short_wait,a case,--wait-vectors 3000); \
	    then echo "BIST CASES FAIL: the short wait went unseen"; exit 1; fi
	grep 'reads 0x8000, not 0x4000' $(BIST_CASES_DIR)/short_wait.log
	@echo "BIST CASES PASS"

# The production report on a hand-made fault list of ten sites, which needs no layout
PRODUCTION_CASES_DIR = $(BIST_DIR)/production_cases
production_case = python3 atpg/production.py --faults $(BIST_CASES)/production_faults.txt \
    --cells $(BIST_CASES)/production_cells.txt --report $(BIST_CASES)/production_report.txt

atpg-production-cases: atpg/production.py
	rm -rf $(PRODUCTION_CASES_DIR)
	mkdir -p $(PRODUCTION_CASES_DIR)
	$(production_case) --bist $(BIST_CASES)/production_bist.txt --t4 $(BIST_CASES)/production_t4.txt \
	    > $(PRODUCTION_CASES_DIR)/good.txt || { cat $(PRODUCTION_CASES_DIR)/good.txt; exit 1; }
	tail -n 3 $(PRODUCTION_CASES_DIR)/good.txt | diff $(BIST_CASES)/production_expected.txt - \
	    || { echo "BIST CASES FAIL: the production report's figures differ from production_expected.txt"; exit 1; }
	for case in short stale unparsed; do \
	    if $(production_case) --bist $(BIST_CASES)/production_bist_$$case.txt > $(PRODUCTION_CASES_DIR)/$$case.txt; \
	    then echo "BIST CASES FAIL: production_bist_$$case.txt was taken"; exit 1; fi; \
	    grep '^PRODUCTION REPORT FAIL' $(PRODUCTION_CASES_DIR)/$$case.txt || exit 1; \
	done
	if $(production_case) --bist $(BIST_CASES)/production_bist.txt --t4 $(PRODUCTION_CASES_DIR)/absent.txt \
	    > $(PRODUCTION_CASES_DIR)/absent.txt.log; then echo "BIST CASES FAIL: a missing input was taken"; exit 1; fi
	grep '^PRODUCTION REPORT FAIL' $(PRODUCTION_CASES_DIR)/absent.txt.log
	@echo "PRODUCTION CASES PASS"
