# Pin places of pdc, sourced by the floorplan after the macros are placed

# Frozen pins
# Release 1.0 placed the pins: pass_in on the north edge and pass_out on the south edge bit for bit
# over the middle column, the clocks, resets, luma, AHB, TAP and scan ports on the west edge in the
# band between the projection pairs, and the candidate and result ports on the east edge below the
# map column. Every later netlist keeps those places, so that the abstract's pins never move, and
# flow/pin_places.tcl holds them as scripts/frozen_pins.py read them from 1.0's abstract.
source flow/pin_places.tcl

# Every port placed
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "Pins placed: $placed"
