# Hand-off views of pdc for chip integration, from the final layout
# TOP and BLOCK_CONFIG come from the Makefile, PNR and THREADS from tools/tools.mk, PNR_DIR,
# PNR_SETTINGS and pnr_stage from flow/layout.mk.

HANDOFF_DIR = build/handoff
HANDOFF_VIEWS_DIR = $(HANDOFF_DIR)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SDC = $(foreach mode,func shift capture mbist,$(HANDOFF_VIEWS_DIR)/$(TOP)_$(mode).sdc $(HANDOFF_VIEWS_DIR)/$(TOP)160_$(mode).sdc)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_DIR)/$(TOP)_$(HANDOFF_CORNER_$(corner)).lib)
HANDOFF_VIEWS = $(HANDOFF_VIEWS_DIR)/$(TOP).gds $(HANDOFF_VIEWS_DIR)/$(TOP).lef $(HANDOFF_VIEWS_DIR)/$(TOP).v \
    $(HANDOFF_VIEWS_DIR)/$(TOP)_lvs.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
    $(HANDOFF_VIEWS_DIR)/$(TOP)_chains.txt
HANDOFF_RECORD = $(HANDOFF_DIR)/record.rst

# The final layout
# With HANDOFF_AS_BUILT=1 the layout in PNR_DIR is taken as it stands and never remade, for a layout
# that was copied there without the stages before it. A stamp of its files then stands in for them.
HANDOFF_AS_BUILT ?= 0
HANDOFF_LAYOUT_FILES = $(PNR_DIR)/6_final.odb $(PNR_DIR)/final.gds $(PNR_DIR)/chains.txt
ifeq ($(HANDOFF_AS_BUILT),1)
HANDOFF_LAYOUT = $(HANDOFF_DIR)/layout.sha256
else
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_FILES)
endif

HANDOFF_INPUTS = $(HANDOFF_LAYOUT) $(PNR_SETTINGS) flow/scenes.tcl $(SDC_FILES)

.PHONY: handoff handoff-record views

$(HANDOFF_DIR)/layout.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_VIEWS_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(dir $@)
	cp $(PNR_DIR)/final.gds $@

# Scan chains, each flop by flop from scan_in to scan_out
$(HANDOFF_VIEWS_DIR)/$(TOP)_chains.txt: $(HANDOFF_LAYOUT)
	@mkdir -p $(dir $@)
	sort -s -n -k 1,1 -k 2,2 $(PNR_DIR)/chains.txt > $@

# Netlists, parasitics, constraints and the router's abstract
$(HANDOFF_VIEWS_DIR)/$(TOP).v $(HANDOFF_VIEWS_DIR)/$(TOP)_lvs.v $(HANDOFF_SPEF) $(HANDOFF_SDC) \
    $(HANDOFF_DIR)/abstract_raw.lef $(HANDOFF_DIR)/port_antennas.txt $(HANDOFF_DIR)/macro_obstructions.txt \
    $(HANDOFF_DIR)/topmetal2_corridors.txt $(HANDOFF_DIR)/timing_model.sdc &: $(HANDOFF_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	HANDOFF_STEP=views HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
	    $(call pnr_stage,flow/handoff.tcl,$(HANDOFF_DIR)/views.log)
	@grep -E '^(Supply pins|TopMetal2 corridors)' $(HANDOFF_DIR)/views.log

# Abstract with antenna areas on every signal pin and TopMetal2 open only in the two corridors, and
# the supply taps of the sign-off configuration checked against its pins and corridors
$(HANDOFF_VIEWS_DIR)/$(TOP).lef: $(HANDOFF_DIR)/abstract_raw.lef $(HANDOFF_DIR)/port_antennas.txt \
    $(HANDOFF_DIR)/macro_obstructions.txt $(HANDOFF_DIR)/topmetal2_corridors.txt $(BLOCK_CONFIG) \
    scripts/handoff_abstract.py
	python3 scripts/handoff_abstract.py $(HANDOFF_DIR)/abstract_raw.lef $(HANDOFF_DIR)/port_antennas.txt \
	    $(HANDOFF_DIR)/macro_obstructions.txt $(HANDOFF_DIR)/topmetal2_corridors.txt $(BLOCK_CONFIG) $@ \
	    > $(HANDOFF_DIR)/abstract.log || { cat $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep -E '^(Abstract|Obstructions|Corridors|Antenna)' $(HANDOFF_DIR)/abstract.log

# Timing models, one session a corner
TIMING_MODEL_INPUTS = $(HANDOFF_LAYOUT) $(PNR_SETTINGS) $(HANDOFF_DIR)/timing_model.sdc flow/handoff_timing.tcl \
    flow/handoff_corners.tcl

define timing_model_rule
$(HANDOFF_VIEWS_DIR)/$(TOP)_$(HANDOFF_CORNER_$(1)).lib: $(TIMING_MODEL_INPUTS) $(HANDOFF_VIEWS_DIR)/$(TOP)_$(1).spef
	HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(HANDOFF_VIEWS_DIR)/$(TOP)_$(1).spef HANDOFF_LIBERTY=$$@ \
	    HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
	    $$(call pnr_stage,flow/handoff_timing.tcl,$(HANDOFF_DIR)/timing_model_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model_rule,$(corner))))

# Record of the models against the block, each side one session a corner
RECORD_INPUTS = $(PNR_SETTINGS) flow/handoff_record.tcl flow/handoff_corners.tcl

define record_rule
$(HANDOFF_DIR)/record/$(1)_block.txt $(HANDOFF_DIR)/record/$(1)_ports.sdc $(HANDOFF_DIR)/record/$(1)_wrapper.v &: \
    $(HANDOFF_LAYOUT) $(RECORD_INPUTS) $(HANDOFF_DIR)/timing_model.sdc $(HANDOFF_VIEWS_DIR)/$(TOP)_$(1).spef
	@mkdir -p $(HANDOFF_DIR)/record
	RECORD_SIDE=block HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(HANDOFF_VIEWS_DIR)/$(TOP)_$(1).spef \
	    HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
	    $$(call pnr_stage,flow/handoff_record.tcl,$(HANDOFF_DIR)/record/$(1)_block.log)

$(HANDOFF_DIR)/record/$(1)_model.txt: $(HANDOFF_DIR)/record/$(1)_ports.sdc $(RECORD_INPUTS) \
    $(HANDOFF_VIEWS_DIR)/$(TOP)_$(HANDOFF_CORNER_$(1)).lib
	RECORD_SIDE=model HANDOFF_CORNER=$(1) HANDOFF_LIBERTY=$(HANDOFF_VIEWS_DIR)/$(TOP)_$(HANDOFF_CORNER_$(1)).lib \
	    HANDOFF_DIR=$(HANDOFF_DIR) NUM_CORES=$(THREADS) \
	    $$(call pnr_stage,flow/handoff_record.tcl,$(HANDOFF_DIR)/record/$(1)_model.log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call record_rule,$(corner))))

# The table fails the make where a model is further than this from the block, in ns.
RECORD_BOUND = 0.010
RECORD_TIMES = $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/record/$(corner),_block.txt _model.txt))

$(HANDOFF_RECORD): $(RECORD_TIMES) signoff/$(TOP).limits.toml scripts/handoff_record.py
	python3 scripts/handoff_record.py --bound $(RECORD_BOUND) signoff/$(TOP).limits.toml $(HANDOFF_DIR)/record \
	    $(HANDOFF_CORNERS) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

handoff-record: $(HANDOFF_RECORD)

# Every view written and not empty, and the pins of each Liberty equal to those of the abstract and
# the ports of the netlist
handoff: $(HANDOFF_VIEWS) $(HANDOFF_RECORD) $(HANDOFF_VIEWS_DIR)/$(TOP)_stuck_at.stil flow/handoff.tcl
	HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	    $(PNR) -no_init -exit flow/handoff.tcl

# Stuck-at patterns in STIL, from the pattern generator of atpg/
$(HANDOFF_VIEWS_DIR)/$(TOP)_stuck_at.stil: $(ATPG_STIL)
	@mkdir -p $(dir $@)
	cp $< $@

# The committed abstract, timing models and patterns, from the views just built
views: handoff
	@mkdir -p views
	cp $(HANDOFF_VIEWS_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) views/
	gzip -n -9 -c $(HANDOFF_VIEWS_DIR)/$(TOP)_stuck_at.stil > views/$(TOP)_stuck_at.stil.gz
