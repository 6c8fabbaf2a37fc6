# Global and detailed routing of pdc, with a check of the global route in between

source flow/settings.tcl
set_thread_count $NUM_CORES

# The global step ends in 5_1_grt.odb, and the detailed step goes on from there.
set ROUTE_STEP [setting_from_env ROUTE_STEP global]

foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
if {$ROUTE_STEP == "global"} {
  read_db $RESULTS_DIR/4_2_decap.odb
} else {
  read_db $RESULTS_DIR/5_1_grt.odb
}
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Modes and corners
source flow/scenes.tcl
set ::clock_tree_built 1
read_modes
define_scenes

# Overflow of the last global route
# Each overflowing gcell edge stands in the congestion report with the tracks that it lacks, and
# their sum is the overflow that the router prints in its table.
set CONGESTION_REPORT $RESULTS_DIR/5_1_grt_congestion.rpt
proc routed_overflow {args} {
  global CONGESTION_REPORT
  file delete $CONGESTION_REPORT
  global_route {*}$args -allow_congestion -congestion_report_file $CONGESTION_REPORT
  set overflow 0
  if {[file exists $CONGESTION_REPORT]} {
    set report [open $CONGESTION_REPORT]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
      incr overflow $tracks
    }
    close $report
  }
  return $overflow
}

# Antenna diodes
# The passing bus and the other long nets gather the most metal before they reach a diffusion. Diodes
# are added with 30% of the ratio in hand, because the detailed route lengthens some wires again.
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 30

if {$ROUTE_STEP == "global"} {
  # Global route
  set overflow [routed_overflow -verbose]
  estimate_parasitics -global_routing
  report_scenes "at global route, overflow $overflow"

  # Antennas
  global_route -start_incremental
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  detailed_placement
  set overflow [routed_overflow -end_incremental]

  # Repair on global routes
  # Wires are now known to the gcell, so slew, load and timing are repaired once more and the cells that
  # moved are routed again. Rerouting around congestion moves hold, so hold is repaired until it stays.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
  detailed_placement
  set overflow [routed_overflow -end_incremental]
  estimate_parasitics -global_routing
  for {set round 0} {$round < 2 && [slack min] < 0.0} {incr round} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
    detailed_placement
    set overflow [routed_overflow -end_incremental]
    estimate_parasitics -global_routing
  }
  check_placement -verbose
  global_connect

  report_scenes "after repair on global routes, overflow $overflow"
  write_guides $RESULTS_DIR/5_1_grt.guide
  write_db $RESULTS_DIR/5_1_grt.odb
  set overflow_file [open $RESULTS_DIR/5_1_grt_overflow.txt w]
  puts $overflow_file $overflow
  close $overflow_file
} else {
  # Check of the global route
  # A detailed route from a crowded global route, or one far from timing, runs for long and ends with
  # markers or misses, so the run stops here unless told to go on. Some overflow at the channel mouths
  # is cleared by the detailed router: 1,310 tracks routed clean, 14,164 left 8,627 markers.
  set ROUTE_OVERFLOW_LIMIT 2000
  set ROUTE_SETUP_LIMIT -0.3
  set overflow_file [open $RESULTS_DIR/5_1_grt_overflow.txt]
  set overflow [string trim [read $overflow_file]]
  close $overflow_file
  estimate_parasitics -global_routing
  set setup [slack max]
  puts [format "Global route: overflow %d, setup %.3f ns" $overflow $setup]
  if {$overflow > $ROUTE_OVERFLOW_LIMIT || $setup < $ROUTE_SETUP_LIMIT} {
    if {![string is true -strict [setting_from_env ROUTE_ANYWAY 0]]} {
      error "global route not fit for detailed routing: overflow $overflow, setup $setup ns"
    }
    puts "Detailed routing goes on as ROUTE_ANYWAY asks"
  }

  # Detailed route
  detailed_route -output_drc $RESULTS_DIR/5_route_drc.rpt -verbose 1

  set repairs 0
  while {[check_antennas -report_file $RESULTS_DIR/5_route_antenna.rpt] > 0 && $repairs < 2} {
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    detailed_placement
    detailed_route -output_drc $RESULTS_DIR/5_route_drc.rpt -verbose 1
    incr repairs
  }
  global_connect

  set report [open $RESULTS_DIR/5_route_drc.rpt]
  set markers [regexp -all {violation type:} [read $report]]
  close $report
  puts "Detailed route: $markers markers"
  write_db $RESULTS_DIR/5_route.odb
}
