# Supply droop in time on the final layout: the selected cycles, their currents and capacitances,
# the grid model with its DC calibration, and the transient of each rail
# Included by scripts/power.mk, whose POWER_* variables and harness runs it reads.

DROOP_DIR = $(POWER_DIR)/droop
DROOP_JOBS ?= $(THREADS)
DROOP_STDCELL_LIB = $(ACTIVITY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DROOP_LIBS = $(DROOP_STDCELL_LIB) $(foreach macro,$(ACTIVITY_MACROS),$(ACTIVITY_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# Run, sign-off folder, activity test, period, mode, grade and constraint file of each batch
DROOP_BATCHES = func133 func160 mbist133 mbist160 shift
DROOP_func133 = workload_7.5 pdc workload 7.5 func 133 func
DROOP_func160 = workload_6.25 pdc160 workload 6.25 func 160 func
DROOP_mbist133 = mbist_7.5 pdc_mbist mbist 7.5 mbist 133 mbist
DROOP_mbist160 = mbist_6.25 pdc160_mbist mbist 6.25 mbist 160 mbist
droop_run = $(word 1,$(DROOP_$(1)))
droop_signoff = $(POWER_SIGNOFF)/$(word 2,$(DROOP_$(1)))
droop_test = $(word 3,$(DROOP_$(1)))
droop_period = $(word 4,$(DROOP_$(1)))
droop_mode = $(word 5,$(DROOP_$(1)))
droop_grade = $(word 6,$(DROOP_$(1)))
droop_sdc = constraints/$(word 7,$(DROOP_$(1))).sdc

# Windows and dumps of one batch from the table of selected cycles
droop_windows = $$(awk -F'\t' -v grade=$(2) -v mode=$(3) -v test=$(4) '$$2 == grade && $$3 == mode && $$4 == test \
    { printf " --window %s=%s:%s --dump %s:%s", $$1, $$10, $$11, $$10, $$11 }' $(1))

DROOP_HARNESS_ARGS = --def $(POWER_DEF) --netlist $(POWER_NETLIST) $(POWER_LEFS)
DROOP_CURRENT_ARGS = --cycles $(DROOP_DIR)/cycles.tsv --intrinsic $(DROOP_DIR)/intrinsic/intrinsic_cap.tsv \
    --netlist $(POWER_NETLIST) --def $(POWER_DEF) $(POWER_LEFS) --liberty $(DROOP_STDCELL_LIB) \
    --sram-lib-dir $(ACTIVITY_SRAM)/lib --out $(DROOP_DIR)/cases

.PHONY: droop droop-cases droop-cycles droop-model droop-shapes

# Cycles and intrinsic capacitance
$(DROOP_DIR)/cycles.tsv: $(POWER_DIR)/activity/workload_7.5/charge_workload.tsv \
        $(POWER_DIR)/activity/workload_6.25/charge_workload.tsv
	mkdir -p $(DROOP_DIR)
	python3 scripts/droop/cycles.py --power $(POWER_DIR) --out $@

$(DROOP_DIR)/intrinsic/intrinsic_cap.tsv: $(POWER_DEF)
	python3 scripts/droop/intrinsic_cap.py --def $(POWER_DEF) --out $(DROOP_DIR)/intrinsic

# Supply pulses of the cells that carry the edge charge, against which the pulse widths were set
droop-shapes:
	mkdir -p $(DROOP_DIR)
	python3 scripts/droop/shapes.py --liberty $(DROOP_STDCELL_LIB) --out $(DROOP_DIR)/shapes > $(DROOP_DIR)/shapes.log 2>&1 \
	    || { tail -n 5 $(DROOP_DIR)/shapes.log; exit 1; }
	tail -n 1 $(DROOP_DIR)/shapes.log

droop-cycles: mbist-power scan-power
	$(MAKE) --no-print-directory $(DROOP_DIR)/cycles.tsv $(DROOP_DIR)/intrinsic/intrinsic_cap.tsv

# Arrivals and slews at the typical corner, one table a batch. The capture cycle lifts the case
# analysis of scan_en, which the shift constraints hold high.
define droop_timing
$(DROOP_DIR)/timing/$(1).tsv: $(POWER_SIGNOFF)/$(2)/report.json scripts/droop/arrivals.tcl
	mkdir -p $(DROOP_DIR)/timing
	DROOP_ODB=$(POWER_SIGNOFF)/$(2)/layout/final.odb DROOP_SPEF=$(POWER_SIGNOFF)/$(2)/parasitics/typ_1p20V_25C.spef \
	    DROOP_SDC=constraints/$(3).sdc DROOP_LIBS="$(DROOP_LIBS)" PDC_GRADE=$(4) $(5) DROOP_OUT=$$@ THREADS=1 \
	    $(OPENROAD) -no_init -exit scripts/droop/arrivals.tcl > $(DROOP_DIR)/timing/$(1).log 2>&1
endef
$(eval $(call droop_timing,func133,pdc,func,133,))
$(eval $(call droop_timing,func160,pdc160,func,160,))
$(eval $(call droop_timing,mbist133,pdc_mbist,mbist,133,))
$(eval $(call droop_timing,mbist160,pdc160_mbist,mbist,160,))
$(eval $(call droop_timing,shift133,pdc,shift,133,))
$(eval $(call droop_timing,shift133_capture,pdc,shift,133,DROOP_RELEASE_PORTS=scan_en))

# Instance powers of the BIST configurations. The timer gives an antenna diode a negative internal
# power of a few hundred fW, which the harness refuses, so it is taken as zero.
$(DROOP_DIR)/powers/%.tsv: $(POWER_SIGNOFF)/%/report.json
	mkdir -p $(DROOP_DIR)/powers
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { for (i = 3; i <= 6; i++) if ($$i < 0) $$i = 0 } { print }' \
	    $(POWER_SIGNOFF)/$*/power/instances.tsv > $@

# Harness runs with the toggle dump of each window, and the case folders
$(DROOP_DIR)/activity/workload_%/summary.txt: $(DROOP_DIR)/cycles.tsv
	python3 scripts/activity/run.py --build $(POWER_DIR)/activity/sim --test workload --period $* --window workload \
	    $(call droop_windows,$(DROOP_DIR)/cycles.tsv,$(if $(filter 7.5,$*),133,160),func,workload) \
	    --signoff $(POWER_SIGNOFF)/$(if $(filter 7.5,$*),pdc,pdc160) \
	    --spef $(POWER_SIGNOFF)/$(if $(filter 7.5,$*),pdc,pdc160)/parasitics/typ_1p20V_25C.spef \
	    $(DROOP_HARNESS_ARGS) --out $(DROOP_DIR)/activity/workload_$*

define droop_mbist
$(DROOP_DIR)/activity/mbist_$(1)/summary.txt: $(DROOP_DIR)/cycles.tsv $(DROOP_DIR)/powers/$(2).tsv
	python3 scripts/activity/run.py --build $(POWER_DIR)/activity/sim --test mbist --period $(1) \
	    --window mbist_P4_e4=$$$$(awk '/^from_ns/ { print $$$$3 }' signoff/$(2).toml):$$$$(awk '/^to_ns/ { print $$$$3 }' signoff/$(2).toml) \
	    $$(call droop_windows,$(DROOP_DIR)/cycles.tsv,$(3),mbist,mbist) --powers $(DROOP_DIR)/powers/$(2).tsv \
	    --spef $(POWER_SIGNOFF)/$(2)/parasitics/typ_1p20V_25C.spef $(DROOP_HARNESS_ARGS) --out $(DROOP_DIR)/activity/mbist_$(1)
endef
$(eval $(call droop_mbist,7.5,pdc_mbist,133))
$(eval $(call droop_mbist,6.25,pdc160_mbist,160))

$(DROOP_DIR)/activity/scan_40/summary.txt: $(DROOP_DIR)/cycles.tsv
	python3 scripts/activity/run.py --build $(SCAN_DIR)/sim --test scan_power --period 40 --window scan --window flush \
	    $(call droop_windows,$(DROOP_DIR)/cycles.tsv,133,shift,scan_power) --signoff $(POWER_SIGNOFF)/pdc \
	    --spef $(POWER_SIGNOFF)/pdc/parasitics/typ_1p20V_25C.spef $(DROOP_HARNESS_ARGS) --out $(DROOP_DIR)/activity/scan_40

DROOP_CASE_INPUTS = $(DROOP_DIR)/cycles.tsv $(DROOP_DIR)/intrinsic/intrinsic_cap.tsv

$(DROOP_DIR)/cases_func%.done: $(DROOP_CASE_INPUTS) $(DROOP_DIR)/timing/func%.tsv
	python3 scripts/droop/currents.py $(DROOP_CURRENT_ARGS) --mode func --grade $* \
	    --activity $(DROOP_DIR)/activity/workload_$(if $(filter 133,$*),7.5,6.25) \
	    --powers $(POWER_SIGNOFF)/$(if $(filter 133,$*),pdc,pdc160)/power/instances.tsv \
	    --timing $(DROOP_DIR)/timing/func$*.tsv \
	    --spef $(POWER_SIGNOFF)/$(if $(filter 133,$*),pdc,pdc160)/parasitics/typ_1p20V_25C.spef \
	    --report $(DROOP_DIR)/report_func$*.txt
	touch $@

$(DROOP_DIR)/cases_mbist%.done: $(DROOP_CASE_INPUTS) $(DROOP_DIR)/timing/mbist%.tsv
	python3 scripts/droop/currents.py $(DROOP_CURRENT_ARGS) --mode mbist --grade $* \
	    --activity $(DROOP_DIR)/activity/mbist_$(if $(filter 133,$*),7.5,6.25) \
	    --reference $(DROOP_DIR)/activity/mbist_$(if $(filter 133,$*),7.5,6.25) \
	    --powers $(DROOP_DIR)/powers/$(if $(filter 133,$*),pdc_mbist,pdc160_mbist).tsv \
	    --timing $(DROOP_DIR)/timing/mbist$*.tsv \
	    --spef $(POWER_SIGNOFF)/$(if $(filter 133,$*),pdc,pdc160)/parasitics/typ_1p20V_25C.spef \
	    --report $(DROOP_DIR)/report_mbist$*.txt
	touch $@

$(DROOP_DIR)/cases_shift.done: $(DROOP_CASE_INPUTS) $(DROOP_DIR)/timing/shift133.tsv $(DROOP_DIR)/timing/shift133_capture.tsv
	python3 scripts/droop/currents.py $(DROOP_CURRENT_ARGS) --case shift_flush --activity $(DROOP_DIR)/activity/scan_40 \
	    --powers $(SCAN_DIR)/powers_flush.tsv --timing $(DROOP_DIR)/timing/shift133.tsv \
	    --spef $(POWER_SIGNOFF)/pdc/parasitics/typ_1p20V_25C.spef --report $(DROOP_DIR)/report_shift_flush.txt
	python3 scripts/droop/currents.py $(DROOP_CURRENT_ARGS) --case shift_capture --activity $(DROOP_DIR)/activity/scan_40 \
	    --powers $(SCAN_DIR)/powers_scan.tsv --timing $(DROOP_DIR)/timing/shift133_capture.tsv \
	    --spef $(POWER_SIGNOFF)/pdc/parasitics/typ_1p20V_25C.spef --report $(DROOP_DIR)/report_shift_capture.txt
	touch $@

$(DROOP_DIR)/cases_func133.done: $(DROOP_DIR)/activity/workload_7.5/summary.txt
$(DROOP_DIR)/cases_func160.done: $(DROOP_DIR)/activity/workload_6.25/summary.txt
$(DROOP_DIR)/cases_mbist133.done: $(DROOP_DIR)/activity/mbist_7.5/summary.txt
$(DROOP_DIR)/cases_mbist160.done: $(DROOP_DIR)/activity/mbist_6.25/summary.txt
$(DROOP_DIR)/cases_shift.done: $(DROOP_DIR)/activity/scan_40/summary.txt

droop-cases: droop-cycles
	$(MAKE) --no-print-directory $(foreach batch,$(DROOP_BATCHES),$(DROOP_DIR)/cases_$(batch).done)

# Grid model, calibrated against each configuration's static drop before it is used, and the
# plain-rail model that the worst cases are solved on as well
$(DROOP_DIR)/model.npz: $(POWER_DEF)
	mkdir -p $(DROOP_DIR)
	python3 scripts/droop/grid.py build $(POWER_DEF) $@ > $(DROOP_DIR)/model.log 2>&1

$(DROOP_DIR)/model_rails.npz: $(POWER_DEF)
	mkdir -p $(DROOP_DIR)
	python3 scripts/droop/grid.py build $(POWER_DEF) $@ --mesh rails > $(DROOP_DIR)/model_rails.log 2>&1

droop-model: $(DROOP_DIR)/model.npz
	@rm -f $(DROOP_DIR)/calibration.txt; status=0; for config in $(POWER_CONFIGS); do \
	    python3 scripts/droop/grid.py calibrate $(DROOP_DIR)/model.npz $(POWER_SIGNOFF)/$$config \
	        --macro-power signoff/macro_power_$$config.toml --out-dir $(DROOP_DIR)/calibration \
	        --record $(DROOP_DIR)/calibration.txt > $(DROOP_DIR)/calibration_$$config.log 2>&1 || status=1; \
	    tail -n 1 $(DROOP_DIR)/calibration_$$config.log; \
	done; exit $$status

# Every window at 1.0, the judged figure, then the worst window of each family with the
# sensitivities: the 1.25 margin, pulse widths halved and doubled, no glitch charge, plain rails
DROOP_RUN = python3 scripts/droop/run.py $(DROOP_DIR)/model.npz --jobs $(DROOP_JOBS)
droop_worst = $$(awk -F'\t' 'NR > 2 { print "$(DROOP_DIR)/cases/" $$5 }' $(DROOP_DIR)/summary/families.tsv | sort -u)

droop: droop-shapes droop-cases droop-model $(DROOP_DIR)/model_rails.npz
	@status=0; \
	$(DROOP_RUN) $(DROOP_DIR)/cases/* --scale 1.0 --out $(DROOP_DIR)/results > $(DROOP_DIR)/run.log 2>&1; \
	    [ $$? -le 1 ] || status=2; tail -n 1 $(DROOP_DIR)/run.log; \
	python3 scripts/droop/summary.py $(DROOP_DIR)/results --model $(DROOP_DIR)/model.npz \
	    --out $(DROOP_DIR)/summary > $(DROOP_DIR)/summary.log 2>&1 || status=1; cat $(DROOP_DIR)/summary.log; \
	worst="$(droop_worst)"; \
	$(DROOP_RUN) $$worst --scale 1.25 --out $(DROOP_DIR)/scale_1.25 > $(DROOP_DIR)/scale_1.25.log 2>&1; \
	$(DROOP_RUN) $$worst --scale 1.0 --width-scale 0.5 --out $(DROOP_DIR)/width_0.5 > $(DROOP_DIR)/width_0.5.log 2>&1; \
	$(DROOP_RUN) $$worst --scale 1.0 --width-scale 2 --out $(DROOP_DIR)/width_2 > $(DROOP_DIR)/width_2.log 2>&1; \
	python3 scripts/droop/variant.py no-glitch $$worst --out $(DROOP_DIR)/cases_no_glitch > /dev/null && \
	$(DROOP_RUN) $(DROOP_DIR)/cases_no_glitch/* --scale 1.0 --out $(DROOP_DIR)/no_glitch > $(DROOP_DIR)/no_glitch.log 2>&1; \
	python3 scripts/droop/run.py $(DROOP_DIR)/model_rails.npz --jobs $(DROOP_JOBS) $$worst --scale 1.0 \
	    --out $(DROOP_DIR)/plain_rails > $(DROOP_DIR)/plain_rails.log 2>&1; \
	for period in 7.5 6.25; do \
	    python3 scripts/droop/taps.py $(DROOP_DIR)/model.npz $(POWER_DIR)/activity/workload_$$period --period-ns $$period \
	        --out $(DROOP_DIR)/taps_$$period > $(DROOP_DIR)/taps_$$period.log 2>&1 || status=2; \
	done; \
	for run in scale_1.25 width_0.5 width_2 no_glitch plain_rails; do \
	    python3 scripts/droop/summary.py $(DROOP_DIR)/$$run --model $(DROOP_DIR)/model.npz \
	        --out $(DROOP_DIR)/summary_$$run > $(DROOP_DIR)/summary_$$run.log 2>&1; \
	    [ $$? -le 1 ] || status=2; echo "$$run: $$(grep -c ' cases, worst' $(DROOP_DIR)/summary_$$run.log) family rails"; \
	done; exit $$status
