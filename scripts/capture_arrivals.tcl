# Clock arrival at every macro and at the registers that capture its read data, on the final layout
# at the slow corner with extracted wires. It judges nothing and prints a table for the run record.

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $RESULTS_DIR/6_final.spef
set_propagated_clock [all_clocks]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

puts [format "%-40s %8s %6s %9s %9s %9s" macro clock regs "reg min" "reg max" "late min"]
set lowest_late {}
set clock_pins {}
foreach pin [get_pins -hierarchical */u_macro/A_CLK] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach name [lsort [dict keys $clock_pins]] {
  set macro [string range $name 0 end-6]
  set macro_arrival [arrival [dict get $clock_pins $name]]
  set registers {}
  foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
    set inst [$end instance]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin name] == "CLK"} {
        dict set registers [get_full_name $inst] [arrival $pin]
      }
    }
  }
  if {[dict size $registers] == 0} {
    error "no capture register found for $macro"
  }
  set arrivals [dict values $registers]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set late [expr {$low - $macro_arrival}]
  if {$lowest_late == {} || $late < $lowest_late} {
    set lowest_late $late
  }
  puts [format "%-40s %8.3f %6d %9.3f %9.3f %9.3f" $macro $macro_arrival [dict size $registers] $low $high $late]
}
puts [format "Capture registers clocked at least %.3f ns after their macro" $lowest_late]
