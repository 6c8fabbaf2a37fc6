# Scan chains of pdc, stitched by location on the placed design

source flow/settings.tcl
set_thread_count $NUM_CORES

foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/3_place.odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a register
# The clock pin is traced back through clock gates, buffers and inverters to the port that drives it.
# The result is the port name and whether the register takes the falling edge.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set falling 0
  while {1} {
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
      error "clock of [$inst getName] has no driver"
    }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] != "NULL"} {
      set next [$driver findITerm CLK]
    } elseif {[$master findMTerm A] != "NULL"} {
      set next [$driver findITerm A]
      if {[string match *inv* [$master getName]]} {
        set falling [expr {!$falling}]
      }
    } else {
      error "clock of [$inst getName] passes [$master getName]"
    }
    set net [$next getNet]
  }
}

# Scan flops by clock
set scan_flops {clk {} hclk {} tck {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL"} {
    continue
  }
  lassign [clock_source $inst] clock falling
  if {![dict exists $scan_flops $clock]} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend scan_flops $clock [list $inst $x $y $falling]
}

# Serpentine order
# A chain's flops are cut into an even number of horizontal stripes of equal count, which are walked
# west to east and back, so that both ends of the chain lie near the west edge and its scan pins.
set STRIPE_HEIGHT 45.0
proc serpentine {flops} {
  global STRIPE_HEIGHT dbu
  set by_y [lsort -integer -index 2 $flops]
  set span [expr {double([lindex $by_y end 2] - [lindex $by_y 0 2]) / $dbu}]
  set stripes [expr {max(2, 2 * round($span / $STRIPE_HEIGHT / 2))}]
  set stripes [expr {min($stripes, 2 * (max(1, [llength $flops] / 2)))}]
  set count [llength $by_y]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set row [lsort -integer -index 1 [lrange $by_y $first $last]]
    if {$stripe % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Ends of a chain
# Falling-edge flops shift first, straight after scan_in, so the chain needs no lockup latch and
# each flop still holds one bit of the pattern. At the end of a chain such a flop would take its
# neighbour's bit in the same cycle, and the chain would shift one cycle short.
# A synchronizer's first stage never ends a chain, because its output would then leave the block.
proc finish_chain {order} {
  set rising {}
  set falling {}
  foreach flop $order {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat $falling $rising]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {/meta\W} [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  set flop [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $flop]]
}

# Chains
# The core flops are cut by height into six bands of equal count, one chain each, numbered from the
# north. hclk and tck have one chain each.
set CORE_CHAINS 6
set core_flops [lsort -integer -decreasing -index 2 [dict get $scan_flops clk]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $CORE_CHAINS} {incr chain} {
  set first [expr {$chain * $core_count / $CORE_CHAINS}]
  set last [expr {($chain + 1) * $core_count / $CORE_CHAINS - 1}]
  lappend chains [list $chain clk [finish_chain [serpentine [lrange $core_flops $first $last]]]]
}
lappend chains [list 6 hclk [finish_chain [serpentine [dict get $scan_flops hclk]]]]
lappend chains [list 7 tck [finish_chain [serpentine [dict get $scan_flops tck]]]]

# Scan outputs
# Synthesis ties every scan output low, so the tie and any buffer behind it are removed first.
proc clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] != "NULL" && ![$pin isSpecial]} {
        if {[$pin isInputSignal]} {
          lappend inputs [$pin getNet]
        }
        $pin disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } elseif {[llength [$input getBTerms]] == 0} {
        set loads 0
        foreach pin [$input getITerms] {
          if {![$pin isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          clear_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Stitching
set chain_file [open $RESULTS_DIR/chains.txt w]
foreach entry $chains {
  lassign $entry chain clock order
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $chain_file [format "%d %d %s %s" $chain $position [$inst getName] $clock]
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  clear_driver $tied
  $scan_out disconnect
  odb::dbNet_destroy $tied
  $scan_out connect $previous
  puts [format "Scan chain %d (%s): %d flops, first %s, last %s" $chain $clock [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_file

# Balance of the core chains
set lengths {}
foreach entry [lrange $chains 0 [expr {$CORE_CHAINS - 1}]] {
  lappend lengths [llength [lindex $entry 2]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Core chains: %d to %d flops, %.1f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

# Port buffers
# Every port that switches meets a buffer first, the scan ports included now that they are wired.
# Repair leaves the ports under case analysis alone, so scan_en and test_mode get theirs by hand,
# ahead of the scan enable tree.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Test control trees
# scan_en and test_mode reach their loads through trees of our own, built by location: the loads are
# cut along the longer side of their spread into at most eight groups, each group again, until a group
# holds eight loads or fewer, so no buffer drives more than eight pins (the Liberty's fanout limit)
# and every wire stays within its own region. Each buffer stands at the load nearest to its group's
# centre, so that legalisation keeps it inside a channel where its loads are. The drive grows with the
# span of a buffer's loads. Left to repair, these nets took 1,131 buffers strung along the nets and
# crowded the channel ends.
set TREE_FANOUT 8
set tree_buffers 0

proc tree_driver {span} {
  if {$span < 150.0} {
    return sg13g2_buf_2
  } elseif {$span < 400.0} {
    return sg13g2_buf_4
  } elseif {$span < 1000.0} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

proc split_loads {loads parts} {
  if {$parts == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat [split_loads [lrange $sorted 0 $first_count-1] $first_parts] \
    [split_loads [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}

# A load is {iterm x y} in database units. The result is the input pin of the new buffer, as a load
# of the level above.
proc tree_node {loads prefix} {
  global TREE_FANOUT tree_buffers block dbu
  set count [llength $loads]
  if {$count > $TREE_FANOUT} {
    set levels [expr {int(ceil(log($count) / log($TREE_FANOUT) - 1e-9))}]
    set group [expr {int(pow($TREE_FANOUT, $levels - 1))}]
    set parts [expr {min($TREE_FANOUT, int(ceil(double($count) / $group)))}]
    set loads [lmap part [split_loads $loads $parts] {tree_node $part $prefix}]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set center_x [expr {($x_min + $x_max) / 2}]
  set center_y [expr {($y_min + $y_max) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap load $loads {
    list [expr {abs([lindex $load 1] - $center_x) + abs([lindex $load 2] - $center_y)}] {*}[lrange $load 1 2]
  }]] 0]
  set span [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]

  set master [[ord::get_db] findMaster [tree_driver $span]]
  set inst [odb::dbInst_create $block $master ${prefix}_tree_$tree_buffers]
  set net [odb::dbNet_create $block ${prefix}_tree_net_$tree_buffers]
  incr tree_buffers
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  set input [$inst findITerm A]
  return [list $input [lindex $nearest 1] [lindex $nearest 2]]
}

# Loads of a net, through the buffers and inverters that placement repair put there, which are
# removed. Each load comes with its polarity, 1 behind an odd number of inverters.
proc tree_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      set output [[$inst findITerm [expr {$kind == "buf" ? "X" : "Y"}]] getNet]
      lappend loads {*}[tree_loads $output [expr {$kind == "buf" ? $polarity : !$polarity}]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    set box [$inst getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $polarity]
  }
  return $loads
}

# Loads of the inverted signal hang on a tree of their own behind one inverter at the root.
proc build_tree {port} {
  global block tree_buffers
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set net [[$port_buffer findITerm X] getNet]
  set loads [tree_loads $net 0]
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set before $tree_buffers
  foreach polarity {0 1} {
    set group [lmap load $loads {expr {[lindex $load 3] == $polarity ? [lrange $load 0 2] : [continue]}}]
    if {![llength $group]} {
      continue
    }
    set root [tree_node $group $port]
    if {$polarity} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${port}_tree_inverter]
      set inverted [odb::dbNet_create $block ${port}_tree_inverted]
      $inverter setLocation {*}[lrange $root 1 2]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      [lindex $root 0] connect $inverted
    } else {
      [lindex $root 0] connect $net
    }
    puts [format "%s tree: %d loads%s" $port [llength $group] [expr {$polarity ? " of the inverted signal" : ""}]]
  }
  puts [format "%s tree: %d buffers" $port [expr {$tree_buffers - $before}]]
}

build_tree scan_en
build_tree test_mode

# Repair
# Repair leaves nets under case analysis alone, so the case analysis of the test ports is lifted for
# this session. It then mends only what the trees left over limits, and the nets that stitching made
# long.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts "Slew misses before repair [sta::max_slew_violation_count], load misses [sta::max_capacitance_violation_count]"
repair_design

proc widest_fanout {net} {
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "A"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set widest [expr {max($widest, [widest_fanout [$output getNet]])}]
        }
      }
    }
  }
  return [expr {max($widest, $loads)}]
}
set scan_enable_fanout [widest_fanout [[$block findBTerm scan_en] getNet]]
puts "Scan enable tree: widest fanout $scan_enable_fanout"

detailed_placement
check_placement -verbose

write_db $RESULTS_DIR/4_1_stitch.odb

if {$scan_enable_fanout > 8} {
  error "scan_en drives $scan_enable_fanout loads from one buffer"
}
if {$longest > 1.2 * $shortest} {
  error "core chains differ by more than 20%"
}
