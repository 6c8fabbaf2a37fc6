# Power grid of pdc

source flow/settings.tcl
set_thread_count $NUM_CORES

read_db $RESULTS_DIR/1_scan.odb

# Supply connections
add_global_connection -net $PWR_NET -pin_pattern {^VDD$} -power
add_global_connection -net $PWR_NET -pin_pattern {^VDD!$}
add_global_connection -net $PWR_NET -pin_pattern {^VDDARRAY!$}
add_global_connection -net $GND_NET -pin_pattern {^VSS$} -ground
add_global_connection -net $GND_NET -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $PWR_NET -ground $GND_NET

# Standard-cell grid
# TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 taps land. The rails reach
# TopMetal1 through via stacks, so each Metal5 strap lies in the gap between two rails, a row from the
# other net's strap. A strap over a rail, or one wider than 1.2 um, leaves rails without a stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 75.6 -offset 20.2 -starts_with POWER
# The TopMetal1 pairs are set so that one lies on the projection column's east edge, over the last
# 2 um of the macros and the halo. A strap's via stacks take 14 of a gcell's 24 vertical tracks where
# they meet the rails, and with the pitch started at 30 um one pair fell 38 um east of the column,
# where the wires from the channels' mouths turn towards the band, and overflowed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_urx 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set west_urx [expr {max($west_urx, [[$inst getBBox] xMax])}]
  }
}
set strap_pitch 75.6
set core_llx [[$block getCoreArea] xMin]
set strap_offset [expr {fmod(double($west_urx - $core_llx) / $dbu - 2.0, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset
# Two cuts a level in each stack from the rails: a stack as wide as the strap took 14 of a gcell's
# 24 vertical tracks along every strap, where the router overflowed in the compact outline.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# The macros bring their supplies up as Metal4 columns over their full height. Metal5 straps cross
# every column and meet the TopMetal1 straps above.
# The grid's halo is 0.5 um short of the macros' placement halo above and below them. With the full
# halo, four rails beside the projection macros had no via stack over the macro column, because a
# stack's landings reach 0.41 um past the rail into the halo. The stacks stay more than 9.5 um from
# the macros, whose obstructions are on Metal1 to Metal4.
set grid_halo_y [expr {$MACRO_PLACE_HALO - 0.5}]
define_pdn_grid -name macros -macro -cells $MACROS -voltage_domains CORE \
  -halo [list $MACRO_PLACE_HALO $grid_halo_y $MACRO_PLACE_HALO $grid_halo_y]
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -spacing 2.0 -pitch 28.0 -offset 8.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net $PWR_NET -floorplanning
check_power_grid -net $GND_NET -floorplanning

write_db $RESULTS_DIR/2_pdn.odb
