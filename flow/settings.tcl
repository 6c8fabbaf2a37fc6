# Layout flow settings for pdc, by stage

# Design and kit
# The views of the kit come from the flow platform's copy, which the sign-off checks also read.
set DESIGN_NAME pdc
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set MACROS {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set ADDITIONAL_LEFS {}
set SLOW_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $MACROS {
  lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$macro.lef
  lappend SLOW_LIB_FILES $PLATFORM_DIR/lib/${macro}_slow_1p08V_125C.lib
  lappend FAST_LIB_FILES $PLATFORM_DIR/lib/${macro}_fast_1p32V_m55C.lib
}
set LIB_FILES $SLOW_LIB_FILES

# Inputs and results
proc setting_from_env {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set SYNTH_NETLIST_FILES [setting_from_env SYNTH_NETLIST_FILES build/syn/pdc.v]
set SDC_FILE [setting_from_env SDC_FILE constraints/func.sdc]
set RESULTS_DIR [setting_from_env RESULTS_DIR build/pnr]
set NUM_CORES [setting_from_env NUM_CORES 4]

# Floorplan
# Release 1.4 moves pdc into the chip's smaller slot of at most 2.60 mm2 (doc/plan.rst, section
# Compact outline). The height is the west column's: four projection pairs and the band between
# them. The width is 1.2 times that, and leaves the middle column what the two macro columns do not
# take. Release 1.0 started from 53% utilization (cells and macros over the core) at 1917.00 x
# 1598.94 um; this outline starts from about 62% with 1.3's netlist.
set DIE_WIDTH 1785.12
set DIE_HEIGHT 1455.30
set SLOT_AREA_MAX 2600000.0
set ASPECT_MIN 1.15
set ASPECT_MAX 1.25
# Margins between the die and the core. On the west and east the margin is the corridor that carries
# the wires from a channel's closed end along the macro column to the band or the rows below the map
# column. With one row (3.78 um) it overflowed by one or two tracks in several gcells of 1.3's global
# route and of the first compact outline (runs r30 and r31), so it has two rows. North and south
# keep one row.
set CORE_MARGIN_X 7.56
set CORE_MARGIN_Y 3.78
set PLACE_SITE CoreSite
# Channel between the two macros of a pair, by macro, from the wire demand that 1.3's global route
# gave at the channels' ends and middles (run r30): at most 273 tracks of Metal3 and Metal5 in a
# projection channel and 305 in a map channel, which 84 and 96 um carry at 83% and 81% of their
# tracks after the router's adjustment of 0.15 and the straps.
set MACRO_PLACE_CHANNEL {RM_IHPSG13_1P_256x48_c2_bm_bist 84.0 RM_IHPSG13_1P_256x64_c2_bm_bist 96.0}
set MACRO_PLACE_HALO 10.0
set PROJECTION_BAND_MIN 140.0
set CHANNEL_MOUTH 20.0

# Pins
# Each edge keeps release 1.0's order of pins (flow/pin_order.tcl) and takes its pitch from the
# plan: the west pins at 0.84 um, the pitch of 1.0's west clusters, centred on the band between
# the projection pairs; the east pins at 2.52 um centred on the rows below the map column; the
# passing bus at 2.4 um centred on the middle column, each bit's north and south pins in one column.
set WEST_PIN_PITCH 0.84
set EAST_PIN_PITCH 2.52
set PASS_PIN_PITCH 2.4

# Tracks and routing layers
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4

# Power grid
set PWR_NET VDD
set GND_NET VSS

# Scan
set SCAN_FLOP_MAP {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set SCAN_ENABLE_PORT scan_en

# Placement
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set PLACE_DENSITY 0.75
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# Clock schedule
# Registers that capture a macro's read data are clocked this much later than the tree's own
# arrival. At 160 MHz the read access, the bank mux and the register's setup leave no time for the
# wire, and the logic behind these registers has the time to spare.
set CAPTURE_CLOCK_LATE 0.35

# Global routing
# One small adjustment on every layer. The channels need most of their tracks, and larger
# adjustments on Metal2 and Metal3 overflowed every channel end in the first placement.
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}
