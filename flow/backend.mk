# Layout stages of pdc from the placed design to the filled GDS
# THREADS comes from tools/tools.mk, PNR_DIR and pnr_stage from flow/layout.mk.

KLAYOUT ?= klayout
BACKEND_SDC = $(SDC_FILES) flow/scenes.tcl
BACKEND_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_LEFS = $(PNR_LEF_DIR)/sg13g2_tech.lef $(PNR_LEFS)
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: stitch cts decap route-global route eco final gds backend signoff-layout capture-arrivals

$(PNR_DIR)/4_1_stitch.odb $(PNR_DIR)/chains.txt &: $(PNR_DIR)/3_place.odb flow/scan_stitch.tcl $(PNR_SETTINGS)
	NUM_CORES=$(THREADS) $(call pnr_stage,flow/scan_stitch.tcl,$(PNR_DIR)/4_1_stitch.log)
	grep -E '^(Scan chain|Core chains|Scan enable)' $(PNR_DIR)/4_1_stitch.log

# CTS_ARGS holds the tree builder's own options and comes from the tool layer. Its stamp changes
# with them, so the trees are built again for new options.
$(PNR_DIR)/cts.sha256: flow/cts.tcl FORCE
	$(call stamp,$(CTS_ARGS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_1_stitch.odb $(PNR_DIR)/cts.sha256 $(PNR_SETTINGS) $(BACKEND_SDC)
	CTS_ARGS='$(CTS_ARGS)' NUM_CORES=$(THREADS) $(call pnr_stage,flow/cts.tcl,$(PNR_DIR)/4_cts.log)
	grep -A 8 '^Timing after' $(PNR_DIR)/4_cts.log

$(PNR_DIR)/4_2_decap.odb: $(PNR_DIR)/4_cts.odb flow/decap_spares.tcl $(PNR_SETTINGS)
	NUM_CORES=$(THREADS) $(call pnr_stage,flow/decap_spares.tcl,$(PNR_DIR)/4_2_decap.log)
	grep -E '^(Spare groups|Decap):' $(PNR_DIR)/4_2_decap.log

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_2_decap.odb flow/route.tcl $(PNR_SETTINGS) $(BACKEND_SDC)
	ROUTE_STEP=global NUM_CORES=$(THREADS) $(call pnr_stage,flow/route.tcl,$(PNR_DIR)/5_1_grt.log)
	grep -A 8 '^Timing after' $(PNR_DIR)/5_1_grt.log

# The detailed route stops on a crowded or late global route unless ROUTE_ANYWAY=1 is given.
ROUTE_ANYWAY ?= 0
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_1_grt.odb flow/route.tcl $(PNR_SETTINGS) $(BACKEND_SDC)
	ROUTE_STEP=detailed ROUTE_ANYWAY=$(ROUTE_ANYWAY) NUM_CORES=$(THREADS) $(call pnr_stage,flow/route.tcl,$(PNR_DIR)/5_route.log)
	grep -E '^(Global route|Detailed route):' $(PNR_DIR)/5_route.log

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb flow/eco.tcl $(PNR_SETTINGS) $(BACKEND_SDC)
	NUM_CORES=$(THREADS) $(call pnr_stage,flow/eco.tcl,$(PNR_DIR)/5_eco.log)
	grep -A 8 '^Timing' $(PNR_DIR)/5_eco.log

$(PNR_DIR)/6_final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/5_eco.odb flow/finish.tcl flow/fill.json \
    $(PNR_SETTINGS) $(BACKEND_SDC)
	NUM_CORES=$(THREADS) $(call pnr_stage,flow/finish.tcl,$(PNR_DIR)/6_final.log)
	grep -A 8 '^Timing of' $(PNR_DIR)/6_final.log

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def -rd out_file=$@ \
	    -rd map_file=$(BACKEND_PLATFORM)/sg13g2.map -rd lef_files="$(BACKEND_LEFS)" -rd gds_files="$(KIT_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(TOP) > $(PNR_DIR)/final_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/final_gds.log; exit 1; }
	tail -n 2 $(PNR_DIR)/final_gds.log

stitch: $(PNR_DIR)/4_1_stitch.odb
cts: $(PNR_DIR)/4_cts.odb
decap: $(PNR_DIR)/4_2_decap.odb
route-global: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/final.gds
backend: gds

# Timing and electrical sign-off between layouts, a few minutes
signoff-layout: $(PNR_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/layout

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture_final.tcl
	RESULTS_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(PNR_DIR)/picture_final.log \
	    flow/picture_final.tcl > /dev/null

# Overflow of the global route after repair, over the placement
$(PNR_DIR)/5_1_congestion.png: $(PNR_DIR)/5_1_grt.odb flow/congestion_picture.py
	CONGESTION_REPORT=5_1_grt_congestion.rpt CONGESTION_PICTURE=5_1_congestion.png \
	    python3 flow/congestion_picture.py $(PNR_DIR) $(PNR_LEFS)

# Small copy of the picture for the README and the run records
$(PNR_DIR)/final_small.png: $(PNR_DIR)/final.png
	magick $< -resize 640x -colors 64 $@

# Clock arrival at each macro and its capture registers, for the run record
capture-arrivals: $(PNR_DIR)/6_final.odb scripts/capture_arrivals.tcl
	PDC_GRADE=$(LAYOUT_GRADE) NUM_CORES=$(THREADS) $(call pnr_stage,scripts/capture_arrivals.tcl,$(PNR_DIR)/capture_arrivals.log)
	sed -n '/^macro /,$$p' $(PNR_DIR)/capture_arrivals.log
