# Power-grid, power and IR tables of doc/power_grid.rst, from a routed layout and its sign-off run

package require json

source flow/settings.tcl
source scripts/doc_tables.tcl
set_thread_count $NUM_CORES

set RUN_NAME [run_setting RUN_NAME]
set RUN_COMMIT [run_setting RUN_COMMIT]
set LAYOUT_DIR [setting_from_env LAYOUT_DIR build/pnr]
set LAYOUT_DEF [required_file [setting_from_env LAYOUT_DEF $LAYOUT_DIR/final.def]]
set SIGNOFF_DIR [setting_from_env SIGNOFF_DIR build/signoff/pdc]
set SIGNOFF_CONFIG [required_file [setting_from_env SIGNOFF_CONFIG signoff/pdc_block.toml]]
set DOC_FILE [setting_from_env DOC_FILE doc/power_grid.rst]

set file [open [required_file $SIGNOFF_DIR/report.json]]
set report [json::json2dict [read $file]]
close $file
same_layout $report $LAYOUT_DEF
set layout_line "Run $RUN_NAME, layout of commit $RUN_COMMIT."
set signoff_line "Run $RUN_NAME, layout of commit $RUN_COMMIT, sign-off folder ``[file tail $SIGNOFF_DIR]``."

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $LAYOUT_DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets, power first
set rails {}
foreach type {POWER GROUND} {
  foreach net [$block getNets] {
    if {[$net getSigType] == $type} {
      lappend rails $net
    }
  }
}
if {[llength $rails] < 2} {
  puts "Error: the layout has [llength $rails] supply nets"
  exit 1
}
set rail_names [lmap net $rails {$net getName}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc over_macro {box} {
  foreach macro $::macro_boxes {
    if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
        && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      return 1
    }
  }
  return 0
}

# Wires and vias of the grid
# A wire belongs to a group of its layer, width and direction. Rails follow the rows, and straps that
# lie wholly over a macro are the macro grid. The small Metal5 pads under the TopMetal1 vias of the
# rails belong to their vias and are left out.
set wires {}
set vias {}
foreach net $rails {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set key [list [[$box getTechVia] getName] - - -]
        } else {
          set params [$via getViaParams]
          set lower [[$params getBottomLayer] getName]
          set landing -
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] == $lower} {
              set landing [format "%.2f x %.2f" [microns [$shape getDX]] [microns [$shape getDY]]]
            }
          }
          set key [list [[$params getCutLayer] getName] "$lower to [[$params getTopLayer] getName]" \
            "[$params getNumCutRows] x [$params getNumCutCols]" $landing]
        }
        dict set vias $key $name [expr {[dict exists $vias $key $name] ? [dict get $vias $key $name] + 1 : 1}]
        continue
      }
      set shape [$box getWireShapeType]
      if {$shape ni {FOLLOWPIN STRIPE RING}} {
        continue
      }
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
      set kind [dict get {FOLLOWPIN rails STRIPE straps RING ring} $shape]
      if {$shape == "STRIPE" && [over_macro $box]} {
        set kind "macro straps"
      }
      set key [list [[$box getTechLayer] getName] $kind [expr {$horizontal ? "horizontal" : "vertical"}] $width]
      set middle [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set start [expr {$horizontal ? [$box xMin] : [$box yMin]}]
      set end [expr {$horizontal ? [$box xMax] : [$box yMax]}]
      dict lappend wires $key [list $name $middle [expr {$end - $start}] $start $end]
    }
  }
}

# Pitch and gap
# The pitch of a group is the most common distance between neighbouring wires of one net. The gap is
# the smallest space between a wire of the first net and one of the second that runs beside it.
# Straps over the west and east macro columns can lie on one track, and wires that don't overlap
# along their length are not neighbours.
proc common_step {places} {
  set places [lsort -integer -unique $places]
  set steps {}
  foreach first [lrange $places 0 end-1] second [lrange $places 1 end] {
    dict incr steps [expr {$second - $first}]
  }
  if {![dict size $steps]} {
    return {}
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
}

# Rows go from the lowest layer up, and then by the column given.
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  lappend layer_order [$layer getName]
}

proc by_layer {column a b} {
  set order [expr {[lsearch $::layer_order [lindex $a 0]] - [lsearch $::layer_order [lindex $b 0]]}]
  expr {$order ? $order : [string compare [lindex $a $column] [lindex $b $column]]}
}

set grid_rows {}
foreach key [lsort -command {by_layer 1} [dict keys $wires]] {
  lassign $key layer kind direction width
  set entries [dict get $wires $key]
  set counts {}
  set places {}
  set spans {}
  set lengths {}
  foreach entry $entries {
    lassign $entry name middle length start end
    dict incr counts $name
    dict lappend places $name $middle
    dict lappend spans $name [list $middle $start $end]
    lappend lengths $length
  }
  set step [common_step [dict get $places [lindex $rail_names 0]]]
  set gap -
  if {[dict exists $spans [lindex $rail_names 1]]} {
    set nearest {}
    foreach first [dict get $spans [lindex $rail_names 0]] {
      lassign $first first_middle first_start first_end
      foreach second [dict get $spans [lindex $rail_names 1]] {
        lassign $second second_middle second_start second_end
        if {$first_start >= $second_end || $second_start >= $first_end} {
          continue
        }
        set distance [expr {abs($first_middle - $second_middle)}]
        if {$nearest == {} || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest != {}} {
      set gap [format "%.2f" [microns [expr {$nearest - $width}]]]
    }
  }
  set lengths [lsort -integer $lengths]
  set pitch -
  if {$step != {}} {
    set pitch [format "%.2f" [microns $step]]
  }
  set row [list $layer $kind $direction [format "%.2f" [microns $width]] $pitch $gap \
    [format "%.1f" [microns [lindex $lengths [expr {[llength $lengths] / 2}]]]]]
  foreach name $rail_names {
    lappend row [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  }
  lappend grid_rows $row
}
set grid_table [rst_table [concat {Layer Wires Direction "Width (um)" "Pitch (um)" "Gap (um)" "Median length (um)"} \
  $rail_names] $grid_rows]

set via_rows {}
foreach key [lsort -command {by_layer 3} [dict keys $vias]] {
  set row $key
  foreach name $rail_names {
    lappend row [expr {[dict exists $vias $key $name] ? [dict get $vias $key $name] : 0}]
  }
  lappend via_rows $row
}
set via_table [rst_table [concat {Cut Layers Cuts "Lower landing (um)"} $rail_names] $via_rows]

# Supply taps
# The sources of the IR run, as the sign-off configuration gives them under [power].
set file [open $SIGNOFF_CONFIG]
set config [read $file]
close $file
set taps {}
foreach name $rail_names {
  set start [string first "sources.$name" $config]
  set open [string first "\[" $config $start]
  if {$start < 0 || $open < 0} {
    puts "Error: $SIGNOFF_CONFIG gives no sources.$name"
    exit 1
  }
  set depth 0
  for {set end $open} {$end < [string length $config]} {incr end} {
    set character [string index $config $end]
    if {$character == "\["} {
      incr depth
    } elseif {$character == "\]" && [incr depth -1] == 0} {
      break
    }
  }
  set value [string range $config $open $end]
  foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $value] {
    dict lappend taps $name "$layer ($x, $y)"
  }
}
set tap_rows {}
set points [tcl::mathfunc::max {*}[lmap name $rail_names {llength [dict get $taps $name]}]]
for {set point 0} {$point < $points} {incr point} {
  set row [expr {$point + 1}]
  foreach name $rail_names {
    lappend row [lindex [dict get $taps $name] $point]
  }
  lappend tap_rows $row
}
set tap_table [rst_table [concat Tap [lmap name $rail_names {string cat "$name, layer (x, y in um)"}]] $tap_rows]

# Power by group
# The groups are those of the power analysis, and leakage is a part of each.
set figures [dict get $report figures]
proc figure {name} {
  global figures
  if {![dict exists $figures $name]} {
    puts "Error: the sign-off report has no figure $name"
    exit 1
  }
  return [dict get $figures $name]
}
proc check_item {check name} {
  global report
  foreach item [dict get $report checks $check items] {
    if {[dict get $item name] == $name} {
      return [dict get $item text]
    }
  }
  puts "Error: the sign-off report has no item $check/$name"
  exit 1
}

set total [figure power_mw]
set power_rows {}
foreach {label name} {
  "Registers" sequential_power_mw
  "Combinational logic" combinational_power_mw
  "Clock trees and clock gates" clock_power_mw
  "SRAM macros (estimate)" macro_power_mw
  "Pads" pad_power_mw
} {
  set value [figure $name]
  # A block without pads shows no pad row.
  if {$value > 0.0 || $name != "pad_power_mw"} {
    lappend power_rows [list $label [format "%.2f" $value] [format "%.1f%%" [expr {100.0 * $value / $total}]]]
  }
}
lappend power_rows [list "Total" [format "%.2f" $total] "100%"]
foreach {label name} {
  "of which internal" internal_power_mw
  "of which switching" switching_power_mw
  "of which leakage" leakage_power_mw
} {
  set value [figure $name]
  lappend power_rows [list $label [format "%.3f" $value] [format "%.2f%%" [expr {100.0 * $value / $total}]]]
}
set power_table [rst_table {Group "Power (mW)" Share} $power_rows]

# Workload
set run_text [check_item power total]
if {![regexp {on the run (\S+), mode (\S+), corner (\S+)} $run_text -> workload mode corner]} {
  puts "Error: can't read the workload from '$run_text'"
  exit 1
}
set pins_text [check_item power annotated]
if {![regexp {^([\d.]+) %.* of (\d+) pins} $pins_text -> percent pins]} {
  puts "Error: can't read the annotated share from '$pins_text'"
  exit 1
}
set window_rows [list \
  [list "Workload" "testbench run ``+$workload``"] \
  [list "Mode and corner" "$mode, $corner"] \
  [list "Window" [format "%s to %s ns (%.1f us)" [grouped [expr {round([figure bench_workload_start_ns])}]] \
    [grouped [expr {round([figure bench_workload_end_ns])}]] [expr {[figure workload_ns] / 1000.0}]]] \
  [list "Energy in the window" [format "%.1f uJ" [expr {[figure workload_energy_nj] / 1000.0}]]] \
  [list "Pins annotated from the run" "$percent% of [grouped $pins]"]]
set window_table [rst_table {Figure Value} $window_rows]

# Static drop
# The drop at 1.25 times the workload is scaled from the run, not run, because a static drop is
# linear in the current.
set SCALE 1.25

proc log_value {name label} {
  global SIGNOFF_DIR
  set file [open [required_file $SIGNOFF_DIR/ir/$name.log]]
  set log [read $file]
  close $file
  if {![regexp "$label\\s*:\\s*(\\S+) V" $log -> value]} {
    puts "Error: no '$label' in $SIGNOFF_DIR/ir/$name.log"
    exit 1
  }
  return $value
}

# Percentages are of the power rail's supply.
set supply [log_value [lindex $rail_names 0] "Supply voltage"]
set drop_rows {}
foreach name $rail_names {
  set text [check_item ir drop/$name]
  if {![regexp {^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)} $text -> \
      percent bar millivolts where x y]} {
    puts "Error: can't read the drop of $name from '$text'"
    exit 1
  }
  set average [log_value $name "Average IR drop"]
  set worst [expr {$percent / 100.0 * $supply * 1000.0}]
  lappend drop_rows [list $name [format "%.2f mV, %.3f%%" $worst $percent] [format "%.2f mV" [expr {$average * 1000.0}]] \
    "``$where`` ($x, $y)" [format "%.2f mV, %.3f%%" [expr {$SCALE * $worst}] [expr {$SCALE * $percent}]] \
    [format "%.1f%%" [expr {$SCALE * $bar}]]]
}
set drop_table [rst_table [list Rail "Worst at the workload" "Mean at the workload" "Worst place (um)" \
  "Scaled to $SCALE times" "Limit at $SCALE times"] $drop_rows]

# Drop map
# The picture is drawn by scripts/ir_map.py. Its caption is written here so that it names the run.
set map_caption "$signoff_line VDD is on the left and VSS on the right, the taps are black squares and\
  the macros are outlined. The bands are in millivolts."
set map_block ".. image:: ir_drop.png\n   :width: 100%\n\n$map_caption"

write_blocks $DOC_FILE [dict create \
  grid-wires "$layout_line\n\n$grid_table" \
  grid-vias "$layout_line\n\n$via_table" \
  supply-taps "$signoff_line\n\n$tap_table" \
  power-window "$signoff_line\n\n$window_table" \
  power-groups "$signoff_line\n\n$power_table" \
  static-drop "$signoff_line\n\n$drop_table" \
  drop-map $map_block]
