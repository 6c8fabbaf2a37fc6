# Routed geometry, extracted capacitance, slews and net classes for the signal electromigration check

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach name {EM_DEF EM_SPEF EM_SDC EM_DUMP PDC_GRADE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach path [list $::env(EM_DEF) $::env(EM_SPEF) $::env(EM_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "Error: $path is missing or empty"
    exit 1
  }
}
set clock_ports [setting_from_env EM_CLOCK_PORTS {clk hclk tck}]
set scan_port [setting_from_env EM_SCAN_PORT scan_en]
set pass_unit [setting_from_env EM_PASS_UNIT u_pass_pipe]

# Design
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(EM_DEF)

# The extractor writes flat names that hold slashes, under a divider of its own.
set divider /
set spef [open $::env(EM_SPEF)]
while {[gets $spef line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $::env(EM_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(EM_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [lindex [sta::scenes] 0]
set out [open $::env(EM_DUMP) w]
puts $out "# written by scripts/em_signal.tcl"
puts $out "TECH_LEF $TECH_LEF"
puts $out "DBU [$block getDbUnitsPerMicron]"

# Vias and their cuts
proc via_record {kind via} {
  set cuts 0
  set cut_layer {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  return "VIA $kind [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts"
}
foreach via [$tech getVias] {
  puts $out [via_record tech $via]
}
foreach via [$block getVias] {
  puts $out [via_record block $via]
}

# Cell roles along a tree
proc cell_role {pin} {
  set inst [$pin instance]
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    return other
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return repeater
  }
  if {[get_property $inst is_clock_gate] && [get_property $port is_clock]} {
    return gate
  }
  if {[get_property $port is_register_clock]} {
    return register
  }
  if {[get_property $inst is_memory] && [get_property $port is_clock]} {
    return macro
  }
  return other
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# Tree from a port through repeaters and, for clocks, clock gates. Each net is tagged with the
# tree's name, and every pin where the tree stops is listed by its role.
proc trace_tree {tag port_name through_gates} {
  global tree_of out
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    puts $out "TREE_MISSING $tag $port_name"
    return
  }
  set queue [list [sta::find_net [[[sta::sta_to_db_port $port] getNet] getName]]]
  set stops {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[info exists tree_of($name)]} {
      continue
    }
    set tree_of($name) $tag
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set role [cell_role $pin]
      if {$role eq "repeater" || ($role eq "gate" && $through_gates)} {
        lappend queue {*}[output_nets [$pin instance]]
      } else {
        if {$role eq "other"} {
          set role [get_property $pin lib_pin_name]
        }
        dict incr stops $role
      }
    }
  }
  puts $out "TREE $tag $port_name [join [lmap {role count} $stops {string cat $role=$count}] ,]"
}

foreach port $clock_ports {
  trace_tree clock:$port $port 1
}
trace_tree scan:$scan_port $scan_port 0

# Nets of the passing bus: the nets on the data pins of the unit's flops and the repeater chains on
# either side, leaving out the scan chain's nets, which reach nothing but scan pins
set bus_pins [setting_from_env EM_PASS_PINS {D Q}]
set scan_pins [setting_from_env EM_SCAN_PINS {SCD SCE}]

proc scan_only {net} {
  global scan_pins
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return 0
  }
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_load] && [get_property $pin lib_pin_name] ni $scan_pins} {
      return 0
    }
  }
  return 1
}

proc pass_nets {unit} {
  global tree_of bus_pins
  set found {}
  set queue {}
  foreach inst [get_cells -quiet $unit/*] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ni $bus_pins} {
        continue
      }
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $found $name] || [info exists tree_of($name)] || [scan_only $net]} {
      continue
    }
    dict set found $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[cell_role $pin] ne "repeater"} {
        continue
      }
      if {[$pin is_load]} {
        lappend queue {*}[output_nets [$pin instance]]
      } elseif {[$pin is_driver]} {
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
          set net [$input net]
          if {$net ne "NULL" && $net ne ""} {
            lappend queue $net
          }
        }
      }
    }
  }
  return [dict keys $found]
}
foreach name [pass_nets $pass_unit] {
  set pass_member($name) 1
}

# Activity keys follow the workload file: escapes dropped and the hierarchy divider made a dot.
proc activity_key {name} {
  return [string map {\\ {} / .} $name]
}

proc slew_of {object} {
  set slew [get_property $object slew_max]
  if {$slew eq ""} {
    return -1
  }
  return [expr {[sta::time_ui_sta $slew]}]
}

# Wire decoding
# Points are kept by their position in the wire so that a junction finds where it starts.
set decoder [odb::dbWireDecoder]
proc dump_wire {net} {
  global out decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  $decoder begin $wire
  set layer {}
  set width 0
  set point {}
  array set at {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point {}
        if {$op != 0} {
          set id [$decoder getJunctionValue]
          if {[info exists at($id)]} {
            set point $at($id)
          }
        }
      }
      3 {
        puts $out "VWIRE"
        set point {}
      }
      4 - 5 {
        if {$op == 4} {
          set next [$decoder getPoint]
        } else {
          set next [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $point]} {
          puts $out "S [$layer getName] $width [join $point] [join $next]"
        }
        set point $next
        set at([$decoder getJunctionId]) $point
      }
      6 - 7 {
        if {$op == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        puts $out "V [$via getName] [join $point]"
        set bottom [$via getBottomLayer]
        if {[$layer getName] eq [$bottom getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer $bottom
        }
        set width [$layer getWidth]
        set at([$decoder getJunctionId]) $point
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
}

# Nets
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set classes {}
  if {[info exists tree_of($name)]} {
    lappend classes $tree_of($name)
  }
  if {[info exists pass_member($name)]} {
    lappend classes pass
  }
  if {![llength $classes]} {
    lappend classes data
  }

  # Pins as {role kind object}, the driver first
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_driver]} {
      lappend drivers [list D pin $pin]
    } elseif {[$pin is_load]} {
      lappend loads [list L pin $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [list D port $port]
    } else {
      lappend loads [list L port $port]
    }
  }

  set wire_cap [$net wire_capacitance $scene max]
  set pin_cap [$net pin_capacitance $scene max]
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0 2]
    set driver_name [get_full_name $driver]
    set slew [slew_of $driver]
  } else {
    set driver_name -
    set slew -1
  }
  puts $out "N $name [join $classes ,] [llength $drivers] $driver_name [activity_key $driver_name] $wire_cap $pin_cap $slew"

  # An output port takes what the net's pin capacitance holds beyond the cell pins, its set_load.
  set port_cap $pin_cap
  set ports 0
  foreach load $loads {
    lassign $load role kind object
    if {$kind eq "pin"} {
      set port_cap [expr {$port_cap - [get_property [$object liberty_port] capacitance] * 1e-12}]
    } else {
      incr ports
    }
  }
  foreach entry [concat $drivers $loads] {
    lassign $entry role kind object
    if {$kind eq "port"} {
      set cap [expr {$role eq "L" ? max(0.0, $port_cap) / $ports : 0.0}]
      puts $out "P $role [get_full_name $object] $cap"
      foreach bpin [[sta::sta_to_db_port $object] getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out "R [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    } else {
      set cap [expr {$role eq "L" ? [get_property [$object liberty_port] capacitance] * 1e-12 : 0.0}]
      puts $out "P $role [get_full_name $object] $cap"
      foreach shape [[sta::sta_to_db_pin $object] getGeometries] {
        lassign $shape layer rect
        puts $out "R [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
  dump_wire $db_net
}

puts $out "END"
close $out
