# Placement of pdc, with the checks that stop the flow early

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/2_pdn.odb
set block [ord::get_db_block]

# Constraints
# Every constraint must match something, so the messages of read_sdc are kept and searched.
utl::redirectStringBegin
read_sdc $SDC_FILE
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages]

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Macro outputs
# The macros' Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which no load can meet, so
# repair would buffer every read-data net in vain. These nets are kept as they are, and the capture
# registers sit next to the pins in the channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch true
      }
    }
  }
}

# Capture registers
# The registers that a macro's read data reaches are found by the timer, as the endpoints in the
# fanout of its A_DOUT pins, and each starts beside the pin of its bit in the middle of the channel,
# held there through global placement so that the fenced logic of its pair gathers around it. A
# pair's three readers take two rows each, even bits in one and odd in the other, because a scan
# flop is wider than the pin pitch.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set anchored {}
set placed_capture {}
foreach pin [get_pins -hierarchical */u_macro/A_DOUT*] {
  if {![regexp {A_DOUT\[(\d+)\]$} [get_full_name $pin] -> bit]} {
    continue
  }
  set macro [sta::sta_to_db_inst [$pin instance]]
  set iterm [$macro findITerm "A_DOUT\[$bit\]"]
  if {[$iterm getNet] == "NULL"} {
    continue
  }
  set box [$macro getBBox]
  set half_channel [expr {round([dict get $MACRO_PLACE_CHANNEL [[$macro getMaster] getName]] * $dbu / 2)}]
  set middle [expr {[$macro getOrient] == "MX" ? [$box yMax] + $half_channel : [$box yMin] - $half_channel}]
  set middle_row [expr {[$core yMin] + (($middle - [$core yMin]) / $row_height) * $row_height}]
  set readers {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$end instance]]
    if {[[$inst getMaster] isSequential] && ![dict exists $placed_capture [$inst getName]]} {
      lappend readers $inst
    }
  }
  set pin_box [$iterm getBBox]
  set kind 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $readers] {
    set width [[$inst getMaster] getWidth]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {$middle_row + (2 * $kind + $bit % 2 - 3) * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    dict set placed_capture [$inst getName] 1
    incr kind
  }
}
puts "Capture registers beside their macros' pins: [llength $anchored]"

# Passing-bus registers
# Stage one starts under the north pins and stage two above the south pins, as many rows deep as a
# scan flop is wider than the pin pitch (seven at 2.4 um), so that neighbouring bits share no place.
set pass_width 0
foreach inst [$block getInsts] {
  if {[regexp {^u_pass_pipe/stage_(one|two)\\?\[(\d+)\\?\]} [$inst getName]]} {
    set pass_width [expr {max($pass_width, [[$inst getMaster] getWidth])}]
  }
}
set pass_rows [expr {int(ceil(double($pass_width) / $dbu / $PASS_PIN_PITCH - 1e-6))}]
foreach inst [$block getInsts] {
  if {![regexp {^u_pass_pipe/stage_(one|two)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    continue
  }
  if {$stage == "one"} {
    set pin [[$block findBTerm "pass_in\[$bit\]"] getBBox]
    set y [expr {[$core yMax] - (1 + $bit % $pass_rows) * $row_height}]
  } else {
    set pin [[$block findBTerm "pass_out\[$bit\]"] getBBox]
    set y [expr {[$core yMin] + ($bit % $pass_rows) * $row_height}]
  }
  set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}
puts "Registers placed ahead of global placement: [llength $anchored], the passing bus $pass_rows rows deep"

# Global placement
set placement_options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Release
# The registers may move again, and the channel fences end so that repair buffers can join the
# stores' logic in the channels.
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Flow checks
set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count]} {
  lappend failures "$count unconstrained endpoints"
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getOrient] ni {R0 MX}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is unplaced, turned or outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

# Placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $RESULTS_DIR/3_place_timing.rpt
report_design_area

if {[llength $failures] > 0} {
  write_db $RESULTS_DIR/3_place_failed.odb
  error "placement checks failed: [join $failures {; }]"
}
write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
