# Liberty timing model of pdc at one corner
# Each corner runs in a session of its own. With several corners loaded, the fast model would get
# the slow clock-to-output.

source flow/settings.tcl
set_thread_count $NUM_CORES
set CORNER [setting_from_env HANDOFF_CORNER slow]
set SPEF [setting_from_env HANDOFF_SPEF build/handoff/views/pdc_slow.spef]
set LIBERTY [setting_from_env HANDOFF_LIBERTY build/handoff/views/pdc_slow_1p08V_125C.lib]
set HANDOFF_DIR [setting_from_env HANDOFF_DIR build/handoff]
source flow/handoff_corners.tcl

# Views of the corner
foreach lib [corner_libraries $CORNER] {
  read_liberty $lib
}
read_db $RESULTS_DIR/6_final.odb
read_spef $SPEF

# Functional constraints, clocks through the built tree
set ::clock_tree_built 1
read_sdc $HANDOFF_DIR/timing_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $LIBERTY]] -cell_name $DESIGN_NAME $LIBERTY.raw

# Heading
# The writer's own comment lines give way to ours, the first of which names the make target.
set file [open $LIBERTY.raw]
set text [read $file]
close $file
regsub -all -line {^\s*/\*.*\*/\n} $text {} text
set file [open $LIBERTY w]
puts $file "/* Timing model of $DESIGN_NAME at the [corner_title $CORNER] corner, written by make views from the final layout */"
puts $file "/* Each output has a late clock-to-output arc and an early one, which carries an sdf_cond */"
puts -nonewline $file $text
close $file
file delete $LIBERTY.raw
