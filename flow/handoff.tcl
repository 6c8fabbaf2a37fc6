# Hand-off views of pdc from the final layout
# HANDOFF_STEP views writes the abstract, netlists, parasitics and constraints, check compares the
# finished views with each other.

source flow/settings.tcl
source flow/scenes.tcl
set_thread_count $NUM_CORES
set HANDOFF_STEP [setting_from_env HANDOFF_STEP views]
set HANDOFF_DIR [setting_from_env HANDOFF_DIR build/handoff]
set VIEWS_DIR $HANDOFF_DIR/views

# Whole files
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Constraints with their sources resolved
# A source of another file in the same folder is replaced by that file's text, so that each mode
# comes as one file. Other sources, such as the helper that finds the mean clock arrival for the
# port budgets, stay as they are.
proc resolved_sdc {path} {
  set text {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
      set caller [info script]
      info script $path
      set target [subst $argument]
      info script $caller
      if {[file dirname [file normalize $target]] == [file dirname [file normalize $path]]} {
        append text "# [file tail $target]\n" [resolved_sdc $target]
        continue
      }
    }
    append text $line \n
  }
  return $text
}

# The text without the commands of one name, continued lines included
proc without_command {text name} {
  set kept {}
  set command {}
  foreach line [split [string trimright $text \n] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] != $name} {
      append kept $command
    }
    set command {}
  }
  return $kept
}

# Sum of the areas in a list of {area layer} pairs
proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

if {$HANDOFF_STEP == "views"} {
  file mkdir $VIEWS_DIR
  read_db $RESULTS_DIR/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Abstract as the router writes it
  # Every layer that carries metal is blocked over the whole outline, the pins included. The abstract
  # script leaves TopMetal2 to the chip and writes the antenna areas below into the pins.
  write_abstract_lef -bloat_occupied_layers $HANDOFF_DIR/abstract_raw.lef

  # Antenna areas of the port nets
  # Gate areas come from the input pins that the net reaches, diffusion areas from its drivers and
  # diodes, both as the kit's cell and macro views give them.
  set file [open $HANDOFF_DIR/port_antennas.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm hasDefaultAntennaModel]} {
        set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
      }
      set diff [expr {$diff + [area_sum [$mterm getDiffArea]]}]
    }
    puts $file [format "%s %s %.4f %.4f" [$bterm getName] [$bterm getIoType] $gate $diff]
  }
  close $file

  # TopMetal2 is the chip's
  # The block carries only density fill on it, so nothing of the grid may reach it.
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer == "TopMetal2"} {
          error "[$net getName] has a special wire on TopMetal2, which is the chip's"
        }
      }
    }
  }

  # TopMetal2 corridors
  # The finishing step clears the fill from two bands across the block for the chip's supply straps.
  # A band is a gap in the fill, over the whole width, that is taller than the fill's row pitch, so
  # that at least one whole row is missing. The abstract opens these two bands and blocks the rest.
  set spans {}
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] == "TopMetal2"} {
      set rect [$fill getRect]
      lappend spans [list [$rect yMin] [$rect yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set rows [lsort -integer -unique [lmap span $spans {lindex $span 0}]]
  if {[llength $rows] < 2} {
    error "[llength $spans] TopMetal2 fill shapes in the final database, too few to find the corridors"
  }

  # Row pitch, the most common step between the bottoms of the fill rows
  set steps {}
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    dict incr steps [expr {$upper - $lower}]
  }
  set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $steps] 0]

  set die [$block getDieArea]
  set corridors {}
  set other_gap 0
  set reach [$die yMin]
  foreach span [concat $spans [list [list [$die yMax] [$die yMax]]]] {
    lassign $span bottom top
    if {$bottom - $reach > $pitch} {
      lappend corridors [list $reach $bottom]
    } elseif {$bottom > $reach} {
      set other_gap [expr {max($other_gap, $bottom - $reach)}]
    }
    set reach [expr {max($reach, $top)}]
  }
  proc microns {values} {
    return [lmap value $values {format %.3f [expr {double($value) / $::dbu}]}]
  }
  if {[llength $corridors] != 2} {
    set bands [lmap corridor $corridors {join [microns $corridor] -}]
    error [format "TopMetal2 fill leaves %d bands free across the block, not two (row pitch %s um, bands %s)" \
      [llength $corridors] [microns $pitch] [expr {[llength $bands] ? [join $bands {, }] : "none"}]]
  }

  # No other TopMetal2 in a corridor
  # Wires, pins and cell shapes are all looked at, although the block routes no signal on the layer.
  proc in_corridor {corridors bottom top} {
    foreach corridor $corridors {
      lassign $corridor lower upper
      if {$top > $lower && $bottom < $upper} {
        return 1
      }
    }
    return 0
  }
  set intruders {}
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer == "TopMetal2" && [in_corridor $corridors [$shape yMin] [$shape yMax]]} {
        lappend intruders "wire of [$net getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] == "TopMetal2" && [in_corridor $corridors [$box yMin] [$box yMax]]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  set master_shapes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "TopMetal2"} {
          dict lappend master_shapes [$master getName] $box
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $master_shapes $master_name]} {
      continue
    }
    foreach box [dict get $master_shapes $master_name] {
      set rect [$box getBox]
      [$inst getTransform] apply $rect
      if {[in_corridor $corridors [$rect yMin] [$rect yMax]]} {
        lappend intruders "cell [$inst getName]"
      }
    }
  }
  if {[llength $intruders]} {
    error "[llength $intruders] TopMetal2 shapes lie in the corridors, such as [lrange [lsort -unique $intruders] 0 4]"
  }

  set file [open $HANDOFF_DIR/topmetal2_corridors.txt w]
  puts $file "outline [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
  foreach corridor $corridors {
    puts $file "corridor [microns [list [$die xMin] [lindex $corridor 0] [$die xMax] [lindex $corridor 1]]]"
  }
  close $file
  puts [format "TopMetal2 corridors: %s um across the whole width, fill row pitch %s um, other gaps up to %s um" \
    [join [lmap corridor $corridors {join [microns $corridor] -}] {, }] [microns $pitch] [microns $other_gap]]

  # Macro obstructions where the macros stand
  set file [open $HANDOFF_DIR/macro_obstructions.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] == "NULL"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$box getTechLayer] getName] \
        [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
        [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
    }
  }
  close $file

  # Supply pins of every cell
  # The netlist for the chip's LVS carries the supply pins, so every one of them must be on a supply
  # net here, the macros' array supply included.
  set open_supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are on no supply net, such as [lrange $open_supplies 0 4]"
  }
  puts "Supply pins: every cell and macro on VDD and VSS"

  # Netlists
  # Filler and decap cells have no function, so the functional netlist leaves them out, and the
  # supply pins with them. The netlist for LVS keeps every cell with its supply pins.
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] == "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $VIEWS_DIR/$DESIGN_NAME.v
  write_verilog -include_pwr_gnd $VIEWS_DIR/${DESIGN_NAME}_lvs.v

  # Parasitics
  # The platform's rules hold a single nominal model. The maximum and minimum RC corners scale every
  # capacitance by 1.12 and 0.88 through the unit in the header, the spread that sign-off puts on these
  # rules, so that the chip times the block with the wires it was signed off with.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $VIEWS_DIR/${DESIGN_NAME}_typ.spef
  set spef [read_text $VIEWS_DIR/${DESIGN_NAME}_typ.spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in the extracted SPEF"
    }
    write_text $VIEWS_DIR/${DESIGN_NAME}_$corner.spef $scaled
  }
  unset spef scaled

  # Constraints, one file a mode and speed grade: pdc_MODE.sdc at 133 MHz, pdc160_MODE.sdc at 160 MHz
  # The capture mode is written as well, although the layout's scenes leave it to sign-off
  set layout_grade $::env(PDC_GRADE)
  foreach {grade prefix} [list 133 ${DESIGN_NAME} 160 ${DESIGN_NAME}160] {
    set ::env(PDC_GRADE) $grade
    foreach mode [concat $MODES capture] {
      write_text $VIEWS_DIR/${prefix}_$mode.sdc [resolved_sdc constraints/$mode.sdc]
    }
  }
  set ::env(PDC_GRADE) $layout_grade

  # Constraints of the timing models
  # The models are written without the drive of the inputs, because the model writer counts the
  # driving cell of a clock port into every arc. That also takes out the only line that names a
  # library cell, so no line ties the models to the slow corner.
  set model_sdc [without_command [resolved_sdc constraints/func.sdc] set_driving_cell]
  if {[regexp -line {^[^#]*(set_driving_cell|-lib_cell|_1p08V_|_1p20V_|_1p32V_)} $model_sdc line]} {
    error "the constraints of the timing models still name a cell or a corner: $line"
  }
  write_text $HANDOFF_DIR/timing_model.sdc $model_sdc
}

if {$HANDOFF_STEP == "check"} {
  set failures 0

  # Written and not empty
  foreach view [setting_from_env HANDOFF_VIEWS {}] {
    if {![file exists $view] || [file size $view] == 0} {
      puts "Missing or empty: $view"
      incr failures
      continue
    }
    puts [format "%12d  %s" [file size $view] $view]
  }

  # Pins of the abstract, split by use
  set lef_signals {}
  set lef_supplies {}
  set pin {}
  foreach line [split [read_text $VIEWS_DIR/$DESIGN_NAME.lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
      set use SIGNAL
      continue
    }
    regexp {^\s*USE\s+(\w+)} $line match use
    if {$pin == "" || ![regexp {^\s*END\s+(\S+)} $line match name] || $name != $pin} {
      continue
    }
    if {$use in {POWER GROUND}} {
      lappend lef_supplies $pin
    } else {
      lappend lef_signals $pin
    }
    set pin {}
  }

  # Ports of a netlist, bit by bit
  proc netlist_ports {path top} {
    set netlist [read_text $path]
    regexp "module $top\\s.*?\\mendmodule" $netlist netlist
    set ports {}
    foreach {match msb lsb name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $netlist] {
      if {$msb == ""} {
        lappend ports $name
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
    return $ports
  }
  set ports [netlist_ports $VIEWS_DIR/$DESIGN_NAME.v $DESIGN_NAME]

  # Every view against the abstract and the netlist
  proc compare {what expected found} {
    set missing {}
    set extra {}
    foreach name [lsort -unique $expected] {
      if {$name ni $found} {
        lappend missing $name
      }
    }
    foreach name [lsort -unique $found] {
      if {$name ni $expected} {
        lappend extra $name
      }
    }
    if {[llength $missing] == 0 && [llength $extra] == 0} {
      return 0
    }
    puts "$what: [llength $missing] missing [lrange $missing 0 9], [llength $extra] extra [lrange $extra 0 9]"
    return 1
  }
  set lvs_ports [netlist_ports $VIEWS_DIR/${DESIGN_NAME}_lvs.v $DESIGN_NAME]
  if {![compare "LVS netlist against the abstract" [concat $lef_signals $lef_supplies] $lvs_ports]} {
    puts "[file tail $VIEWS_DIR/${DESIGN_NAME}_lvs.v]: [llength $lvs_ports] ports, as in the abstract with its supplies"
  } else {
    incr failures
  }
  foreach liberty [lsearch -all -inline -glob [setting_from_env HANDOFF_VIEWS {}] *.lib] {
    set text [read_text $liberty]
    set pins {}
    foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
      lappend pins $name
    }
    set supplies {}
    foreach {match name} [regexp -all -inline {\mpg_pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
      lappend supplies $name
    }
    set name [file tail $liberty]
    set faults [compare "$name against the abstract's signal pins" $lef_signals $pins]
    incr faults [compare "$name against the abstract's supply pins" $lef_supplies $supplies]
    incr faults [compare "$name against the netlist's ports" $ports $pins]
    if {!$faults} {
      puts "$name: [llength $pins] pins and [llength $supplies] supplies, as in the abstract and the netlist"
    }
    incr failures $faults
  }

  # Chain list against the netlist
  # Each chain of a scan_in port is listed from position 0 without a gap, and every flop that it
  # names is a cell of the netlist, on no other chain.
  set cells {}
  foreach {match name} [regexp -all -inline -line {^\s*\S+\s+\\?(\S+)\s*\(} [read_text $VIEWS_DIR/$DESIGN_NAME.v]] {
    dict set cells $name 1
  }
  set chain_faults {}
  set listed {}
  set chained {}
  foreach line [split [string trim [read_text $VIEWS_DIR/${DESIGN_NAME}_chains.txt]] \n] {
    lassign [regexp -all -inline {\S+} $line] chain position flop clock
    set flop [string map {\\ {}} $flop]
    if {$position != ([dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0)} {
      lappend chain_faults "chain $chain lists $flop at position $position"
    }
    if {![dict exists $cells $flop]} {
      lappend chain_faults "chain $chain lists $flop, which is not in the netlist"
    }
    if {[dict exists $chained $flop]} {
      lappend chain_faults "$flop is listed twice"
    }
    dict lappend listed $chain $flop
    dict set chained $flop 1
  }
  set scan_inputs {}
  foreach port $ports {
    if {[regexp {^scan_in\[(\d+)\]$} $port -> bit]} {
      lappend scan_inputs $bit
    }
  }
  if {[lsort -integer [dict keys $listed]] != [lsort -integer $scan_inputs]} {
    lappend chain_faults "chains [lsort -integer [dict keys $listed]] listed for scan inputs [lsort -integer $scan_inputs]"
  }
  if {[llength $chain_faults]} {
    puts "Chain list: [llength $chain_faults] faults, such as [lrange $chain_faults 0 4]"
    incr failures
  } else {
    puts "[file tail $VIEWS_DIR/${DESIGN_NAME}_chains.txt]: [dict size $listed] chains of [join [lmap {chain flops} $listed {llength $flops}] {, }] flops, every one a cell of the netlist"
  }

  if {$failures} {
    puts "Hand-off views failed the check with $failures faults"
    exit 1
  }
  puts "Hand-off views: all written, pins equal"
}
