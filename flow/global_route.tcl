# Global routing of the placed pdc, to judge the macro channels

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/3_place.odb
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
  -congestion_report_file $RESULTS_DIR/4_groute_congestion.rpt \
  -guide_file $RESULTS_DIR/4_groute.guide

# Overflow in each channel
# The congestion report holds one marker for each overflowing gcell. We count those in each channel
# and in a strip of the channel's height and of 80 um in front of its open end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers {}
if {[file exists $RESULTS_DIR/4_groute_congestion.rpt]} {
  set report [open $RESULTS_DIR/4_groute_congestion.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  close $report
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] != "MX"} {
    continue
  }
  regexp {(proj|map)_store\W.*pair\W*(\d+)} [$inst getName] -> store pair
  if {$store == "proj"} {
    set name "P$pair/P[expr {$pair + 4}]"
  } else {
    set name "M$pair/M[expr {$pair + 3}]"
  }
  set box [$inst getBBox]
  set lly [expr {double([$box yMax]) / $dbu}]
  set ury [expr {$lly + [dict get $MACRO_PLACE_CHANNEL [[$inst getMaster] getName]]}]
  set llx [expr {double([$box xMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  if {[$box xMin] == [$core xMin]} {
    set urx [expr {$urx + 80.0}]
  } else {
    set llx [expr {$llx - 80.0}]
  }
  set count 0
  foreach marker $markers {
    lassign $marker x y
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      incr count
    }
  }
  lappend channel_counts [list $name $count]
}
foreach entry [lsort -index 0 $channel_counts] {
  puts [format "Channel %s: %d overflowing gcells" {*}$entry]
}
puts "Overflowing gcells in all: [llength $markers]"

write_db $RESULTS_DIR/4_groute.odb
