# Port timing of pdc at one corner, from the routed block or from its timing model
# Both sides are timed alike: every clocked port gets zero delay against its clock at the clock port,
# outputs keep the load and both keep the derates of the constraints, and there is no clock
# uncertainty, which the chip adds. The model's setup and hold already hold the block's derates, and
# a derate does not touch them, while its delay arcs are nominal and take the derates as any cell.

source flow/settings.tcl
set_thread_count $NUM_CORES
set SIDE [setting_from_env RECORD_SIDE block]
set CORNER [setting_from_env HANDOFF_CORNER slow]
set HANDOFF_DIR [setting_from_env HANDOFF_DIR build/handoff]
set RECORD_DIR $HANDOFF_DIR/record
source flow/handoff_corners.tcl

# Worst setup and hold slack through each clocked port
proc write_port_slacks {path ports} {
  set file [open $path w]
  foreach {port direction clock} $ports {
    set period [get_property [get_clocks $clock] period]
    set object [get_ports $port]
    puts $file [format "%s %s %s %.4f %s %s" $port $direction $clock $period \
      [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $file
}

if {$SIDE == "block"} {
  foreach lib [corner_libraries $CORNER] {
    read_liberty $lib
  }
  read_db $RESULTS_DIR/6_final.odb
  read_spef [setting_from_env HANDOFF_SPEF build/handoff/views/${DESIGN_NAME}_$CORNER.spef]

  # The constraints of the models, with the port delays against the plain clock
  # With clock_tree_built at 0 the port budgets count from the clock port rather than from the mean
  # arrival at the registers, as the arcs of a cell do.
  set ::clock_tree_built 0
  read_sdc $HANDOFF_DIR/timing_model.sdc
  set_propagated_clock [all_clocks]

  # Clock of every port delay, as the constraints give it
  write_sdc $RECORD_DIR/${CORNER}_read.sdc
  set ports {}
  set clocks {}
  set derates {}
  set loads {}
  set constants {}
  set file [open $RECORD_DIR/${CORNER}_read.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
          -> direction clock names]} {
      if {[string match "*-clock_fall*" $line]} {
        error "a port delay against a falling clock edge, which this record does not time: $line"
      }
      foreach name $names {
        if {[dict exists $ports $name] && [lindex [dict get $ports $name] 1] != $clock} {
          error "$name has delays against two clocks, which this record does not time"
        }
        dict set ports $name [list $direction $clock]
      }
    } elseif {[regexp {^create_clock .*\[get_ports } $line]} {
      lappend clocks $line
    } elseif {[regexp {^set_timing_derate } $line]} {
      lappend derates $line
    } elseif {[regexp {^set_load .*\[get_ports } $line]} {
      lappend loads $line
    } elseif {[regexp {^set_case_analysis .*\[get_ports } $line]} {
      lappend constants $line
    }
  }
  close $file

  # Zero delay on every clocked port, no uncertainty
  set port_list {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    lassign [dict get $ports $name] direction clock
    set_${direction}_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
    lappend port_list $name $direction $clock
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
  }
  write_sdc $RECORD_DIR/${CORNER}_timed.sdc
  write_port_slacks $RECORD_DIR/${CORNER}_block.txt $port_list

  # The same ports for the model, on a wrapper that holds it as a cell
  set file [open $RECORD_DIR/${CORNER}_ports.sdc w]
  puts $file [join $clocks \n]
  puts $file "set_propagated_clock \[all_clocks\]"
  foreach {name direction clock} $port_list {
    puts $file "set_${direction}_delay 0.0 -clock \[get_clocks $clock\] \[get_ports {$name}\]"
  }
  puts $file [join [concat $derates $loads $constants] \n]
  close $file

  # Wrapper with the block's ports
  set directions {}
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range {}
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set file [open $RECORD_DIR/${CORNER}_wrapper.v w]
  puts $file "module ${DESIGN_NAME}_wrapper ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $DESIGN_NAME u_$DESIGN_NAME ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
}

if {$SIDE == "model"} {
  read_liberty [setting_from_env HANDOFF_LIBERTY build/handoff/views/${DESIGN_NAME}_slow_1p08V_125C.lib]
  read_verilog $RECORD_DIR/${CORNER}_wrapper.v
  link_design ${DESIGN_NAME}_wrapper
  read_sdc $RECORD_DIR/${CORNER}_ports.sdc

  set port_list {}
  set file [open $RECORD_DIR/${CORNER}_block.txt]
  foreach line [split [string trim [read $file]] \n] {
    lappend port_list {*}[lrange $line 0 2]
  }
  close $file
  write_port_slacks $RECORD_DIR/${CORNER}_model.txt $port_list
}
