# Spare-cell and decap tables of doc/spares_decap.rst, from a routed layout of pdc

source flow/settings.tcl
source scripts/doc_tables.tcl
set_thread_count $NUM_CORES

set RUN_NAME [run_setting RUN_NAME]
set RUN_COMMIT [run_setting RUN_COMMIT]
set LAYOUT_DIR [setting_from_env LAYOUT_DIR build/pnr]
set LAYOUT_DEF [required_file [setting_from_env LAYOUT_DEF $LAYOUT_DIR/final.def]]
set DOC_FILE [setting_from_env DOC_FILE doc/spares_decap.rst]
set source_line "Run $RUN_NAME, layout of commit $RUN_COMMIT."

# A layout after a metal-only ECO gets spare tables of its own, with this prefix on their names and a
# table of the spares that the ECO used. Its decap is 1.0's and is not tabled again.
set BLOCK_PREFIX [setting_from_env DOC_BLOCK_PREFIX ""]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $LAYOUT_DEF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Squares
# As in the target check, squares count from the core's lower left corner and a cell belongs to the
# square that holds its centre.
set DECAP_SQUARE 100.0
set SPARE_SQUARE 200.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc square_of {size x y} {
  global core dbu
  set side [expr {round($size * $dbu)}]
  return [list [expr {($x - [$core xMin]) / $side}] [expr {($y - [$core yMin]) / $side}]]
}

proc square_corner {key size} {
  global core
  lassign $key column row
  return [format "(%.0f, %.0f)" [expr {[microns [$core xMin]] + $column * $size}] \
    [expr {[microns [$core yMin]] + $row * $size}]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc add_area {table_name key value} {
  upvar $table_name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

# Cells by kind
# Decap and fill are both spacers in the kit's LEF, so decap is told by its name. Every decap cell
# counts, whichever stage placed it.
set cells {}
set decap_small {}
set decap_masters {}
set decap_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || ![$inst isPlaced]} {
    continue
  }
  if {$type == "CORE_SPACER"} {
    if {[string match *decap* [$master getName]]} {
      dict incr decap_masters [$master getName]
      add_area decap_small [square_of $DECAP_SQUARE {*}[centre $inst]] [area $inst]
      set decap_total [expr {$decap_total + [area $inst]}]
    }
    continue
  }
  lappend cells $inst
}

# Spare groups
# A spare is a gate whose outputs drive nothing and whose inputs hang on a tie cell, which names its
# group, as the target check finds them.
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
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie [[$iterm getInst] getMaster]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set groups {}
set spare_names {}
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
  set tie NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $tie == "NULL"} {
      set tie [tie_driver [$iterm getNet]]
    }
  }
  if {$tie == "NULL"} {
    continue
  }
  dict lappend groups [$tie getName] $inst
  dict set spare_names [$inst getName] 1
  dict set spare_names [$tie getName] 1
}

# Logic area
set logic_small {}
set logic_large {}
set logic_total 0.0
foreach inst $cells {
  if {[dict exists $spare_names [$inst getName]]} {
    continue
  }
  add_area logic_small [square_of $DECAP_SQUARE {*}[centre $inst]] [area $inst]
  add_area logic_large [square_of $SPARE_SQUARE {*}[centre $inst]] [area $inst]
  set logic_total [expr {$logic_total + [area $inst]}]
}

# Usual set
# The cells that most groups hold, which the cell table lists
set common {}
dict for {tie gates} $groups {
  dict incr common [join [lsort [lmap gate $gates {[$gate getMaster] getName}]] ", "]
}
set common_set [lindex [lsort -stride 2 -index 1 -integer -decreasing $common] 0]

# Group table
# Groups are listed from the south-west corner, row by row of 200 um squares. The flip-flop of each
# group is named with its centre, since an ECO that adds a register starts from it.
set ordered {}
dict for {tie gates} $groups {
  set x 0
  set y 0
  foreach gate $gates {
    lassign [centre $gate] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  set key [square_of $SPARE_SQUARE $x $y]
  lappend ordered [list [lindex $key 1] [lindex $key 0] $tie $x $y $gates]
}
set group_rows {}
set covered {}
set differ 0
set flopless 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  lassign $entry row column tie x y gates
  set inputs 0
  foreach iterm [[$block findInst $tie] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      incr inputs [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set kinds [join [lsort [lmap gate $gates {[$gate getMaster] getName}]] ", "]
  if {$kinds != $common_set} {
    set cell_list $kinds
    incr differ
  } else {
    set cell_list [llength $gates]
  }
  set group_flops [lmap gate $gates {expr {[is_flop [$gate getMaster]] ? $gate : [continue]}}]
  set flop_names [join [lmap flop $group_flops {$flop getName}] ", "]
  set flop_places [join [lmap flop $group_flops {
    lassign [centre $flop] flop_x flop_y
    format "(%.1f, %.1f)" [microns $flop_x] [microns $flop_y]
  }] ", "]
  if {![llength $group_flops]} {
    set flop_names none
    incr flopless
  }
  dict set covered [list $column $row] 1
  lappend group_rows [list $tie [format "(%.1f, %.1f)" [microns $x] [microns $y]] \
    [square_corner [list $column $row] $SPARE_SQUARE] $cell_list $inputs $flop_names $flop_places]
}
set group_note [expr {$differ ? "The cells of $differ groups differ from the usual set and are listed." : \
  "Every group holds one of each cell of the usual set."}]
set group_table [rst_table {"Tie cell" "Centre (um)" "200 um square" Gates "Inputs tied" "Flip-flop" \
  "Flip-flop centre (um)"} $group_rows]

# Cells of a group
set usual_rows {}
foreach name [split $common_set ,] {
  set name [string trim $name]
  set master [[ord::get_db] findMaster $name]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
      incr inputs
    }
  }
  set count 0
  dict for {tie gates} $groups {
    foreach gate $gates {
      if {[[$gate getMaster] getName] == $name} {
        incr count
      }
    }
  }
  lappend usual_rows [list "``$name``" $inputs [format "%.2f" [expr {double([$master getWidth]) / $dbu}]] $count]
}
set usual_table [rst_table {Cell Inputs "Width (um)" "In the layout"} $usual_rows]

# Spare summary
set spare_count [expr {[dict size $spare_names] - [dict size $groups]}]
set bare 0
dict for {key logic} $logic_large {
  if {![dict exists $covered $key]} {
    incr bare
  }
}
set tie_masters {}
set spare_flops 0
dict for {tie gates} $groups {
  dict incr tie_masters [[[$block findInst $tie] getMaster] getName]
  foreach gate $gates {
    incr spare_flops [is_flop [$gate getMaster]]
  }
}
set spare_rows [list \
  [list "Spare groups" [dict size $groups]] \
  [list "Spare gates" $spare_count] \
  [list "Of these, flip-flops" $spare_flops] \
  [list "Groups without a flip-flop" $flopless] \
  [list "Tie cells of the groups" [join [lmap {name count} $tie_masters {string cat "$count ``$name``"}] ", "]] \
  [list "Standard cells (no decap or fill)" [grouped [llength $cells]]] \
  [list "Share of spare gates" [format "%.2f%%" [expr {100.0 * $spare_count / max(1, [llength $cells])}]]] \
  [list "200 um squares that hold logic" [dict size $logic_large]] \
  [list "Of these, without a group" $bare]]
set spare_table [rst_table {Figure Value} $spare_rows]

# Decap by square
set shares {}
dict for {key logic} $logic_small {
  set decap [expr {[dict exists $decap_small $key] ? [dict get $decap_small $key] : 0.0}]
  lappend shares [list [expr {100.0 * $decap / $logic}] $key $decap $logic]
}
set shares [lsort -real -index 0 $shares]
set count [llength $shares]
if {$count == 0} {
  puts "Error: no square of $DECAP_SQUARE um holds logic"
  exit 1
}
proc share_at {shares fraction} {
  return [lindex $shares [expr {int(round($fraction * ([llength $shares] - 1)))}] 0]
}
lassign [lindex $shares 0] lowest lowest_key lowest_decap lowest_logic
lassign [lindex $shares end] highest highest_key
set without_logic 0
dict for {key decap} $decap_small {
  if {![dict exists $logic_small $key]} {
    incr without_logic
  }
}
set decap_rows [list \
  [list "Decap cells" [join [lmap {name number} $decap_masters {string cat "[grouped $number] ``$name``"}] ", "]] \
  [list "Decap area" "[grouped [expr {round($decap_total)}]] um2"] \
  [list "Logic area" "[grouped [expr {round($logic_total)}]] um2"] \
  [list "Decap over logic, whole core" [format "%.2f%%" [expr {100.0 * $decap_total / $logic_total}]]] \
  [list "100 um squares that hold logic" $count] \
  [list "Lowest square" [format "%.2f%% at %s um, %s um2 of decap on %s um2 of logic" $lowest \
    [square_corner $lowest_key $DECAP_SQUARE] [grouped [expr {round($lowest_decap)}]] [grouped [expr {round($lowest_logic)}]]]] \
  [list "Tenth percentile, median, ninetieth" [format "%.2f%%, %.2f%%, %.2f%%" [share_at $shares 0.1] \
    [share_at $shares 0.5] [share_at $shares 0.9]]] \
  [list "Highest square" [format "%.2f%% at %s um" $highest [square_corner $highest_key $DECAP_SQUARE]]] \
  [list "Squares with decap but no logic" $without_logic]]
set decap_table [rst_table {Figure Value} $decap_rows]

# Spread of the shares
# The lowest bands hold the specification's 4% and the 5% that the flow aims at. The decap filler
# takes most free sites, so a square with little logic reaches several hundred percent, and the
# upper bands go that far.
set BANDS {0 4 5 10 20 50 100 200 1000}
set band_rows {}
foreach low $BANDS high [concat [lrange $BANDS 1 end] [list {}]] {
  set logic_areas {}
  foreach entry $shares {
    set share [lindex $entry 0]
    if {$share >= $low && ($high == {} || $share < $high)} {
      lappend logic_areas [lindex $entry 3]
    }
  }
  set median -
  if {[llength $logic_areas]} {
    set median [grouped [expr {round([lindex [lsort -real $logic_areas] [expr {[llength $logic_areas] / 2}]])}]]
  }
  set label [expr {$high == {} ? "$low% or more" : "$low% to under $high%"}]
  lappend band_rows [list $label [llength $logic_areas] $median]
}
set spread_table [rst_table {"Decap over logic" Squares "Median logic area (um2)"} $band_rows]

# Spares in use
# A gate of a group (named spare_N_ by the flow) whose output now drives a net, and a group's tie cell
# whose net now reaches a pin of the design, serve a fix.
proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc pin_list {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] == $skip
        || ([regexp {^spare_\d+_} [$inst getName]] && ![drives_net $inst])} {
      continue
    }
    lappend pins "``[$inst getName]/[[$iterm getMTerm] getName]``"
  }
  return $pins
}
set used_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^(spare_\d+)_} [$inst getName]]} {
    continue
  }
  regexp {^(spare_\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    set pins [pin_list $net [$inst getName]]
    if {[llength $pins]} {
      set inputs [lmap input [$inst getITerms] {
        expr {[$input isInputSignal] && [$input getNet] != "NULL" ? "[[$input getMTerm] getName] on ``[[$input getNet] getName]``" : [continue]}
      }]
      lappend used_rows [list $group "``[[$inst getMaster] getName]``" "``[$net getName]``" [join $pins ", "] \
        [expr {[is_tie [$inst getMaster]] ? "-" : [join $inputs ", "]}]]
    }
  }
}
set used_table [rst_table {Group Gate "Net it drives" "Pins on that net" Inputs} \
  [expr {[llength $used_rows] ? $used_rows : [list [list - - - "none in use" -]]}]]

if {$BLOCK_PREFIX == ""} {
  write_blocks $DOC_FILE [dict create \
    spare-summary "$source_line\n\n$spare_table" \
    spare-cells "$source_line\n\n$usual_table" \
    spare-groups "$source_line $group_note\n\n$group_table" \
    decap-summary "$source_line\n\n$decap_table" \
    decap-spread "$source_line\n\n$spread_table"]
} else {
  write_blocks $DOC_FILE [dict create \
    ${BLOCK_PREFIX}spare-used "$source_line\n\n$used_table" \
    ${BLOCK_PREFIX}spare-summary "$source_line\n\n$spare_table" \
    ${BLOCK_PREFIX}spare-groups "$source_line $group_note\n\n$group_table"]
}
