# Flat copy of a synthesized netlist, for the ECO plan's comparison
# NETLIST and FLAT_NETLIST come from the environment.

source flow/settings.tcl

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design pdc
write_verilog $::env(FLAT_NETLIST)
