# Spare groups and decap of pdc, placed into the free sites of the clock-treed design

source flow/settings.tcl
set_thread_count $NUM_CORES

read_db $RESULTS_DIR/4_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free sites
# Each row keeps a sorted list of its free intervals in database units, cut as cells are added.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc occupy {y from to} {
  global free
  set kept {}
  foreach interval [dict get $free $y] {
    lassign $interval left right
    if {$to <= $left || $from >= $right} {
      lappend kept $interval
      continue
    }
    if {$from > $left} {
      lappend kept [list $left $from]
    }
    if {$to < $right} {
      lappend kept [list $to $right]
    }
  }
  dict set free $y $kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $free [$box yMin]]} {
    occupy [$box yMin] [$box xMin] [$box xMax]
  }
}

# A new cell goes into the free interval nearest to the point (x, y) in database units, in a row whose
# middle lies within the window given, as cells are counted by their centres. It takes the row's own
# orientation.
proc place_near {inst x y window} {
  global free row_orient site_width row_height core
  set origin [$core xMin]
  lassign $window llx lly urx ury
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row intervals} $free {
    set middle [expr {$row + $row_height / 2}]
    if {$middle < $lly || $middle >= $ury} {
      continue
    }
    foreach interval $intervals {
      lassign $interval left right
      set left [expr {max($left, $llx)}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      set right [expr {min($right, $urx)}]
      if {$right - $left < $width} {
        continue
      }
      set at [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set at [expr {$origin + (($at - $origin) / $site_width) * $site_width}]
      set distance [expr {abs($at + $width / 2 - $x) + abs($row - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $at $row]
      }
    }
  }
  if {![llength $best]} {
    return 0
  }
  lassign $best distance at row
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $at $row
  $inst setPlacementStatus PLACED
  occupy $row $at [expr {$at + $width}]
  return 1
}

# Logic area
# Cell area is summed once in 100 um bins, by the centre of each cell. A 200 um square is four bins.
set BIN 100.0
set bin [expr {round($BIN * $dbu)}]
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict incr bins "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}

proc logic_area {llx lly urx ury} {
  global bins bin core
  set area 0.0
  for {set column [expr {($llx - [$core xMin]) / $bin}]} {[$core xMin] + $column * $bin < $urx} {incr column} {
    for {set row [expr {($lly - [$core yMin]) / $bin}]} {[$core yMin] + $row * $bin < $ury} {incr row} {
      if {[dict exists $bins "$column $row"]} {
        set area [expr {$area + [dict get $bins "$column $row"]}]
      }
    }
  }
  return $area
}

# Spare groups
# One group stands in the middle of every 200 um square that holds logic. Its inputs are tied low
# by a tie cell of its own and its outputs are left open, so an ECO can take any gate by its metal
# alone. They are kept out of repair and the router's own changes.
# Each group also holds a flip-flop, so that an ECO can add a register. Its clock, data and reset
# hang on the tie net like every other input, which holds it in reset with Q low. It is the kind with
# Q_N, so a register that resets to one needs no spare inverter. This stage runs after the clock tree
# because a do-not-touch flop stops the tree builder.
# The flop is placed first, as it needs the widest gap. The rows of a square along the projection
# macros have no 14 um gap, so a cell that finds no room in its square takes the nearest gap up to
# SPARE_REACH outside it. The 160 MHz netlist fills the rows beside the capture registers, where
# one group's flop found no gap within 10 um.
set SPARE_SQUARE 200.0
set SPARE_REACH 30.0
set SPARE_CELLS {sg13g2_dfrbp_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_2 sg13g2_mux2_1}
set square [expr {round($SPARE_SQUARE * $dbu)}]
set reach [expr {round($SPARE_REACH * $dbu)}]
set groups 0
set spares 0
set flops 0
for {set lly [$core yMin]} {$lly < [$core yMax]} {incr lly $square} {
  for {set llx [$core xMin]} {$llx < [$core xMax]} {incr llx $square} {
    set urx [expr {min($llx + $square, [$core xMax])}]
    set ury [expr {min($lly + $square, [$core yMax])}]
    if {[logic_area $llx $lly $urx $ury] == 0.0} {
      continue
    }
    set x [expr {($llx + $urx) / 2}]
    set y [expr {($lly + $ury) / 2}]
    set window [list $llx $lly $urx $ury]
    set wider [list [expr {$llx - $reach}] [expr {$lly - $reach}] [expr {$urx + $reach}] [expr {$ury + $reach}]]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${groups}_tie]
    if {![place_near $tie $x $y $window]} {
      odb::dbInst_destroy $tie
      continue
    }
    set tie_net [odb::dbNet_create $block spare_${groups}_low]
    [$tie findITerm L_LO] connect $tie_net
    $tie setDoNotTouch true
    foreach cell $SPARE_CELLS {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${groups}_[regsub {^sg13g2_} $cell {}]]
      if {![place_near $inst $x $y $window] && ![place_near $inst $x $y $wider]} {
        puts "Error: no room for [$inst getName] within $SPARE_REACH um of its square"
        exit 1
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch true
      incr spares
      if {[$master findMTerm CLK] != "NULL"} {
        incr flops
      }
    }
    $tie_net setDoNotTouch true
    incr groups
  }
}
puts "Spare groups: $groups, $spares gates, $flops of them flip-flops"

# Decap
# Every 100 um square that holds logic gets decap worth 5% of its cell area, a point over the
# specification's 4%. A square with rows but no logic yet gets one cell, because repair and the
# router's repeaters can still put a few cells there. The cells are spread over the square on a fixed
# quasi-random sequence, so a rerun puts them in the same places.
set DECAP_SQUARE 100.0
set DECAP_SHARE 0.05
set decap_cells [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set square [expr {round($DECAP_SQUARE * $dbu)}]
set decaps 0
set lowest 1.0
for {set lly [$core yMin]} {$lly < [$core yMax]} {incr lly $square} {
  for {set llx [$core xMin]} {$llx < [$core xMax]} {incr llx $square} {
    set urx [expr {min($llx + $square, [$core xMax])}]
    set ury [expr {min($lly + $square, [$core yMax])}]
    set logic [logic_area $llx $lly $urx $ury]
    set window [list $llx $lly $urx $ury]
    set added 0.0
    set tries 0
    while {($added < $DECAP_SHARE * $logic || $added == 0.0) && $tries < 400} {
      set x [expr {$llx + round(fmod(0.5 + $tries * 0.6180339887, 1.0) * ($urx - $llx))}]
      set y [expr {$lly + round(fmod(0.5 + $tries * 0.7548776662, 1.0) * ($ury - $lly))}]
      set placed 0
      foreach master $decap_cells {
        set inst [odb::dbInst_create $block $master decap_$decaps]
        if {[place_near $inst $x $y $window]} {
          set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
          incr decaps
          set placed 1
          break
        }
        odb::dbInst_destroy $inst
      }
      if {!$placed} {
        break
      }
      incr tries
    }
    if {$logic == 0.0} {
      continue
    }
    set lowest [expr {min($lowest, $added / $logic)}]
    if {$added < 0.04 * $logic} {
      puts [format "Decap short in the square at (%.0f, %.0f) um: %.1f of %.1f um2" [expr {double($llx) / $dbu}] \
        [expr {double($lly) / $dbu}] [expr {$added / $dbu / $dbu}] [expr {0.04 * $logic / $dbu / $dbu}]]
    }
  }
}
puts [format "Decap: %d cells, at least %.1f%% of the cell area in every square" $decaps [expr {100.0 * $lowest}]]

# Decap filler
# The free sites take decap in place of plain fill cells, because the kit's deck asks 35% Activ over
# the outline and a decap cell carries 42% where a fill cell carries 29%. A square that holds logic
# keeps a gap of ten sites after every four cells, so the buffers that repair and the ECO add later
# still find room near their nets. What stays free gets fill cells at the end of the flow.
set FILLER_RUN 4
set FILLER_GAP 10
set filler_cell [$db findMaster sg13g2_decap_8]
set filler_last [$db findMaster sg13g2_decap_4]
set fillers 0
dict for {row intervals} $free {
  foreach interval $intervals {
    lassign $interval left right
    set x [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set run 0
    while {1} {
      set column [expr {($x - [$core xMin]) / $bin}]
      set square [expr {($row + $row_height / 2 - [$core yMin]) / $bin}]
      set with_logic [dict exists $bins "$column $square"]
      if {$with_logic && $run == $FILLER_RUN} {
        set x [expr {$x + $FILLER_GAP * $site_width}]
        set run 0
        continue
      }
      set master $filler_cell
      if {$x + [$master getWidth] > $right} {
        set master $filler_last
        if {$x + [$master getWidth] > $right} {
          break
        }
      }
      set inst [odb::dbInst_create $block $master decap_fill_$fillers]
      $inst setOrient [dict get $row_orient $row]
      $inst setLocation $x $row
      $inst setPlacementStatus PLACED
      incr fillers
      incr run
      set x [expr {$x + [$master getWidth]}]
    }
  }
}
puts "Decap filler: $fillers cells"

# Supplies
add_global_connection -net $PWR_NET -pin_pattern {^VDD$} -power
add_global_connection -net $GND_NET -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
write_db $RESULTS_DIR/4_2_decap.odb
