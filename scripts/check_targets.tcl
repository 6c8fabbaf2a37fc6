# Holds the final pdc layout to the decap, spare, scan chain and supply tap targets

source flow/settings.tcl
set_thread_count $NUM_CORES

set LAYOUT_DEF [setting_from_env LAYOUT_DEF $RESULTS_DIR/final.def]
set CHAIN_LIST [setting_from_env CHAIN_LIST $RESULTS_DIR/chains.txt]
set SIGNOFF_CONFIG [setting_from_env SIGNOFF_CONFIG signoff/pdc_block.toml]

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

proc finish {} {
  global failed
  if {$failed} {
    puts "Target check FAILED"
    exit 1
  }
  puts "Target check passed"
  exit 0
}

foreach path [list $LAYOUT_DEF $CHAIN_LIST $SIGNOFF_CONFIG] {
  if {![file readable $path]} {
    verdict "inputs" 0 "$path can't be read"
    finish
  }
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $LAYOUT_DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Squares
# Squares are counted from the core's lower left corner, and a cell belongs to the square that holds
# its centre.
proc square_of {size x y} {
  global core dbu
  set side [expr {round($size * $dbu)}]
  return "[expr {($x - [$core xMin]) / $side}] [expr {($y - [$core yMin]) / $side}]"
}

proc add_area {table_name size box} {
  upvar $table_name table
  global dbu
  set key [square_of $size [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
  dict set table $key [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

proc square_corner {key size} {
  global core
  lassign $key column row
  return [format "(%.0f, %.0f) um" [expr {[microns [$core xMin]] + $column * $size}] \
    [expr {[microns [$core yMin]] + $row * $size}]]
}

# Cells by kind
# The kit's LEF gives decap and fill alike as spacers, so decap is told by its name.
set DECAP_SQUARE 100.0
set SPARE_SQUARE 200.0
set decap_small {}
set cells {}
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || ![$inst isPlaced]} {
    continue
  }
  if {$type == "CORE_SPACER"} {
    if {[string match *decap* [$master getName]]} {
      add_area decap_small $DECAP_SQUARE [$inst getBBox]
      incr decaps
    }
    continue
  }
  lappend cells $inst
}
verdict "cells" [expr {[llength $cells] > 0}] "[llength $cells] standard cells and $decaps decap cells placed"

# Spare gates
# A spare is a gate whose outputs drive nothing. Its inputs must all hang on tie cells, and the tie
# cell that holds them names its group. A gate with an open output and an input that is not tied is
# a fault either way.
proc is_tie {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
      return 0
    }
  }
  return [string match *tie* [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL"}]
}

proc tie_driver {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie [[$iterm getInst] getMaster]]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

set groups {}
set untied {}
set spare_cells {}
set group_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_tie $master]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {$outputs == 0 || $loaded} {
    continue
  }
  set group {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [tie_driver [$iterm getNet]]
      if {$tie == {}} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {$group == {}} {
        set group $tie
      }
    }
  }
  if {$group == {}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set spare_cells [$inst getName] 1
  dict set spare_cells $group 1
  if {[is_flop $master]} {
    dict incr group_flops $group
  }
}

# Logic area
# Spare gates and their tie cells never switch, so they count as cells but not as logic. A square
# that holds nothing else needs no decap.
set logic_small {}
set logic_large {}
foreach inst $cells {
  if {![dict exists $spare_cells [$inst getName]]} {
    add_area logic_small $DECAP_SQUARE [$inst getBBox]
    add_area logic_large $SPARE_SQUARE [$inst getBBox]
  }
}

# Decap
set DECAP_SHARE 4.0
set short {}
set lowest {}
dict for {key logic} $logic_small {
  set decap [expr {[dict exists $decap_small $key] ? [dict get $decap_small $key] : 0.0}]
  set share [expr {100.0 * $decap / $logic}]
  if {$lowest == {} || $share < [lindex $lowest 0]} {
    set lowest [list $share $key]
  }
  if {$share < $DECAP_SHARE} {
    lappend short [format "%s %.2f%% of %.0f um2" [square_corner $key $DECAP_SQUARE] $share $logic]
  }
}
if {$lowest == {}} {
  verdict "decap" 0 "no square holds logic"
} else {
  verdict "decap" [expr {[llength $short] == 0}] \
    [format "%d of %d squares of %.0f um under %.0f%%, lowest %.2f%% at %s" [llength $short] \
      [dict size $logic_small] $DECAP_SQUARE $DECAP_SHARE [lindex $lowest 0] [square_corner [lindex $lowest 1] $DECAP_SQUARE]]
  foreach square [lrange $short 0 9] {
    puts "  decap short in the square at $square"
  }
}

# Spare groups
set spares [expr {[dict size $spare_cells] - [dict size $groups]}]
set share [expr {100.0 * $spares / max(1, [llength $cells])}]
verdict "spare share" [expr {$share >= 0.5 && $share < 1.5}] \
  [format "%d spare gates in %d groups, %.2f%% of %d instances, about 1%% asked" $spares [dict size $groups] \
    $share [llength $cells]]
verdict "spare inputs" [expr {[llength $untied] == 0}] \
  [expr {[llength $untied] ? "open outputs with inputs not tied: [join [lrange $untied 0 9] {, }]" : "every input of every spare gate tied"}]

# Spare flip-flops
# Every group must hold one, so that a metal-only ECO can add a register anywhere.
set flopless {}
set flops 0
dict for {tie places} $groups {
  if {[dict exists $group_flops $tie]} {
    incr flops [dict get $group_flops $tie]
  } else {
    lappend flopless $tie
  }
}
verdict "spare flops" [expr {[dict size $groups] > 0 && [llength $flopless] == 0}] \
  [format "%d spare flip-flops, %d of %d groups without one%s" $flops [llength $flopless] [dict size $groups] \
    [expr {[llength $flopless] ? ": [join [lrange $flopless 0 9] {, }]" : ""}]]

set covered {}
dict for {tie places} $groups {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set count [llength $places]
  dict set covered [square_of $SPARE_SQUARE [expr {$x / $count}] [expr {$y / $count}]] 1
}
set bare {}
dict for {key logic} $logic_large {
  if {![dict exists $covered $key]} {
    lappend bare [format "%s with %.0f um2 of logic" [square_corner $key $SPARE_SQUARE] $logic]
  }
}
verdict "spare spread" [expr {[dict size $logic_large] > 0 && [llength $bare] == 0}] \
  [format "%d of %d squares of %.0f um that hold logic have no spare group" [llength $bare] \
    [dict size $logic_large] $SPARE_SQUARE]
foreach square [lrange $bare 0 9] {
  puts "  no spare group in the square at $square"
}

# Scan chains
# Chains are traced from scan_in through repeaters to each scan data pin in turn, never taken from
# the chain list, which must agree with them because the scan shift simulation reads it.
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL"}]
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] != "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] == "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] == "SCD" && [is_scan_flop $master]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, and whether an odd number of inverters makes it a falling-edge flop
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set falling 0
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $falling]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return [list "undriven" $falling]
    }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] != "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {[string match *inv* [$master getName]]} {
        set falling [expr {!$falling}]
      }
    } else {
      return [list "[$master getName] [$driver getName]" $falling]
    }
  }
  return [list "unknown" $falling]
}

set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

set chains {}
set chained {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set order {}
  set net [$bterm getNet]
  set end {}
  while {$net != "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set after [expr {[llength $order] ? [[lindex $order end] getName] : "scan_in\[$chain\]"}]
      if {[llength $next] == 0} {
        lappend broken "chain $chain ends after $after at no scan_out"
      } else {
        lappend broken "chain $chain forks after $after"
      }
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind == "port"} {
      set end $target
      break
    }
    if {[dict exists $chained [$target getName]]} {
      lappend broken "chain $chain meets [$target getName] a second time"
      break
    }
    dict set chained [$target getName] $chain
    lappend order $target
    set net [[$target findITerm Q] getNet]
  }
  if {$end != "" && $end != "scan_out\[$chain\]"} {
    lappend broken "chain $chain leaves at $end"
  }
  dict set chains $chain $order
}
set chain_count [dict size $chains]
verdict "scan chains" [expr {$chain_count == 8 && [llength $broken] == 0}] \
  [expr {[llength $broken] ? [join $broken {, }] : "$chain_count chains, each from scan_in to the scan_out of its number"}]
verdict "scan coverage" [expr {$scan_flops > 0 && [dict size $chained] == $scan_flops}] \
  "[dict size $chained] of $scan_flops scan flops on a chain"

# Lengths, domains and ends
set lengths {}
set mixed {}
set synchronizer_ends {}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set domains {}
  set falling 0
  foreach inst $order {
    lassign [clock_source $inst] domain edge
    dict incr domains $domain
    incr falling $edge
  }
  set length [llength $order]
  dict set lengths $chain $length
  puts [format "  chain %d: %d flops, clock %s, %d on the falling edge, last %s" $chain $length \
    [join [dict keys $domains] {, }] $falling [expr {$length ? [[lindex $order end] getName] : "none"}]]
  if {[dict size $domains] != 1} {
    lappend mixed "more than one clock in chain $chain ([join [dict keys $domains] {, }])"
  } elseif {[$block findBTerm [dict keys $domains]] == "NULL"} {
    lappend mixed "chain $chain is clocked from [dict keys $domains], not a port"
  }
  if {$length && [regexp {(^|/)meta(\W|$)} [[lindex $order end] getName]]} {
    lappend synchronizer_ends "chain $chain ends on [[lindex $order end] getName]"
  }
}
verdict "chain domains" [expr {$chain_count > 0 && [llength $mixed] == 0}] \
  [expr {[llength $mixed] ? [join $mixed {, }] : "one clock port for every chain"}]
verdict "chain ends" [expr {$chain_count > 0 && [llength $synchronizer_ends] == 0}] \
  [expr {[llength $synchronizer_ends] ? [join $synchronizer_ends {, }] : "no chain ends on the first stage of a synchronizer"}]

# The six core chains, scan_in[0] to scan_in[5], must be within 20% of each other.
set CORE_CHAINS {0 1 2 3 4 5}
set core_lengths {}
foreach chain $CORE_CHAINS {
  if {[dict exists $lengths $chain]} {
    lappend core_lengths [dict get $lengths $chain]
  }
}
if {[llength $core_lengths] != [llength $CORE_CHAINS]} {
  verdict "core chain balance" 0 "[llength $core_lengths] of [llength $CORE_CHAINS] core chains found"
} else {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  verdict "core chain balance" [expr {$longest > 0 && $shortest >= 0.8 * $longest}] \
    [format "%d to %d flops, shortest %.1f%% of longest, at least 80%%" $shortest $longest \
      [expr {$longest ? 100.0 * $shortest / $longest : 0.0}]]
}

# Chain list
set listed {}
set differences {}
set list_file [open $CHAIN_LIST]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position name clock]} {
    lappend differences "unreadable line in the list: $line"
    continue
  }
  dict lappend listed $chain [list $position $name $clock]
}
close $list_file
foreach chain [lsort -integer [dict keys $chains]] {
  if {![dict exists $listed $chain]} {
    lappend differences "chain $chain is not listed"
    continue
  }
  set entries [dict get $listed $chain]
  set order [dict get $chains $chain]
  if {[llength $entries] != [llength $order]} {
    lappend differences "chain $chain has [llength $order] flops, the list [llength $entries]"
    continue
  }
  foreach entry $entries inst $order {
    lassign $entry position name clock
    if {$name != [$inst getName] || $clock != [lindex [clock_source $inst] 0]} {
      lappend differences "chain $chain position $position lists $name ($clock), the layout has [$inst getName]"
      break
    }
  }
}
foreach chain [dict keys $listed] {
  if {![dict exists $chains $chain]} {
    lappend differences "listed chain $chain is not in the layout"
  }
}
verdict "chain list" [expr {[dict size $listed] > 0 && [llength $differences] == 0}] \
  [expr {[llength $differences] ? [join [lrange $differences 0 9] {, }] : "$CHAIN_LIST agrees with the layout"}]

# Supply taps
# The points may stand as sources.NET keys of [power] or in a [power.sources] table, and a value
# may run over several lines.
proc read_sources {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set table {}
  set sources {}
  set key {}
  set value {}
  foreach line [split $text "\n"] {
    regsub {#[^"]*$} $line {} line
    if {$key != {}} {
      append value " $line"
    } elseif {[regexp {^\s*\[\[?\s*([\w.-]+)\s*\]\]?\s*$} $line -> table]} {
      continue
    } elseif {$table == "power" && [regexp {^\s*sources\.(\w+)\s*=(.*)$} $line -> key value]} {
    } elseif {$table == "power.sources" && [regexp {^\s*(\w+)\s*=(.*)$} $line -> key value]} {
    } else {
      continue
    }
    if {[regexp -all {\[} $value] == [regexp -all {\]} $value]} {
      set points {}
      foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $value] {
        lappend points [list $layer $x $y]
      }
      dict set sources $key $points
      set key {}
    }
  }
  return $sources
}

proc on_wire {net layer x y} {
  global dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer
          && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Three columns, one in each third of the die, and two rows, one in each half
proc array_fault {points} {
  global block dbu
  set die [$block getDieArea]
  set columns [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set rows [lsort -real -unique [lmap point $points {lindex $point 2}]]
  if {[llength $columns] != 3 || [llength $rows] != 2} {
    return "[llength $columns] columns and [llength $rows] rows"
  }
  foreach column $columns {
    foreach row $rows {
      set present 0
      foreach point $points {
        if {[lindex $point 1] == $column && [lindex $point 2] == $row} {
          set present 1
        }
      }
      if {!$present} {
        return "no point at ($column, $row)"
      }
    }
  }
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  foreach column $columns third {0 1 2} {
    set place [expr {int(3 * ($column - [microns [$die xMin]]) / $width)}]
    if {$place != $third} {
      return "column at x $column is not in third $third of the width"
    }
  }
  foreach row $rows half {0 1} {
    set place [expr {int(2 * ($row - [microns [$die yMin]]) / $height)}]
    if {$place != $half} {
      return "row at y $row is not in half $half of the height"
    }
  }
  return {}
}

set TAP_LAYER TopMetal1
set TAPS_PER_RAIL 6
set sources [read_sources $SIGNOFF_CONFIG]
set rails 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr rails
  set name [$net getName]
  if {![dict exists $sources $name]} {
    verdict "taps of $name" 0 "no power.sources.$name in $SIGNOFF_CONFIG"
    continue
  }
  set points [dict get $sources $name]
  set faults {}
  if {[llength $points] != $TAPS_PER_RAIL} {
    lappend faults "[llength $points] points, $TAPS_PER_RAIL asked"
  }
  foreach point $points {
    lassign $point layer x y
    if {$layer != $TAP_LAYER} {
      lappend faults "($x, $y) on $layer"
    } elseif {![on_wire $net $layer $x $y]} {
      lappend faults "($x, $y) off the $TAP_LAYER wires of $name"
    }
  }
  if {[llength $points] == $TAPS_PER_RAIL} {
    set fault [array_fault $points]
    if {$fault != {}} {
      lappend faults "not a 3 x 2 array: $fault"
    }
  }
  verdict "taps of $name" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {, }] : "$TAPS_PER_RAIL points on its $TAP_LAYER wires in a 3 x 2 array"}]
}
verdict "rails" [expr {$rails >= 2}] "$rails supply nets"

finish
