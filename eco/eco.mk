# Revision 2 of pdc: its sources, synthesis and bench
# The released sources stay as they are. Revision 2 is the patches in eco/, applied in patch order
# to a copy of rtl/, tb/, tests/ and model/ under ECO_DIR. TOP, stamp, synthesize and the tool
# variables come from the Makefile and tools/tools.mk.

ECO_NAME = eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rev2_rtl.patch eco/rev2_bench.patch
ECO_COPIED = design.json $(shell find rtl tb tests model -type f -not -name '*.pyc' 2>/dev/null | sort)
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f
ECO_SYN_DIR = $(ECO_DIR)/syn
ECO_SIGNOFF_CONFIG = signoff/$(TOP)_$(ECO_NAME).toml

.PHONY: eco-src eco-synth eco-bench

# The patched copy, made again whenever a source or a patch changes in content. Its file list and
# its design.json name the copied files, so that sign-off reads revision 2 from there.
$(ECO_SRC)/inputs.sha256: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256 eco/design_paths.py
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model $(ECO_SRC)/design.json
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_RTL_LIST).new && mv $(ECO_RTL_LIST).new $(ECO_RTL_LIST)
	python3 eco/design_paths.py $(ECO_SRC)
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, with the released script and constraints
$(ECO_SYN_DIR)/inputs.sha256: $(ECO_SRC)/patched $(ECO_SRC)/inputs.sha256 $(SDC_FILES) $(SYNTH_SCRIPT) $(SLOW_LIBS) FORCE
	$(call stamp,$(SYNTH_VERSION))

$(ECO_SYN_DIR)/synthesized: RTL_LIST = $(ECO_RTL_LIST)
$(ECO_SYN_DIR)/synthesized: $(ECO_SYN_DIR)/inputs.sha256
	$(call synthesize,$(ECO_SYN_DIR)/run)
	touch $@

$(ECO_SYN_DIR)/$(TOP).v: $(ECO_SYN_DIR)/synthesized
	cmp -s $(ECO_SYN_DIR)/run/$(TOP).v $@ || cp $(ECO_SYN_DIR)/run/$(TOP).v $@

eco-synth: $(ECO_SYN_DIR)/$(TOP).v

# The patched bench on the patched RTL, in both simulators
ECO_BENCH_SETTINGS = BENCH_DIR=$(ECO_DIR)/bench RTL_LIST=$(ECO_RTL_LIST) BENCH_SOURCES=$(ECO_SRC)/tb/pdc_tb.sv \
    FAULT_SOURCES=$(ECO_SRC)/tb/pdc_mbist_fault_tb.sv BENCH_THREADS=$(THREADS)

eco-bench: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory -f tools/sim.mk $(ECO_BENCH_SETTINGS) bench

# The metal-only ECO on the final database of release 1.0
ECO_PNR_DIR = $(ECO_DIR)/pnr

.PHONY: eco-layout eco-gds

# The finish step's fill rules, on the routing layers alone
$(ECO_PNR_DIR)/fill_routing.json: flow/fill.json
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	    rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name.startswith("Metal")}; \
	    json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v &: $(PNR_DIR)/6_final.odb flow/eco_rev2.tcl \
    $(ECO_PNR_DIR)/fill_routing.json $(PNR_SETTINGS) $(BACKEND_SDC)
	RESULTS_DIR=$(ECO_PNR_DIR) ECO_BASE_DIR=$(PNR_DIR) NUM_CORES=$(THREADS) \
	    $(PNR) -no_init -exit -log $(ECO_PNR_DIR)/6_eco.log flow/eco_rev2.tcl > /dev/null \
	    || { tail -n 20 $(ECO_PNR_DIR)/6_eco.log; exit 1; }
	grep -E '^(ECO|Slew misses)' $(ECO_PNR_DIR)/6_eco.log
	grep -A 8 '^Timing of' $(ECO_PNR_DIR)/6_eco.log

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_PNR_DIR)/final.def -rd out_file=$@ \
	    -rd map_file=$(BACKEND_PLATFORM)/sg13g2.map -rd lef_files="$(BACKEND_LEFS)" -rd gds_files="$(KIT_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(TOP) > $(ECO_PNR_DIR)/final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/final_gds.log; exit 1; }
	tail -n 2 $(ECO_PNR_DIR)/final_gds.log

eco-layout: $(ECO_PNR_DIR)/6_final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# Tables of the ECO plan, from the final netlist and DEF of release 1.0 and the edits of the ECO stage,
# with the edited netlist compared with a flat copy of the patched synthesis
.PHONY: eco-plan
ECO_PLAN_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_SYN_DIR)/$(TOP)_flat.v: $(ECO_SYN_DIR)/$(TOP).v scripts/flat_netlist.tcl
	NETLIST=$< FLAT_NETLIST=$@ $(PNR) -no_init -exit scripts/flat_netlist.tcl > $(ECO_SYN_DIR)/flat.log 2>&1 \
	    || { tail -n 20 $(ECO_SYN_DIR)/flat.log; exit 1; }

$(ECO_DIR)/plan_tables.rst: $(PNR_DIR)/final.v $(PNR_DIR)/final.def flow/eco_rev2.tcl scripts/eco_plan.py \
    $(ECO_SYN_DIR)/$(TOP)_flat.v
	@mkdir -p $(dir $@)
	python3 scripts/eco_plan.py $(PNR_DIR)/final.v $(PNR_DIR)/final.def flow/eco_rev2.tcl \
	    $(addprefix --lib ,$(ECO_PLAN_LIBS)) --lef $(PNR_LEF_DIR)/sg13g2_stdcell.lef \
	    --inverted 'u_ctrl_regs/cfg_constrain_en$$_DFFE_PP1P_' --reference $(ECO_SYN_DIR)/$(TOP)_flat.v > $@.new
	mv $@.new $@
	@cat $@

eco-plan: $(ECO_DIR)/plan_tables.rst

# Hand-off views of revision 2, from the ECO layout
# The ECO leaves the scan chains as they were. The views' first lines name revision 2 and the target
# that writes them.
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_VIEWS = $(ECO_HANDOFF_DIR)/views/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/views/$(TOP)_$(HANDOFF_CORNER_$(corner)).lib)

.PHONY: eco-handoff eco-views

$(ECO_PNR_DIR)/chains.txt: $(PNR_DIR)/chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

eco-handoff: $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/chains.txt
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) HANDOFF_AS_BUILT=1
	sed -i -e '1s|^\(# Abstract of $(TOP)\) \(for chip integration\), written by make views from the final layout$$|\1 revision 2 \2, written by make eco-views from the ECO layout|' \
	    -e '1s|^\(/\* Timing model of $(TOP)\) \(.*\), written by make views from the final layout \*/$$|\1 revision 2 \2, written by make eco-views from the ECO layout */|' \
	    $(ECO_VIEWS)

eco-views: eco-handoff
	@mkdir -p views/rev2
	cp $(ECO_VIEWS) views/rev2/

# Spare tables of revision 2, from the ECO layout
ECO_DOC_RUN ?= r11
ECO_DOC_COMMIT ?= 1bb5513

.PHONY: eco-doc-tables
eco-doc-tables:
	@mkdir -p build
	RUN_NAME=$(ECO_DOC_RUN) RUN_COMMIT=$(ECO_DOC_COMMIT) LAYOUT_DIR=$(ECO_PNR_DIR) DOC_BLOCK_PREFIX=rev2- \
	    NUM_CORES=$(THREADS) $(OPENROAD) -no_init -exit scripts/spare_decap_tables.tcl > build/eco_doc_tables.log

# Picture of the ECO: the spares used and the nets routed again, over the cells around them
$(ECO_PNR_DIR)/eco.png: $(ECO_PNR_DIR)/final.def $(PNR_DIR)/final.def flow/eco_rev2.tcl scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_PNR_DIR)/final.def $(PNR_DIR)/final.def flow/eco_rev2.tcl \
	    $(PNR_LEF_DIR)/sg13g2_stdcell.lef -o $(ECO_PNR_DIR)/eco.svg
	magick $(ECO_PNR_DIR)/eco.svg -resize 1000x -colors 64 $@

eco-picture: $(ECO_PNR_DIR)/eco.png
.PHONY: eco-picture
