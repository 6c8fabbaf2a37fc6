# Hand-off views of pdc for chip integration, from the final layout
# THREADS comes from tools/tools.mk, PNR_DIR, PNR_SETTINGS and pnr_stage from flow/layout.mk.

HANDOFF_DIR = build/handoff
HANDOFF_VIEWS_DIR = $(HANDOFF_DIR)/views
HANDOFF_SDC = $(foreach mode,func shift mbist,$(HANDOFF_VIEWS_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF_VIEWS_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_VIEWS_DIR)/$(TOP).gds $(HANDOFF_VIEWS_DIR)/$(TOP).lef $(HANDOFF_VIEWS_DIR)/$(TOP).v \
    $(HANDOFF_VIEWS_DIR)/$(TOP)_slow.spef $(HANDOFF_VIEWS_DIR)/$(TOP)_fast.spef $(HANDOFF_SDC) $(HANDOFF_LIBERTY)
HANDOFF_INPUTS = $(PNR_DIR)/6_final.odb $(PNR_SETTINGS) flow/scenes.tcl $(wildcard constraints/*.sdc)

.PHONY: handoff

$(HANDOFF_VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Abstract, netlist, parasitics and constraints
$(HANDOFF_VIEWS_DIR)/$(TOP).lef $(HANDOFF_VIEWS_DIR)/$(TOP).v $(HANDOFF_VIEWS_DIR)/$(TOP)_slow.spef \
    $(HANDOFF_VIEWS_DIR)/$(TOP)_fast.spef $(HANDOFF_DIR)/$(TOP)_typ.spef $(HANDOFF_DIR)/timing_model.sdc \
    $(HANDOFF_SDC) &: $(HANDOFF_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	HANDOFF_STEP=views HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
	    $(call pnr_stage,flow/handoff.tcl,$(HANDOFF_DIR)/views.log)

# Timing models, one session a corner
# $(call timing_model,CORNER,SPEF) writes the Liberty of the target.
define timing_model
HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(2) HANDOFF_LIBERTY=$@ HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
    $(call pnr_stage,flow/handoff_timing.tcl,$(HANDOFF_DIR)/$(notdir $(basename $@)).log)
endef

TIMING_MODEL_INPUTS = $(PNR_DIR)/6_final.odb $(PNR_SETTINGS) $(HANDOFF_DIR)/timing_model.sdc flow/handoff_timing.tcl

$(HANDOFF_VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib: $(TIMING_MODEL_INPUTS) $(HANDOFF_VIEWS_DIR)/$(TOP)_slow.spef
	$(call timing_model,slow,$(HANDOFF_VIEWS_DIR)/$(TOP)_slow.spef)

$(HANDOFF_VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib: $(TIMING_MODEL_INPUTS) $(HANDOFF_DIR)/$(TOP)_typ.spef
	$(call timing_model,typ,$(HANDOFF_DIR)/$(TOP)_typ.spef)

$(HANDOFF_VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.lib: $(TIMING_MODEL_INPUTS) $(HANDOFF_VIEWS_DIR)/$(TOP)_fast.spef
	$(call timing_model,fast,$(HANDOFF_VIEWS_DIR)/$(TOP)_fast.spef)

# Every view written and not empty, and the pins of each Liberty equal to those of the abstract and
# the ports of the netlist
handoff: $(HANDOFF_VIEWS) flow/handoff.tcl
	HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	    $(PNR) -no_init -exit flow/handoff.tcl
