# Filler cells, metal fill and the final views of pdc

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib [concat $SLOW_LIB_FILES $FAST_LIB_FILES] {
  read_liberty $lib
}
read_db $RESULTS_DIR/5_eco.odb

# Filler cells
# Decap is already placed where it is needed, so the gaps left take plain fill cells only. The kit's
# decap cells next to some cells break its Metal1 spacing rule when used as filler.
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Metal fill
# Fill shapes go into the database as FILL, so the DEF and the GDS streamed from it carry the same
# shapes and the density windows can be judged on either. Metal2 fill keeps 0.6 um from wires, as
# from other fill: with 1 um, the 160 MHz layout's window around (800, 800) um held 23.8% of Metal2
# and fill against the 25% that the density deck asks. Metal3 fill does the same: on the compact
# outline the macros take a larger share of the die, and with 1 um Metal3 covered 34.76% of it
# against the deck's global 35%.
set FILL_RULES flow/fill.json
density_fill -rules $FILL_RULES

# TopMetal2 corridors
# TopMetal2 is the chip's, and its supply straps cross the block over the two rows of taps. No block
# fill stays in a band of 60 um centred on each row, at a quarter and three quarters of the die
# height. The rest of TopMetal2 keeps its fill, which the deck's 25% minimum asks of the block.
set TM2_CORRIDOR 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corridors {}
foreach share {0.25 0.75} {
  set middle [expr {[$die yMin] + $share * [$die dy]}]
  lappend corridors [list [expr {round($middle - $TM2_CORRIDOR * $dbu / 2)}] [expr {round($middle + $TM2_CORRIDOR * $dbu / 2)}]]
}
set cleared 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] != "TopMetal2"} {
    continue
  }
  set rect [$fill getRect]
  foreach corridor $corridors {
    lassign $corridor bottom top
    if {[$rect yMax] > $bottom && [$rect yMin] < $top} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
puts [format "TopMetal2 corridors: %s um, %d fill shapes cleared" \
  [join [lmap corridor $corridors {format "%.2f-%.2f" {*}[lmap y $corridor {expr {double($y) / $dbu}}]}] ", "] $cleared]

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# Timing with the fill
source $PLATFORM_DIR/setRC.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_modes
define_scenes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef
read_spef $RESULTS_DIR/6_final.spef
report_scenes "of the final layout"
puts "Slew misses [sta::max_slew_violation_count], fanout misses [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $RESULTS_DIR/6_final_electrical.rpt

# Supply taps
# The chip feeds each rail through six TopMetal2 taps in a 3 x 2 array. Each tap lands on the rail's
# TopMetal1 strap nearest to a sixth, a half and five sixths of the width, at a quarter and three
# quarters of the height. The points are printed for the sign-off configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net_name [list $PWR_NET $GND_NET] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set taps {}
  foreach y_share {0.25 0.75} {
    foreach x_share {0.1667 0.5 0.8333} {
      set x [expr {[$die xMin] + $x_share * [$die dx]}]
      set y [expr {round([$die yMin] + $y_share * [$die dy])}]
      set nearest {}
      foreach strap $straps {
        lassign $strap center bottom top
        if {$y < $bottom || $y > $top} {
          continue
        }
        if {$nearest == {} || abs($center - $x) < abs([lindex $nearest 0] - $x)} {
          set nearest $strap
        }
      }
      lappend taps [format {["TopMetal1", %.2f, %.2f]} [expr {double([lindex $nearest 0]) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "Supply taps of $net_name: \[[join $taps {, }]\]"
}
