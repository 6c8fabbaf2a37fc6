# Operating environment of pdc, common to every mode

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load at the block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the sign-off command's
# sdc.tcl finds once the clock tree is built. Before that it gives the plain clock.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# Data or clock pins of registers and macros by full name. The query gives the same pins in the
# RTL as synthesis reads it, in the netlist and in the placed database, where hierarchy names differ.
proc register_pins {kind pattern} {
    set found {}
    foreach pin [all_registers -${kind}_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}
