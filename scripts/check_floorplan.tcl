# Holds the placed pdc and the layout settings to the floorplan and scan targets

source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/3_place.def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    set failed 1
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization at the floorplan
# The floorplan's DEF still holds the synthesized netlist, before the scan swap and any repair.
set area 0.0
set in_components 0
set same_die 0
set floorplan [open $RESULTS_DIR/1_floorplan.def]
foreach line [split [read $floorplan] "\n"] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set same_die [expr {$x1 == [$die xMin] && $y1 == [$die yMin] && $x2 == [$die xMax] && $y2 == [$die yMax]}]
  }
}
close $floorplan
verdict "outline" $same_die "placed die is the floorplan's"
# Utilization is reported, not held: release 1.0 started from 53%, and the slot sets the outline now.
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "INFO utilization: %.2f%% of a %.2f x %.2f um core (cells and macros at the floorplan)" \
  $utilization $core_width $core_height]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set die_area [expr {$die_width * $die_height}]
verdict "outline size" [expr {abs($die_width - $DIE_WIDTH) < 0.001 && abs($die_height - $DIE_HEIGHT) < 0.001}] \
  [format "%.2f x %.2f um, the plan's %.2f x %.2f um" $die_width $die_height $DIE_WIDTH $DIE_HEIGHT]
verdict "slot" [expr {$die_area <= $SLOT_AREA_MAX}] \
  [format "%.0f um2, at most %.0f" $die_area $SLOT_AREA_MAX]
set aspect [expr {$die_width / $die_height}]
verdict "aspect" [expr {$aspect >= $ASPECT_MIN && $aspect <= $ASPECT_MAX}] \
  [format "width %.4f times the height, %.2f to %.2f" $aspect $ASPECT_MIN $ASPECT_MAX]

# Macros, pairs and orientation
set pairs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(proj|map)_store\W.*pair\W*(\d+)\W+u_(\w+?)\W+u_macro$} $name -> store pair wrapper]
      || ![regexp {(0|1|low|high)$} $wrapper -> side]} {
    verdict "macro $name" 0 "path names no store, pair and bank or map"
    continue
  }
  set side [string map {low 0 high 1} $side]
  dict set pairs $store $pair $side $inst
}
set expected {proj {4 RM_IHPSG13_1P_256x48_c2_bm_bist} map {3 RM_IHPSG13_1P_256x64_c2_bm_bist}}
foreach store {proj map} {
  lassign [dict get $expected $store] count master_name
  set found [expr {[dict exists $pairs $store] ? [dict size [dict get $pairs $store]] : 0}]
  verdict "$store pairs" [expr {$found == $count}] "$found of $count"
  for {set pair 0} {$pair < $found} {incr pair} {
    if {![dict exists $pairs $store $pair 0] || ![dict exists $pairs $store $pair 1]} {
      verdict "$store pair $pair" 0 "both macros must be present"
      continue
    }
    set lower [dict get $pairs $store $pair 0]
    set upper [dict get $pairs $store $pair 1]
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    set ok [expr {[$lower getOrient] == "MX" && [$upper getOrient] == "R0"
                  && [$lower_box xMin] == [$upper_box xMin] && abs($channel - [dict get $MACRO_PLACE_CHANNEL $master_name]) < 0.01
                  && [[$lower getMaster] getName] == $master_name && [[$upper getMaster] getName] == $master_name}]
    verdict "$store pair $pair" $ok \
      [format "lower %s, upper %s, channel %.2f um" [$lower getOrient] [$upper getOrient] $channel]
    if {$store == "proj"} {
      set column_ok [expr {[$lower_box xMin] == [$core xMin]}]
      set column "west"
    } else {
      set column_ok [expr {[$lower_box xMax] == [$core xMax]}]
      set column "east"
    }
    verdict "$store pair $pair column" $column_ok "on the $column edge of the core"
    dict set pairs $store $pair box [list [$lower_box yMin] [$upper_box yMax] [$lower_box xMin] [$lower_box xMax]]
  }
}

# West column with the band
set band_lly 0
set band_ury 0
set west_urx [$core xMin]
if {[dict exists $pairs proj 3 box]} {
  set north [list [dict get $pairs proj 0 box] [dict get $pairs proj 1 box]]
  set south [list [dict get $pairs proj 2 box] [dict get $pairs proj 3 box]]
  set band_lly [tcl::mathfunc::max [lindex $south 0 1] [lindex $south 1 1]]
  set band_ury [tcl::mathfunc::min [lindex $north 0 0] [lindex $north 1 0]]
  set west_urx [lindex $north 0 3]
  set north_ok [expr {[lindex $north 0 1] == [$core yMax] && [lindex $north 1 1] <= [lindex $north 0 0]}]
  set south_ok [expr {[lindex $south 1 0] == [$core yMin] && [lindex $south 0 0] >= [lindex $south 1 1]}]
  verdict "west column" [expr {$north_ok && $south_ok}] "P0/P4 and P1/P5 from the north edge, P2/P6 and P3/P7 from the south edge"
  set band_rows [expr {[microns [expr {$band_ury - $band_lly}]] - 2 * $MACRO_PLACE_HALO}]
  verdict "band" [expr {$band_rows >= $PROJECTION_BAND_MIN}] \
    [format "%.1f um of rows between the projection pairs, at least %.0f" $band_rows $PROJECTION_BAND_MIN]
}
set map_lly [$core yMax]
set east_llx [$core xMax]
if {[dict exists $pairs map 2 box]} {
  set map_lly [lindex [dict get $pairs map 2 box] 0]
  set east_llx [lindex [dict get $pairs map 0 box] 2]
  set ok [expr {[lindex [dict get $pairs map 0 box] 1] == [$core yMax]
                && [lindex [dict get $pairs map 1 box] 1] <= [lindex [dict get $pairs map 0 box] 0]
                && [lindex [dict get $pairs map 2 box] 1] <= [lindex [dict get $pairs map 1 box] 0]}]
  verdict "east column" $ok "M0/M3, M1/M4 and M2/M5 from the north-east corner down"
}

# Halos and keep-outs
set halo_missing 0
set halo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  set want [expr {round($MACRO_PLACE_HALO * $dbu)}]
  if {$halo == "NULL" || [$halo xMin] != $want || [$halo yMin] != $want || [$halo xMax] != $want || [$halo yMax] != $want} {
    incr halo_missing
    continue
  }
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
verdict "macro halos" [expr {$halo_missing == 0 && [llength $halo_boxes] == 14}] \
  "[llength $halo_boxes] macros with a $MACRO_PLACE_HALO um halo, $halo_missing without"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $halo_boxes {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      break
    }
  }
}
verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells inside a macro or its halo"

set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
verdict "channel mouths" [expr {$mouths == 7}] "$mouths soft blockages, one at the open end of each channel"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return none
}
set wrong_side {}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match pass_in* $name]} {
    set want north
  } elseif {[string match pass_out* $name]} {
    set want south
  } elseif {[string match cand_* $name] || [string match vec_* $name]} {
    set want east
  } else {
    set want west
  }
  set side [pin_side $bterm]
  if {$side != $want} {
    lappend wrong_side "$name on $side, not $want"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($want == "west" && ($y <= $band_lly || $y >= $band_ury))
      || ($want == "east" && $y >= $map_lly)
      || ($want in {north south} && ($x <= $west_urx || $x >= $east_llx))} {
    lappend misplaced $name
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
        lappend high_pins $name
      }
    }
  }
}
verdict "pin sides" [expr {[llength $wrong_side] == 0}] \
  [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 9] {, }] : "passing bus north and south, candidates and results east, the rest west"}]
verdict "pin places" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "west pins in the band, east pins below the map column, bus pins in the middle column"}]

# Pin order
# Each edge keeps release 1.0's order of pins along it: west and east from south to north, north and
# south from west to east. PIN_ORDER_FILE lets a test give a wrong order.
if {[info exists ::env(PIN_ORDER_FILE)]} {
  source $::env(PIN_ORDER_FILE)
} else {
  source flow/pin_order.tcl
}
foreach edge {west east north south} {
  set places {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [pin_side $bterm] != $edge} {
      continue
    }
    set box [$bterm getBBox]
    if {$edge in {west east}} {
      lappend places [list [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
    } else {
      lappend places [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
    }
  }
  set order [lmap place [lsort -integer -index 0 $places] {lindex $place 1}]
  set want [dict get $PIN_ORDER $edge pins]
  set first_difference -1
  for {set index 0} {$index < max([llength $order], [llength $want])} {incr index} {
    if {[lindex $order $index] != [lindex $want $index]} {
      set first_difference $index
      break
    }
  }
  verdict "pin order $edge" [expr {$first_difference < 0}] \
    [expr {$first_difference < 0 ? "[llength $order] pins in release 1.0's order" : \
      "place $first_difference holds [lindex $order $first_difference], release 1.0 has [lindex $want $first_difference]"}]
}

# Routing layers
set tech [$db getTech]
set lowest [$tech findLayer $MIN_ROUTING_LAYER]
set highest [$tech findLayer $MAX_ROUTING_LAYER]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
verdict "signal layers" [expr {$lowest != "NULL" && $highest == $metal5
                               && [$lowest getRoutingLevel] >= [$metal1 getRoutingLevel]}] \
  "$MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, within Metal1 to Metal5"
verdict "pin layers" [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? [join [lrange $high_pins 0 9] {, }] : "every pin on $MAX_ROUTING_LAYER or below"}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach shape [$wire getGeometry false] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
verdict "signal wires" [expr {$high_wires == 0}] "$high_wires signal shapes above Metal5"
set top_metal2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] == "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict "supply layers" [expr {$top_metal2 == 0}] "$top_metal2 grid shapes on TopMetal2"

# Scan flops
set plain 0
set scan 0
set floating 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $SCAN_FLOP_MAP $master_name]} {
    incr plain
  } elseif {$master_name in [dict values $SCAN_FLOP_MAP]} {
    incr scan
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] == "NULL"} {
        incr floating
      }
    }
  }
}
verdict "scan flops" [expr {$plain == 0 && $scan > 0 && $floating == 0}] \
  "$scan scan flops, $plain plain flops, $floating open scan pins"

if {$failed} {
  puts "Floorplan check FAILED"
  exit 1
}
puts "Floorplan check passed"
