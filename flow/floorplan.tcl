# Floorplan of pdc

source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $LIB_FILES {
  read_liberty $lib
}
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set die_urx $DIE_WIDTH
set die_ury $DIE_HEIGHT
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$die_urx - $CORE_MARGIN_X}] [expr {$die_ury - $CORE_MARGIN_Y}]]

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_urx - $core_llx) / ($core_ury - $core_lly)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro pairs by memory index
# Each store builds its pairs in a generate loop. A macro's path holds the pair number, and the name
# of its wrapper tells which bank or map it serves (u_low or u_map0 for bank or map 0, which holds
# P0 to P3 and M0 to M2, and u_high or u_map1 for bank or map 1).
proc macro_pairs {master_name} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {pair\W*(\d+)\W+u_(\w+?)\W+u_macro$} $name -> pair wrapper]} {
      error "no pair in macro path $name"
    }
    if {[regexp {(0|low)$} $wrapper]} {
      dict set pairs $pair 0 $name
    } elseif {[regexp {(1|high)$} $wrapper]} {
      dict set pairs $pair 1 $name
    } else {
      error "no bank or map in macro path $name"
    }
  }
  set ordered {}
  foreach pair [lsort -integer [dict keys $pairs]] {
    lappend ordered [list [dict get $pairs $pair 0] [dict get $pairs $pair 1]]
  }
  return $ordered
}
set projection_pairs [macro_pairs RM_IHPSG13_1P_256x48_c2_bm_bist]
set map_pairs [macro_pairs RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $projection_pairs] != 4 || [llength $map_pairs] != 3} {
  error "expected 4 projection and 3 map pairs, found [llength $projection_pairs] and [llength $map_pairs]"
}

# Pair placement
# A pair's lower macro is mirrored so that both pin edges face the channel between them. The pairs of
# one column abut back to back.
set projection_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set map_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set macro_height [expr {double([$projection_master getHeight]) / $dbu}]
set projection_width [expr {double([$projection_master getWidth]) / $dbu}]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set projection_channel [dict get $MACRO_PLACE_CHANNEL [$projection_master getName]]
set map_channel [dict get $MACRO_PLACE_CHANNEL [$map_master getName]]
set projection_pair_height [expr {2 * $macro_height + $projection_channel}]
set map_pair_height [expr {2 * $macro_height + $map_channel}]
set channels {}

proc place_pair {lower upper x y channel} {
  global macro_height
  place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
  set upper_y [expr {$y + $macro_height + $channel}]
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
}

# West column: P0/P4 and P1/P5 north of the band, P2/P6 and P3/P7 south of it.
set pair_height $projection_pair_height
set band_lly [expr {$core_lly + 2 * $pair_height}]
set band_ury [expr {$core_ury - 2 * $pair_height}]
set band_rows [expr {$band_ury - $band_lly - 2 * $MACRO_PLACE_HALO}]
if {$band_rows < $PROJECTION_BAND_MIN} {
  error [format "band between projection pairs has %.1f um of rows, below %.1f um" $band_rows $PROJECTION_BAND_MIN]
}
set west_pair_y [list [expr {$core_ury - $pair_height}] $band_ury [expr {$core_lly + $pair_height}] $core_lly]
set west_urx [expr {$core_llx + $projection_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [lindex $west_pair_y $pair]
  place_pair {*}[lindex $projection_pairs $pair] $core_llx $y $projection_channel
  set channel_lly [expr {$y + $macro_height}]
  lappend channels [list $core_llx $channel_lly $west_urx [expr {$channel_lly + $projection_channel}] east \
    [lindex $projection_pairs $pair]]
}

# East column: M0/M3, M1/M4 and M2/M5 from the north-east corner down.
set east_llx [expr {$core_urx - $map_width}]
for {set pair 0} {$pair < 3} {incr pair} {
  set y [expr {$core_ury - ($pair + 1) * $map_pair_height}]
  place_pair {*}[lindex $map_pairs $pair] $east_llx $y $map_channel
  set channel_lly [expr {$y + $macro_height}]
  lappend channels [list $east_llx $channel_lly $core_urx [expr {$channel_lly + $map_channel}] west \
    [lindex $map_pairs $pair]]
}
set map_column_lly [expr {$core_ury - 3 * $map_pair_height}]

# Halos
# Every macro gets the same halo on all four sides. On an edge where two pairs abut, or on the core
# boundary, the halo covers no rows and costs nothing.
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
foreach name [concat {*}$projection_pairs {*}$map_pairs] {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# Channel logic
# Each pair's own logic is fenced into its channel for global placement. The placer counts a wire
# across a macro as short, although no layer below Metal5 crosses one, so without the fence it pulls
# a pair's logic into the next channel and fills the channels with other logic, whose wires then
# crowd the open ends. A pair's logic is the cells with the pair in their path (collar, wrappers,
# capture registers) and, found in two passes, the store's other cells that connect to that pair
# alone. Logic shared by several pairs stays outside the channels.
proc pair_of_cells {} {
  set block [ord::get_db_block]
  set owner {}
  foreach inst [$block getInsts] {
    if {[regexp {^(u_(proj|map)_store/(g_)?pair\W*\d+\W+)} [$inst getName] -> prefix]} {
      dict set owner [$inst getName] $prefix
    }
  }
  for {set round 0} {$round < 2} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $owner $name] || ![regexp {^u_(proj|map)_store/} $name]} {
        continue
      }
      set pairs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $owner $other_name]} {
            dict set pairs [dict get $owner $other_name] 1
          }
        }
      }
      if {[dict size $pairs] == 1} {
        dict set found $name [lindex [dict keys $pairs] 0]
      }
    }
    set owner [dict merge $owner $found]
  }
  return $owner
}
set owner [pair_of_cells]

# Channels
# The fences end after global placement, so repair and hold buffers can still go into the channels.
# The open end of each channel stays free of cells under a soft blockage.
cut_rows
set fences {}
foreach channel $channels {
  lassign $channel llx lly urx ury open_side pair_macros
  if {$open_side == "east"} {
    set mouth [list [expr {$urx - $CHANNEL_MOUTH}] $lly $urx $ury]
    set urx [expr {$urx - $CHANNEL_MOUTH}]
  } else {
    set mouth [list $llx $lly [expr {$llx + $CHANNEL_MOUTH}] $ury]
    set llx [expr {$llx + $CHANNEL_MOUTH}]
  }
  create_blockage -region $mouth -soft

  regexp {^(.*pair\W*\d+\W+)} [lindex $pair_macros 0] -> prefix
  set name [string trim [regsub -all {\W+} $prefix _] _]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  dict set fences $prefix [odb::dbGroup_create $region $name]
}
dict for {name prefix} $owner {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isBlock]} {
    [dict get $fences $prefix] addInst $inst
  }
}
dict for {prefix group} $fences {
  puts "Fence [$group getName]: [llength [$group getInsts]] cells"
}

# Pins
source flow/pins.tcl

write_db $RESULTS_DIR/1_floorplan.odb
write_def $RESULTS_DIR/1_floorplan.def
