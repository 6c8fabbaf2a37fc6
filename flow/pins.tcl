# Pin places of pdc, sourced by the floorplan after the macros are placed
#
# Each interface keeps its edge and release 1.0's order along it (flow/pin_order.tcl): the passing
# bus in on the north and out on the south over the middle column, the clocks, resets, luma, AHB,
# TAP and scan ports on the west in the band between the projection pairs, and the candidate and
# result ports on the east below the map column. The ports are found by query and checked against
# the order, and each edge's pins are centred on their span at the plan's pitch, on the tracks.

source flow/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# Ports by edge, by query
proc edge_of_port {name} {
  if {[string match {pass_in*} $name]} { return north }
  if {[string match {pass_out*} $name]} { return south }
  if {[string match {cand_*} $name] || [string match {vec_*} $name]} { return east }
  return west
}
set ports {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend ports [edge_of_port [$bterm getName]] [$bterm getName]
}
dict for {edge names} $ports {
  set ordered [dict get $PIN_ORDER $edge pins]
  if {[lsort $names] != [lsort $ordered]} {
    error "the $edge edge's ports differ from release 1.0's order: [llength $names] ports, [llength $ordered] in the order"
  }
}
# Each bit of the passing bus has its north and south pins in one column.
foreach north [dict get $PIN_ORDER north pins] south [dict get $PIN_ORDER south pins] {
  if {[string map {pass_in pass_out} $north] != $south} {
    error "passing bus order differs between the edges at $north and $south"
  }
}

# Spans from the macros' places
set west_macros {}
set east_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend west_macros $entry
  } else {
    lappend east_macros $entry
  }
}
set west_macros [lsort -real -index 1 $west_macros]
set east_macros [lsort -real -index 1 $east_macros]
# The band lies between the fourth and fifth projection macro from the south.
set band_lly [lindex $west_macros 3 3]
set band_ury [lindex $west_macros 4 1]
set west_urx [tcl::mathfunc::max {*}[lmap macro $west_macros {lindex $macro 2}]]
set east_llx [tcl::mathfunc::min {*}[lmap macro $east_macros {lindex $macro 0}]]
set map_lly [lindex $east_macros 0 1]
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]

# Places along an edge: count pins at pitch, centred on low..high, snapped to the track grid
proc edge_places {count pitch low high grid what} {
  set span [expr {($count - 1) * $pitch}]
  if {$span > $high - $low} {
    error [format "%d %s pins at %.2f um need %.1f um, the span has %.1f" $count $what $pitch $span \
      [expr {$high - $low}]]
  }
  set start [expr {round(($low + $high - $span) / 2.0 / $grid) * $grid}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$start + $index * $pitch}]
  }
  return $places
}

proc place_edge {edge places} {
  global PIN_ORDER die_urx die_ury
  set layer [dict get $PIN_ORDER $edge layer]
  foreach name [dict get $PIN_ORDER $edge pins] place $places {
    switch $edge {
      west { set location [list 0.360 [format %.3f $place]]; set size {0.720 0.200} }
      east { set location [list [format %.3f [expr {$die_urx - 0.360}]] [format %.3f $place]]; set size {0.720 0.200} }
      north { set location [list [format %.3f $place] [format %.3f [expr {$die_ury - 0.500}]]]; set size {0.300 1.000} }
      south { set location [list [format %.3f $place] 0.500]; set size {0.300 1.000} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

set west_places [edge_places [dict get $PIN_ORDER west count] $WEST_PIN_PITCH $band_lly $band_ury \
  $TRACK_PITCH_Y west]
set east_places [edge_places [dict get $PIN_ORDER east count] $EAST_PIN_PITCH $core_lly $map_lly \
  $TRACK_PITCH_Y east]
set pass_places [edge_places [dict get $PIN_ORDER north count] $PASS_PIN_PITCH \
  [expr {$west_urx + $MACRO_PLACE_HALO}] [expr {$east_llx - $MACRO_PLACE_HALO}] $TRACK_PITCH_X "passing bus"]
place_edge west $west_places
place_edge east $east_places
place_edge north $pass_places
place_edge south $pass_places

# Every port placed
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts [format "Pins placed: %d (west %.2f to %.2f um, east %.2f to %.2f um, passing bus %.2f to %.2f um)" \
  $placed [lindex $west_places 0] [lindex $west_places end] [lindex $east_places 0] [lindex $east_places end] \
  [lindex $pass_places 0] [lindex $pass_places end]]
