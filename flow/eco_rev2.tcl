# Metal-only ECO of pdc revision 2 on the final database of release 1.0
# Spare gates take the new logic. No cell is added, moved, removed or resized, and the cells and fill
# cells under the metal stay as they are. Only the touched nets are routed again, and the metal fill
# around them is drawn anew.

source flow/settings.tcl
set_thread_count $NUM_CORES

set BASE_DIR [setting_from_env ECO_BASE_DIR build/pnr]

foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
read_db $BASE_DIR/6_final.odb
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/scenes.tcl
set ::clock_tree_built 1
read_modes
define_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edits
# Each row puts one pin on a net, which is made where it does not exist yet. The plan in runs/ gives
# the reason for every row.
#
# CTRL.CONSTRAIN_EN resets to 0. Its flop has only a reset to 0 and held the inverse of the bit, so it
# now holds the bit itself: spare_36's NOR2, both inputs joined, inverts the next value into D, and
# spare_36's inverter turns Q back into the inverse that _2689_ expects, so the bit that the constrainer,
# the read mux and the hold term see keeps its polarity.
#
# ID reads 0x50444302. Bit 0 loses the term of the ID decode (access_addr == 0), which is tied low
# from spare_35's tie cell. Bit 1 gains the decode, gated by the access load term _0045_ as every
# other term of the read word is: spare_35's AND-OR-invert and inverter give
# _0200_ | (decode & _0045_). Without the gate a state that the design never reaches (WINDOW with
# access_addr 0) would load the decode, and equivalence fails there.
set ECO_EDITS {
  {spare_36_inv_2 A _1599_}
  {spare_36_inv_2 Y eco_constrain_en_inverse}
  {_2689_ A eco_constrain_en_inverse}
  {spare_36_nor2_2 A u_ctrl_regs/_1138_}
  {spare_36_nor2_2 B u_ctrl_regs/_1138_}
  {spare_36_nor2_2 Y eco_constrain_en_next}
  {u_ctrl_regs/cfg_constrain_en$_DFFE_PP1P_ D eco_constrain_en_next}
  {spare_35_a21oi_2 A1 net4771}
  {spare_35_a21oi_2 A2 u_ctrl_regs/_0045_}
  {spare_35_a21oi_2 B1 u_ctrl_regs/_0200_}
  {spare_35_a21oi_2 Y eco_read_id_bit1_inverse}
  {spare_35_inv_2 A eco_read_id_bit1_inverse}
  {spare_35_inv_2 Y eco_read_id_bit1}
  {u_ctrl_regs/_1348_ A1 eco_read_id_bit1}
  {u_ctrl_regs/_1232_ B1 spare_35_low}
}

# Slack at the edited input pins, setup and hold over every scene
proc edited_pin_slack {} {
  global ECO_EDITS
  set slack {}
  foreach edit $ECO_EDITS {
    lassign $edit inst_name pin_name
    set pin [get_pins -quiet "$inst_name/$pin_name"]
    if {$pin != {} && [get_property $pin direction] == "input"} {
      dict set slack "$inst_name/$pin_name" [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slack
}

read_spef $BASE_DIR/6_final.spef
set slack_before [edited_pin_slack]

proc net_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$box == {}} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

global_route -start_incremental

set touched {}
set boxes {}
foreach edit $ECO_EDITS {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "ECO: no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # Spares and their tie nets are under dont_touch, which is lifted for the moment of the edit.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    if {[$old getName] == $net_name} {
      error "ECO: $inst_name/$pin_name is already on $net_name"
    }
    dict set touched [$old getName] 1
    lappend boxes [net_box $old]
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set touched $net_name 1
  puts "ECO: $inst_name/$pin_name [expr {$old == "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

# Wires of the touched nets
# Their old wire and the metal fill near it and near their new pins make way for the new route.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  lappend boxes [net_box $net]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box != "NULL"} {
      lappend boxes [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]
    }
    odb::dbWire_destroy $wire
  }
}
puts "ECO: nets to route again [dict size $touched]: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental

# Fill windows
# A window is a box of a touched net grown by 10 um, on the die. The fill on the routing layers is
# cleared there and drawn again after the route.
set FILL_MARGIN [expr {round(10.0 * $dbu)}]
set FILL_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set die [$block getDieArea]
set windows {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend windows [list [expr {max([$die xMin], $x0 - $FILL_MARGIN)}] [expr {max([$die yMin], $y0 - $FILL_MARGIN)}] \
    [expr {min([$die xMax], $x1 + $FILL_MARGIN)}] [expr {min([$die yMax], $y1 + $FILL_MARGIN)}]]
}
set cleared 0
foreach fill [$block getFills] {
  if {[lsearch -exact $FILL_LAYERS [[$fill getTechLayer] getName]] < 0} {
    continue
  }
  set rect [$fill getRect]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
puts "ECO: [llength $windows] fill windows, $cleared fill shapes cleared"

# Detailed route
detailed_route -output_drc $RESULTS_DIR/6_eco_drc.rpt -verbose 1
set report [open $RESULTS_DIR/6_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "ECO detailed route: $markers markers"

# Metal fill again
# The rules are the finish step's, limited to the routing layers.
set before [llength [$block getFills]]
foreach window $windows {
  density_fill -rules $RESULTS_DIR/fill_routing.json \
    -area [lmap coordinate $window {expr {double($coordinate) / $dbu}}]
}
puts "ECO: [expr {[llength [$block getFills]] - $before}] fill shapes drawn in the windows"

global_connect
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# Timing with the fill
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef
read_spef $RESULTS_DIR/6_final.spef
report_scenes "of the ECO layout"
puts "Slew misses [sta::max_slew_violation_count], fanout misses [sta::max_fanout_violation_count]"

# Paths through the edited pins
set slack_after [edited_pin_slack]
proc slack_text {value} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    return "-"
  }
  return [format %.3f $value]
}
set table [open $RESULTS_DIR/6_eco_slack.txt w]
puts $table [format "%-48s %9s %9s %9s %9s" pin setup_1.0 hold_1.0 setup hold]
dict for {pin after} $slack_after {
  set before [expr {[dict exists $slack_before $pin] ? [dict get $slack_before $pin] : {- -}}]
  puts $table [format "%-48s %9s %9s %9s %9s" $pin {*}[lmap value [concat $before $after] {slack_text $value}]]
}
close $table
file delete $RESULTS_DIR/6_eco_paths.rpt
foreach pin [dict keys $slack_after] {
  report_checks -through [get_pins $pin] -path_delay min_max -fields {slew cap} -digits 3 >> $RESULTS_DIR/6_eco_paths.rpt
}
