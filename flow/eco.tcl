# Timing and electrical ECO of the routed pdc, timed on extracted wires

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
read_db $RESULTS_DIR/5_route.odb
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/scenes.tcl
set ::clock_tree_built 1
read_modes
define_scenes

# Extracted wires reach the timer through a SPEF file.
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
  global RCX_RULES RESULTS_DIR
  extract_parasitics -ext_model_file $RCX_RULES
  write_spef $RESULTS_DIR/5_eco.spef
  read_spef $RESULTS_DIR/5_eco.spef
}
extract_wires
report_scenes "on the routed design"

# Dead cells
# Repair now and then leaves a cell whose output drives nothing. Such cells are removed, and so are the
# cells that fed only them. Spares are under dont_touch and stay.
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || [[$inst getMaster] getType] != "CORE"} {
        continue
      }
      set outputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
          set net [$iterm getNet]
          if {$net != "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
          }
        }
      }
      if {$outputs > 0 && $loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  puts "Dead cells removed: $removed"
}

# ECO rounds
# Repair runs on the extracted wires with margins for what this stage does not see. Hold keeps a
# tenth of a nanosecond in hand for the macro inputs. Slew and load keep a fifth of each limit for the
# metal fill that the finish adds. Sign-off times the slow corner with 1.12 times the extracted
# capacitance, which cost the worst path 0.46 ns, so setup is repaired to 0.6 ns.
# The first round always runs, later ones only for misses that remain. The macros' read data pins
# carry a load limit that no wire meets, so load misses alone start no round. scan_en and test_mode
# are constant in every mode, and repair leaves such nets alone, so their case analysis is lifted for
# the electrical repair and read again for timing. The incremental global
# route takes the wires off every net whose cells changed, and the router joins them again. The
# database is written before extraction, which drops the router's patches.
# Load limits
# Sign-off times the slow corner with 1.12 times the extracted capacitance, so a flop output that
# passes here can fail there (0.321 pF against 0.30 on one capture register's Q in an earlier run).
# A load miss at the scaled capacitance, outside the macro pins, therefore starts another round. The
# timer lists the candidates under a design-wide limit a little below the smallest cell limit, and
# each is then held to its own cell's limit from the Liberty.
set CAPACITANCE_SCALE 1.12
set cell_load_limits [dict create]
set default_load_limit 0.3
set liberty [open [lindex $SLOW_LIB_FILES 0]]
set cell {}
set pin {}
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set pin {}
  } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([\d.eE+-]+)} $line -> value]} {
    set default_load_limit $value
  } elseif {$pin != {} && [regexp {^\s*max_capacitance\s*:\s*([\d.eE+-]+)} $line -> value]} {
    dict set cell_load_limits $cell/$pin $value
  }
}
close $liberty

proc load_misses {} {
  global CAPACITANCE_SCALE cell_load_limits default_load_limit
  set_max_capacitance [expr {$default_load_limit / $CAPACITANCE_SCALE}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set_max_capacitance 1000 [current_design]
  set misses 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin_name load]} {
      continue
    }
    if {[string match */u_macro/* $pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property [get_property $pin liberty_port] name]
    set limit [expr {[dict exists $cell_load_limits $key] ? [dict get $cell_load_limits $key] : $default_load_limit}]
    if {$load * $CAPACITANCE_SCALE > $limit} {
      puts "Load miss at sign-off's capacitance: $pin_name [format %.3f [expr {$load * $CAPACITANCE_SCALE}]] pF against $limit"
      incr misses
    }
  }
  return $misses
}

# Slow edges
# The Liberty allows a slew of over 2 ns, and repair left a one-drive gate on 157 fF of wire in the
# accumulator's column sums, whose 2.0 ns edge cost that path 1.6 ns and sign-off's setup at
# 160 MHz. Electrical repair here holds every net to a slew of 1 ns.
set ECO_MAX_SLEW 1.0

set ECO_ROUNDS 2
set SETUP_SLACK_MARGIN 0.6
set HOLD_SLACK_MARGIN 0.1
set LIMIT_MARGIN 20
for {set round 0} {$round < $ECO_ROUNDS} {incr round} {
  if {$round > 0 && [slack max] >= 0.0 && [slack min] >= 0.0 && [sta::max_slew_violation_count] == 0
      && [sta::max_fanout_violation_count] == 0 && [load_misses] == 0} {
    break
  }
  global_route -start_incremental
  foreach mode $MODES {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition $ECO_MAX_SLEW [current_design]
  }
  repair_design -slew_margin $LIMIT_MARGIN -cap_margin $LIMIT_MARGIN
  read_modes

  # Macro input slew
  # The macros allow 0.595 ns of slew on an input at the slow corner, and sign-off times that corner
  # with 1.12 times the extracted capacitance. Repair leaves a weak driver with a long wire to an
  # address pin alone (0.570 ns there in the final layout of r07), so an input whose slew reaches
  # four fifths of the limit gets a buffer of its own next to the pin.
  set MACRO_SLEW_LIMIT 0.5952
  set MACRO_SLEW_SHARE 0.8
  set sharpened 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew != "" && $slew >= $MACRO_SLEW_SHARE * $MACRO_SLEW_LIMIT} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name macro_input -net_name macro_input
        incr sharpened
      }
    }
  }
  puts "Macro inputs given a buffer: $sharpened"

  # Capture clock trim
  # Sign-off times the slow corner with 1.12 times the extracted capacitance, which moves a macro's
  # read into its capture registers by up to 0.08 ns more than it moves their clock, and the tree
  # built the capture registers' schedule only in part where a macro's own clock came late. In the
  # first round, a capture gate whose registers keep less than CAPTURE_TRIM_MARGIN of setup from the
  # macros gets a buffer on its gated clock, if the paths that leave them keep twice the margin.
  if {$round == 0} {
    set CAPTURE_TRIM_MARGIN 0.12
    set trimmed 0
    set capture_ends {}
    foreach end [get_fanout -from [get_pins -hierarchical */u_macro/A_DOUT*] -endpoints_only -flat] {
      dict set capture_ends [get_full_name [$end instance]] $end
    }
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
      set gclk [get_pins -of_objects $gate -filter "direction == output"]
      set worst_in 1.0e9
      set worst_out 1.0e9
      foreach clock_pin [get_fanout -from $gclk -endpoints_only -flat] {
        set name [get_full_name [$clock_pin instance]]
        if {![dict exists $capture_ends $name]} {
          continue
        }
        set worst_in [expr {min($worst_in, [get_property [dict get $capture_ends $name] slack_max])}]
        foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack != ""} {
            set worst_out [expr {min($worst_out, $slack)}]
          }
        }
      }
      if {$worst_in < $CAPTURE_TRIM_MARGIN && $worst_out > 2 * $CAPTURE_TRIM_MARGIN} {
        set net [get_nets -of_objects $gclk]
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name capture_trim -net_name capture_trim
        puts [format "Capture clock trim: %s, setup %.3f ns in, %.3f ns out" [get_full_name $gate] $worst_in $worst_out]
        incr trimmed
      }
    }
    puts "Capture gates trimmed: $trimmed"
  }
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin 0.0
  remove_dead_cells
  detailed_placement
  global_route -end_incremental -allow_congestion

  detailed_route -output_drc $RESULTS_DIR/5_eco_drc.rpt -verbose 1
  global_connect
  write_db $RESULTS_DIR/5_eco.odb
  extract_wires
  report_scenes "after ECO round $round"
  puts "Slew misses [sta::max_slew_violation_count], fanout misses [sta::max_fanout_violation_count]"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $RESULTS_DIR/5_eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $RESULTS_DIR/5_eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $RESULTS_DIR/5_eco_timing.rpt
