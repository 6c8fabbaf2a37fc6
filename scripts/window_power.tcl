# Power and static drop of pdc over one window of a simulated run, on the final layout

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} { error "$name: $path can't be read" }
  return $path
}

proc stage {name} {
  set now [clock milliseconds]
  puts [format "STAGE %-10s %7.1f s" $name [expr {($now - $::stage_start) / 1000.0}]]
  set ::stage_start $now
}

proc plain {name} { string map {\\ {} / .} $name }

set stage_start [clock milliseconds]
set KIT [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set MACROS [setting MACROS {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}]
set WINDOW_DIR [setting WINDOW_DIR]
set ACTIVITY [input_file ACTIVITY]
set LAYOUT_DEF [input_file LAYOUT_DEF]
set SPEF [input_file SPEF]
set MODE_SDC [input_file MODE_SDC]
set CELL_LIB [setting CELL_LIB $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set SUPPLY [setting SUPPLY_VOLTS 1.2]
set UNMATCHED_MAX [setting UNMATCHED_MAX 10]
setting PDC_GRADE
file mkdir $WINDOW_DIR

# Activity
# Every line must parse before the design is read, so a bad file fails in a second. The first
# line may be a header that names the object column.
set activity {}
set file [open $ACTIVITY]
set number 0
set first 1
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  set fields [split [string trimright $line \r] \t]
  if {$first && [string tolower [lindex $fields 0]] in {name net pin object}
      && ![string is double -strict [lindex $fields 1]]} {
    set first 0
    continue
  }
  set first 0
  lassign $fields name rate duty
  if {[llength $fields] != 3 || $name eq ""
      || ![string is double -strict $rate] || ![string is double -strict $duty]
      || !($rate >= 0.0 && $rate < 1e12) || !($duty >= 0.0 && $duty <= 1.0)} {
    close $file
    error "$ACTIVITY line $number can't be parsed as name, transitions per second, fraction high: '$line'"
  }
  if {[dict exists $activity $name]} {
    close $file
    error "$ACTIVITY line $number names $name a second time"
  }
  dict set activity $name [list $rate $duty]
}
close $file
if {![dict size $activity]} { error "$ACTIVITY holds no activity" }
puts "ACTIVITY [dict size $activity] lines"
stage activity

# Design
read_lef $KIT/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $MACROS {
  read_lef $KIT/sg13g2_sram/lef/$macro.lef
}
read_liberty $CELL_LIB
foreach macro $MACROS {
  read_liberty $KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $LAYOUT_DEF

# The extractor writes flat names that contain '/', so the parasitics name a divider of their own.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $SPEF] 1]
sta::set_path_divider $divider
read_spef $SPEF
sta::set_path_divider /

source $MODE_SDC
set_propagated_clock [all_clocks]
stage design

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Grid resistance
# The analysis takes each layer's resistance from the technology LEF. A layer read without one
# would carry no drop, so it stops the run.
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  if {$name eq "Cont"} continue
  puts [format "LAYER %-10s %-8s %8.4f" $name [$layer getType] [$layer getResistance]]
  if {[$layer getResistance] <= 0.0} { error "layer $name has no resistance in the technology LEF" }
}

# Object names
# A name is looked up as the design writes it and, failing that, with the hierarchy and pin
# separators both read as '.', as the simulator writes them.
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output inout}} {
    dict set ports [get_full_name $port] $port
  }
}
set pins {}
set plain_pins {}
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  dict set pins [string map {\\ {}} $name] $pin
  dict lappend plain_pins [plain $name] $pin
}
set nets {}
set plain_nets {}
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  dict set nets [string map {\\ {}} $name] $net
  dict lappend plain_nets [plain $name] $net
}

# Activity per pin
# A port line sets the input port, a pin line its pin and a net line every pin on the net. The
# last line that reaches a pin wins, and pin lines are applied after net lines to keep the
# simulator's own pin toggles.
set unmatched {}
set ambiguous 0
set by_net {}
set by_pin {}
dict for {name values} $activity {
  set found 0
  if {[dict exists $ports $name]} {
    set port [dict get $ports $name]
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
    }
    set found 1
  }
  set targets {}
  if {[dict exists $pins $name]} {
    dict set by_pin [dict get $pins $name] $values
    incr found
  } elseif {[dict exists $nets $name]} {
    lappend targets [dict get $nets $name]
  } elseif {[dict exists $plain_pins [plain $name]]} {
    set matches [dict get $plain_pins [plain $name]]
    if {[llength $matches] > 1} { incr ambiguous }
    foreach pin $matches { dict set by_pin $pin $values }
    incr found
  } elseif {[dict exists $plain_nets [plain $name]]} {
    set targets [dict get $plain_nets [plain $name]]
    if {[llength $targets] > 1} { incr ambiguous }
  }
  foreach net $targets {
    foreach pin [get_pins -quiet -of_objects $net] { dict set by_net $pin $values }
    incr found
  }
  if {!$found} { lappend unmatched $name }
}
set file [open $WINDOW_DIR/unmatched.txt w]
foreach name $unmatched { puts $file $name }
close $file
set matched [expr {[dict size $activity] - [llength $unmatched]}]
puts "NAMES matched $matched unmatched [llength $unmatched] ambiguous $ambiguous (at most $UNMATCHED_MAX unmatched allowed)"
if {$matched == 0} { error "no name of $ACTIVITY is a port, pin or net of the design" }
if {[llength $unmatched] > $UNMATCHED_MAX} {
  error "[llength $unmatched] names of $ACTIVITY are not in the design, more than $UNMATCHED_MAX (first: [lrange $unmatched 0 4])"
}

set applied [dict merge $by_net $by_pin]
dict for {pin values} $applied {
  set_power_activity -pins $pin -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
}
stage annotate

# Power
report_power
report_power -format json -digits 9 > $WINDOW_DIR/power.json
stage power

# Activity the power was computed with
# The timer puts the clock's own rate on the ungated clock tree, whatever the file says, and it
# leaves a net with no activity where its driver is a macro output (the Liberty times read data
# from the clock edge, and the propagation never reaches such a pin). Pins whose activity differs
# from the file are listed, and the switching power of the nets left without any is estimated.
set scene [sta::cmd_scene]
set origins {}
set overridden [open $WINDOW_DIR/overridden.tsv w]
puts $overridden "pin\tfile_rate\tfile_high\tused_rate\tused_high\torigin"
set left_nets {}
dict for {pin values} $applied {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  if {$origin eq "user"} continue
  lassign $values rate high
  if {abs($density - $rate) > 0.01 * max($rate, 1.0) || abs($duty - $high) > 0.01} {
    puts $overridden [join [list [string map {\\ {}} [get_full_name $pin]] $rate $high $density $duty $origin] \t]
  }
  if {$origin eq "unknown" && [get_property $pin direction] eq "output"} {
    dict set left_nets [get_nets -of_objects $pin] $rate
  }
}
close $overridden
set left_watts 0.0
dict for {net rate} $left_nets {
  set left_watts [expr {$left_watts + 0.5 * [$net capacitance $scene max] * $SUPPLY * $SUPPLY * $rate}]
}
puts "ORIGINS $origins"
puts [format "LEFT_OUT nets %d switching %.6f mW" [dict size $left_nets] [expr {$left_watts * 1e3}]]

# Macro pins and power, for the check of their access energies
set file [open $WINDOW_DIR/macros.tsv w]
puts $file "instance\tcell\tpin\trate\thigh\torigin\tfile_rate\tfile_high\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell ni $MACROS} continue
  lassign [sta::instance_power $inst $scene] internal switching leakage
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    lassign [get_property $pin activity] density duty origin
    lassign [expr {[dict exists $applied $pin] ? [dict get $applied $pin] : {{} {}}}] rate high
    puts $file [join [list [string map {\\ {}} [get_full_name $inst]] $cell [get_property $pin lib_pin_name] \
      $density $duty $origin $rate $high $internal $switching $leakage] \t]
  }
}
close $file
stage audit

# Access power that the timer leaves out, added to each macro for the drop only
if {[info exists ::env(MACRO_EXTRA)] && $::env(MACRO_EXTRA) ne ""} {
  set extra_file $::env(MACRO_EXTRA)
  set extra [dict create]
  set file [open $extra_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name milliwatts
    dict set extra $name $milliwatts
  }
  close $file
  foreach inst [get_cells -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $extra $name]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set watts [expr {$internal + $switching + $leakage + [dict get $extra $name] * 1e-3}]
    foreach db_inst [$block getInsts] {
      if {[string map {\\ {}} [$db_inst getName]] eq $name} { psm::set_inst_power $db_inst $scene $watts }
    }
    puts "MACRO_EXTRA $name [dict get $extra $name] mW"
    dict unset extra $name
  }
  if {[dict size $extra]} { error "macros of $extra_file not in the layout: [dict keys $extra]" }
}

# Supply taps
# Each rail is fed only at its taps. The source file of the grid analysis takes the place of the
# rail's pins, which cover whole TopMetal1 straps. Each tap must lie on a strap of its layer, the
# rail's top layer, and takes the strap's width as its size.
set_pdnsim_net_voltage -net VDD -voltage $SUPPLY
set_pdnsim_net_voltage -net VSS -voltage 0
set dbu [$block getDbUnitsPerMicron]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "the layout has no net $rail" }
  set top 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set taps [setting ${rail}_TAPS]
  if {[llength $taps] % 3 || ![llength $taps]} { error "${rail}_TAPS must hold layer, x and y of each tap" }
  set sources [open $WINDOW_DIR/$rail.sources.csv w]
  foreach {layer_name x y} $taps {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "$rail tap layer $layer_name is not in the technology" }
    if {[$layer getRoutingLevel] != $top} { error "$rail tap layer $layer_name is not the rail's top layer" }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {min([$box getDX], [$box getDY])}]
        }
      }
    }
    if {!$width} { error "$rail tap ($x, $y) lies on no $layer_name shape of the rail" }
    set volts [expr {$rail eq "VDD" ? $SUPPLY : 0.0}]
    puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y [expr {double($width) / $dbu}] $volts]
  }
  close $sources
  analyze_power_grid -net $rail -vsrc $WINDOW_DIR/$rail.sources.csv -voltage_file $WINDOW_DIR/$rail.voltage.csv
  stage $rail
}

puts "WINDOW DONE"
