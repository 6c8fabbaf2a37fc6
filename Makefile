# Phalanger-PDC, stage by stage
# The programs and their commands are named in tools/, the bench rules come from tools/sim.mk and
# the layout stages from flow/layout.mk.

TOP = pdc
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
RTL_LIST = rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
SYNTH_SDC = constraints/func.sdc
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(TOP).toml
# The parts of sign-off that both grades share, the power taps among them
BLOCK_CONFIG = signoff/$(TOP)_block.toml
CI_CHECKS = lock,design,bench,coverage,mutants

# Speed grades
# One layout serves both grades. The constraint files read the grade from the environment
# (constraints/grade_133.sdc, grade_160.sdc); synthesis and the layout take LAYOUT_GRADE, and each
# sign-off configuration names its own. build/grade.txt changes only when the grade does, so
# the stages behind it run again for a new grade and never for a date alone.
LAYOUT_GRADE = 160
export PDC_GRADE = $(LAYOUT_GRADE)
GRADE_CONFIGS = signoff/$(TOP).toml signoff/$(TOP)160.toml
# Configurations of the memory-BIST march at each grade, on the same layout
TEST_POWER_CONFIGS = signoff/$(TOP)_mbist.toml signoff/$(TOP)160_mbist.toml
SIGNOFF_CONFIGS = $(GRADE_CONFIGS) $(TEST_POWER_CONFIGS)
CI_CHECKS_160 = lock,design,bench,coverage
SDC_FILES = $(wildcard constraints/*.sdc) build/grade.txt
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include flow/layout.mk
include tools/checks.mk
include flow/backend.mk
include atpg/atpg.mk
include scripts/activity/activity.mk
include scripts/power.mk
include flow/handoff.mk
include doc/doc.mk

# Placed design, as the layout stages leave it
PLACED_DB = $(PNR_DIR)/3_place.odb
PLACED_DEF = $(PNR_DIR)/3_place.def

.PHONY: all lint bench synth equiv equiv-place floorplan place early check check-targets own-checks signoff \
    ci clean FORCE
all: place

# Stamps
# A stage runs again when the content of its inputs changes, never for a date alone. Its stamp
# holds the hashes of the inputs and the settings, and is rewritten only when these differ.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/grade.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(LAYOUT_GRADE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Lint
KIT_MODELS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

build/lint/kit.vlt:
	@mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -file "$(KIT)/*"\n' > $@

lint: build/lint/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps --top-module $(TOP) \
	    build/lint/kit.vlt -f $(RTL_LIST) $(KIT_MODELS)

# Synthesis
# The run writes into build/syn/run, and the netlist and cell count are copied up only when they
# differ, so the layout stages behind them see a new date only for a new netlist.
build/syn/inputs.sha256: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SLOW_LIBS) FORCE
	$(call stamp,$(SYNTH_VERSION))

build/syn/synthesized: build/syn/inputs.sha256
	$(call synthesize,build/syn/run)
	touch $@

build/syn/$(TOP).v build/syn/cells.txt &: build/syn/synthesized
	cmp -s build/syn/run/$(TOP).v build/syn/$(TOP).v || cp build/syn/run/$(TOP).v build/syn/$(TOP).v
	cmp -s build/syn/run/cells.txt build/syn/cells.txt || cp build/syn/run/cells.txt build/syn/cells.txt

synth: build/syn/$(TOP).v

# Equivalence with the RTL, of the synthesized and of the placed netlist
EQUIV_INPUTS = $(RTL_LIST) $(RTL_FILES) $(EQUIV_FILES) $(SLOW_LIBS)

build/eq/synth/inputs.sha256: build/syn/$(TOP).v $(EQUIV_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION))

build/eq/synth/proved: build/eq/synth/inputs.sha256
	rm -f $@
	$(call prove_equivalence,build/syn/$(TOP).v,build/eq/synth,build/syn/run/stages)
	touch $@

equiv: build/eq/synth/proved

build/eq/place/$(TOP).v: $(PLACED_DB)
	mkdir -p $(dir $@)
	$(call netlist_from_db,$<,$@)

build/eq/place/inputs.sha256: build/eq/place/$(TOP).v build/syn/$(TOP).v $(EQUIV_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION))

build/eq/place/proved: build/eq/place/inputs.sha256
	rm -f $@
	$(call prove_equivalence,build/eq/place/$(TOP).v,build/eq/place,build/syn/run/stages)
	touch $@

equiv-place: build/eq/place/proved

# Sign-off of the constraints on the placed design
early: place
	for config in $(GRADE_CONFIGS); do $(SIGNOFF) run $$config --early $(PLACED_DEF) || exit 1; done

# Continuous integration
ci: lint
	$(MAKE) --no-print-directory docs docs-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)
	$(SIGNOFF) run signoff/$(TOP)160.toml --only $(CI_CHECKS_160) --out build/signoff/$(TOP)160
	$(MAKE) --no-print-directory place check equiv-place early
	$(MAKE) --no-print-directory power-cases

# Targets that sign-off does not measure, on the final layout
check-targets: $(PNR_DIR)/final.def $(PNR_DIR)/chains.txt scripts/check_targets.tcl $(BLOCK_CONFIG)
	RESULTS_DIR=$(PNR_DIR) $(OPENROAD) -no_init -exit scripts/check_targets.tcl

own-checks: check-targets scan-shift reset-x

# Sign-off, from the committed files to the filled GDS
# The hand-off views come first, since sign-off compares the committed views with them. One layout
# is signed off by every configuration, two runs at a time because four at once ran out of memory,
# each with its log in build/. SIGNOFF_ARGS passes options such as --release to all of them.
SIGNOFF_ARGS ?=
signoff: $(PNR_DIR)/final.gds build/syn/$(TOP).v handoff
	@status=0; printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P 2 -I {} sh -c \
	    'log=build/$$(basename {} .toml).signoff.log; echo "$(SIGNOFF) run {} $(SIGNOFF_ARGS) > $$log"; \
	     $(SIGNOFF) run {} $(SIGNOFF_ARGS) > $$log 2>&1' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do tail -n 1 build/$$(basename $$config .toml).signoff.log; done; exit $$status
	$(MAKE) --no-print-directory own-checks

clean:
	rm -rf build/lint build/syn build/eq build/pnr build/bench build/signoff build/handoff build/checks

# Tables and the drop map of the power-grid, spare and integration pages, from a routed layout and
# the whole sign-off run that read it
DOC_RUN ?= r08
DOC_COMMIT ?= 782cf0d
DOC_LAYOUT ?= build/pnr
DOC_SIGNOFF ?= build/signoff/pdc
DOC_SETTINGS = RUN_NAME=$(DOC_RUN) RUN_COMMIT=$(DOC_COMMIT) LAYOUT_DIR=$(DOC_LAYOUT) SIGNOFF_DIR=$(DOC_SIGNOFF) \
    NUM_CORES=$(THREADS)

.PHONY: doc-tables
doc-tables:
	@mkdir -p build
	$(DOC_SETTINGS) $(OPENROAD) -no_init -exit scripts/power_grid_tables.tcl > build/doc_tables.log
	$(DOC_SETTINGS) $(OPENROAD) -no_init -exit scripts/spare_decap_tables.tcl >> build/doc_tables.log
	$(DOC_SETTINGS) tclsh scripts/integration_tables.tcl
	python3 scripts/ir_map.py $(DOC_LAYOUT) $(DOC_SIGNOFF) $(BLOCK_CONFIG) doc/ir_drop.png
