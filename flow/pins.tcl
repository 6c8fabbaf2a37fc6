# Pin sides of pdc, sourced by the floorplan after the macros are placed

# Passing bus
# pass_in enters on the north edge and pass_out leaves on the south edge, bit for bit above each
# other, so both pipeline stages sit on straight north-south wires through the middle column.
set middle_llx [expr {$west_urx + $MACRO_PLACE_HALO + $CHANNEL_MOUTH}]
set middle_urx [expr {$east_llx - $MACRO_PLACE_HALO - $CHANNEL_MOUTH}]
set pass_width [llength [get_ports pass_in*]]
set pass_pitch [expr {floor(($middle_urx - $middle_llx) / $pass_width / $TRACK_PITCH_X) * $TRACK_PITCH_X}]
set pass_llx [expr {($middle_llx + $middle_urx - ($pass_width - 1) * $pass_pitch) / 2}]
set pass_llx [expr {round($pass_llx / $TRACK_PITCH_X) * $TRACK_PITCH_X}]
set pin_size {0.3 1.0}
set north_y [expr {$die_ury - [lindex $pin_size 1] / 2}]
set south_y [expr {[lindex $pin_size 1] / 2}]
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set x [expr {$pass_llx + $bit * $pass_pitch}]
  place_pin -pin_name "pass_in\[$bit\]" -layer $IO_PLACER_V -location [list $x $north_y] -pin_size $pin_size
  place_pin -pin_name "pass_out\[$bit\]" -layer $IO_PLACER_V -location [list $x $south_y] -pin_size $pin_size
}

# West pins in the band between the projection pairs
set west_ports [get_ports {clk rst_n hclk hresetn tck trst_n tms tdi tdo test_mode scan_en scan_in* \
  scan_out* luma_* hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata*}]
set band_margin 10.0
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$band_lly + $band_margin}]-[expr {$band_ury - $band_margin}]

# East pins below the map column
set east_ports [get_ports {cand_* vec_*}]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {$core_lly + $band_margin}]-[expr {$map_column_lly - $band_margin}]

# Every port on a side
set all_sided [llength [concat $west_ports $east_ports [get_ports pass_*]]]
if {$all_sided != [llength [get_ports *]]} {
  error "$all_sided of [llength [get_ports *]] ports have a side"
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
