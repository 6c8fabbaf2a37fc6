# Liberty timing model of pdc at one corner
# Each corner runs in a session of its own. With several corners loaded, the fast model would get
# the slow clock-to-output.

source flow/settings.tcl
set_thread_count $NUM_CORES
set CORNER [setting_from_env HANDOFF_CORNER slow]
set SPEF [setting_from_env HANDOFF_SPEF build/handoff/views/pdc_slow.spef]
set LIBERTY [setting_from_env HANDOFF_LIBERTY build/handoff/views/pdc_slow_1p08V_125C.lib]
set HANDOFF_DIR [setting_from_env HANDOFF_DIR build/handoff]

# Views of the corner
set TYP_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $MACROS {
  lappend TYP_LIB_FILES $PLATFORM_DIR/lib/${macro}_typ_1p20V_25C.lib
}
foreach lib [set [string toupper $CORNER]_LIB_FILES] {
  read_liberty $lib
}
read_db $RESULTS_DIR/6_final.odb
read_spef $SPEF

# Functional constraints, clocks through the built tree
set ::clock_tree_built 1
read_sdc $HANDOFF_DIR/timing_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $LIBERTY]] -cell_name $DESIGN_NAME $LIBERTY
