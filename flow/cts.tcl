# Clock trees of pdc, then timing repair against the built tree

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
read_db $RESULTS_DIR/4_1_stitch.odb
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Modes and corners
source flow/scenes.tcl
read_modes
define_scenes

# Trees
# Every cell of the kit allows a fanout of 8, clock pins included, so no cluster holds more sinks.
# CTS_ARGS carries the options of the program in use, among them its bound on skew, which keeps the
# port registers near their mean arrival.
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_ARGS [setting_from_env CTS_ARGS {}]

# Capture registers of the macros
# The registers that a macro's read data reaches, found by the timer as the endpoints in the fanout
# of its A_DOUT pins, get the schedule's latency on their clock pins, which the tree builder builds
# as skew.
set capture_clock_pins {}
set capture_names {}
foreach end [get_fanout -from [get_pins -hierarchical */u_macro/A_DOUT*] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$end instance]]
  if {![[$inst getMaster] isSequential] || [dict exists $capture_names [$inst getName]]} {
    continue
  }
  dict set capture_names [$inst getName] 1
  foreach pin [get_pins -of_objects [$end instance]] {
    if {[get_property $pin name] == "CLK"} {
      lappend capture_clock_pins $pin
    }
  }
}
puts "Capture registers on the schedule: [llength $capture_clock_pins], $CAPTURE_CLOCK_LATE ns late"
proc capture_latency {command args} {
  global MODES capture_clock_pins
  foreach mode $MODES {
    set_mode $mode
    $command {*}$args $capture_clock_pins
  }
  set_mode func
}
if {$CAPTURE_CLOCK_LATE > 0.0} {
  capture_latency set_clock_latency $CAPTURE_CLOCK_LATE
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -repair_clock_nets {*}$CTS_ARGS
set_propagated_clock [all_clocks]
if {$CAPTURE_CLOCK_LATE > 0.0} {
  capture_latency unset_clock_latency
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -include_internal_latency -digits 3 > $RESULTS_DIR/4_cts_latency.rpt

# Macro clocks against their capture registers
set capture_arrivals {}
foreach pin $capture_clock_pins {
  lappend capture_arrivals [get_property $pin arrival_max_rise]
}
set macro_arrivals {}
foreach pin [get_pins -hierarchical {*/u_macro/A_CLK */u_macro/A_BIST_CLK}] {
  lappend macro_arrivals [get_property $pin arrival_max_rise]
}
puts [format "Clock arrival: macros %.3f to %.3f ns, capture registers %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
  [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals]]

# Constraints against the tree
# The port budgets count from the mean arrival at the registers, which the constraints find once
# the tree stands, so they are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Timing repair
# Hold is repaired with a tenth of a nanosecond in hand. The macros' data inputs need up to 1.06 ns
# of hold at the slow corner behind a flop and a gate, and extracted wires move these ends most.
set SETUP_SLACK_MARGIN 0.0
set HOLD_SLACK_MARGIN 0.1
report_scenes "before repair"
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $RESULTS_DIR/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $RESULTS_DIR/4_cts_timing.rpt
report_design_area

write_db $RESULTS_DIR/4_cts.odb
