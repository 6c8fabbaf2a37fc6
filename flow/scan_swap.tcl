# Scan flop swap of pdc, between the floorplan and the power grid

source flow/settings.tcl
set_thread_count $NUM_CORES

read_db $RESULTS_DIR/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_en_net
}

# Swap
# The kit's scan flops have more pins than the plain ones, so each flop is removed and a scan flop of
# the same name takes over its nets and its channel fence. Until the chains are stitched, each scan
# input takes the flop's own output, which holds the flop while scan_en is high.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $SCAN_FLOP_MAP $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $master_name]]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group != "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  if {[dict exists $connections Q]} {
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $connections Q_N]
  }
  incr swapped
}
puts "Scan swap: $swapped flops"

write_db $RESULTS_DIR/1_scan.odb
