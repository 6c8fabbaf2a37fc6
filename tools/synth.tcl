# gatesyn script: pdc at the slow corner
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS
lassign $argv top file_list sdc out_dir threads

set_thread_count $threads

# Libraries
# The standard cells come first, since the first library sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the kit's layers
# Without the technology LEF the library's wire-load model applies, which more than doubles
# the estimated wire load of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to later steps
# Scan flops come with the scan swap after the floorplan and delay cells with hold repair.
# Latches, three-state drivers and the bus keeper have no place in this design, and
# sg13g2_dfrbp_2 is barred as in the kit's own flow. Clock gating stays off, so the only clock
# gates are those that the RTL instantiates.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
    sg13g2_dfrbp_2
}

# Registers as written
# Sign-off pairs the netlist's registers with the RTL by name, and the equivalence check names
# stored values, so no register is merged, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn trst_n}

# Units kept as modules
# Logic is still optimised across their borders. The kept names let the floorplan find each
# unit's cells and give the per-unit cell count.
set_keep_hierarchy -all -across

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_worst_slack -max > $out_dir/worst_slack.txt
report_tns > $out_dir/tns.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v

# Cells of each unit
# Each module's own cells count once for every copy of it. Variants that synthesis makes of a
# module (sync_2ff$1, spec_lane__hash) count under the module's name, and macros count apart.
set report [open $out_dir/cell_usage.txt]
set module ""
set in_submodules 0
foreach line [split [read $report] "\n"] {
    if {[regexp {^=== (.*) ===$} $line -> module]} {
        set in_submodules 0
        set own($module) 0
        set children($module) {}
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> count]} {
        set own($module) $count
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(RM_\S+)$} $line -> count]} {
        set own($module) [expr {$own($module) - $count}]
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        lappend children($module) $child $count
    }
}
close $report

set copies($top) 1
set pending [list $top]
while {[llength $pending]} {
    set pending [lassign $pending parent]
    foreach {child count} $children($parent) {
        if {![info exists copies($child)]} {
            set copies($child) 0
            lappend pending $child
        }
        set copies($child) [expr {$copies($child) + $copies($parent) * $count}]
    }
}

set plan {
    luma_if 600 proj_acc 2500 proj_store 1500 spec_fetch 1500 spec_lane 1400 peak_pick 3500
    map_store 1000 constrainer 4000 ctrl_regs 1500 ahb_if 1000 jtag_tap 600 mbist 1000
    mbist_collar 300 pass_pipe 400
}
foreach module [array names copies] {
    set base [regsub {(\$|__).*$} $module {}]
    if {![info exists unit_cells($base)]} {
        set unit_cells($base) 0
        set unit_copies($base) 0
    }
    incr unit_cells($base) [expr {$own($module) * $copies($module)}]
    incr unit_copies($base) $copies($module)
}
set table [open $out_dir/cells.txt w]
puts $table [format "%-14s %6s %8s %8s" module copies cells plan]
set total 0
set planned 0
foreach base [lsort [array names unit_cells]] {
    set expected "-"
    if {[dict exists $plan $base]} {
        set expected [expr {[dict get $plan $base] * $unit_copies($base)}]
        incr planned $expected
    }
    puts $table [format "%-14s %6d %8d %8s" $base $unit_copies($base) $unit_cells($base) $expected]
    incr total $unit_cells($base)
}
puts $table [format "%-14s %6s %8d %8d" total "" $total $planned]
close $table
