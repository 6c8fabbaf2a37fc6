# Layout stages of pdc through placement, and the floorplan check
# PNR and OPENROAD come from tools/tools.mk. Every stage reads flow/settings.tcl.

PNR_DIR = build/pnr
PNR_NETLIST = build/syn/pdc.v
PNR_SDC = constraints/func.sdc
PNR_SETTINGS = flow/settings.tcl
PNR_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PNR_LEFS = $(PNR_LEF_DIR)/sg13g2_stdcell.lef $(PNR_LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
    $(PNR_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# $(call pnr_stage,SCRIPT,LOG) runs one stage and shows the end of its log when it fails.
define pnr_stage
SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR_DIR) \
    $(PNR) -no_init -exit -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
endef

.PHONY: floorplan pdn place global-route pictures check check-floorplan

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pin_order.tcl \
    $(PNR_SETTINGS)
	@mkdir -p $(PNR_DIR)
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

$(PNR_DIR)/1_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(PNR_SETTINGS)
	$(call pnr_stage,flow/scan_swap.tcl,$(PNR_DIR)/1_scan.log)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_scan.odb flow/pdn.tcl $(PNR_SETTINGS)
	$(call pnr_stage,flow/pdn.tcl,$(PNR_DIR)/2_pdn.log)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def &: $(PNR_DIR)/2_pdn.odb flow/place.tcl $(PNR_SETTINGS) \
    $(SDC_FILES)
	$(call pnr_stage,flow/place.tcl,$(PNR_DIR)/3_place.log)

$(PNR_DIR)/4_groute.odb: $(PNR_DIR)/3_place.odb flow/global_route.tcl $(PNR_SETTINGS)
	$(call pnr_stage,flow/global_route.tcl,$(PNR_DIR)/4_groute.log)
	@grep -A 10 'Final congestion report' $(PNR_DIR)/4_groute.log
	@grep -E '^(Channel|Overflowing)' $(PNR_DIR)/4_groute.log

$(PNR_DIR)/3_place.png $(PNR_DIR)/2_pdn.png &: $(PNR_DIR)/3_place.def flow/picture.tcl
	RESULTS_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(PNR_DIR)/picture.log \
	    flow/picture.tcl > /dev/null

$(PNR_DIR)/4_congestion.png: $(PNR_DIR)/4_groute.odb flow/congestion_picture.py
	python3 flow/congestion_picture.py $(PNR_DIR) $(PNR_LEFS)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
global-route: $(PNR_DIR)/4_groute.odb
pictures: $(PNR_DIR)/3_place.png $(PNR_DIR)/4_congestion.png

check: check-floorplan

check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/3_place.def scripts/check_floorplan.tcl $(PNR_SETTINGS)
	RESULTS_DIR=$(PNR_DIR) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
