# Pictures of the placed pdc, drawn by the open viewer from the placed DEF

source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/3_place.def

set quiet {}
foreach control {Rows/CoreSite Tracks/Pref "Tracks/Non Pref" Nets/Power Nets/Ground} {
  lappend quiet -display_option [list $control false]
}

# Floorplan and placement
save_image -width 1600 {*}$quiet -display_option {"Misc/Scale bar" true} $RESULTS_DIR/3_place.png

# Power grid
# Display options stay set from one picture to the next, so the supplies are turned on again here.
save_image -width 1600 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $RESULTS_DIR/2_pdn.png
