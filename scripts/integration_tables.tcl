# Scan-chain and clock-arrival tables of doc/integration.rst, from a routed layout and its sign-off run

package require json

source flow/settings.tcl
source scripts/doc_tables.tcl

set RUN_NAME [run_setting RUN_NAME]
set RUN_COMMIT [run_setting RUN_COMMIT]
set LAYOUT_DIR [setting_from_env LAYOUT_DIR build/pnr]
set LAYOUT_DEF [required_file [setting_from_env LAYOUT_DEF $LAYOUT_DIR/final.def]]
set CHAIN_LIST [required_file [setting_from_env CHAIN_LIST $LAYOUT_DIR/chains.txt]]
set SIGNOFF_DIR [setting_from_env SIGNOFF_DIR build/signoff/pdc]
set DOC_FILE [setting_from_env DOC_FILE doc/integration.rst]

set file [open [required_file $SIGNOFF_DIR/report.json]]
set report [json::json2dict [read $file]]
close $file
same_layout $report $LAYOUT_DEF

# Scan chains
# A line of the chain list is: chain, position from scan_in, flop, clock.
set chains {}
set file [open $CHAIN_LIST]
foreach line [split [read $file] \n] {
  if {[string trim $line] == ""} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position flop clock]} {
    puts "Error: unreadable line in $CHAIN_LIST: $line"
    exit 1
  }
  dict lappend chains $chain [list $position [string map {\\ {}} $flop] $clock]
}
close $file

set chain_rows {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  lappend chain_rows [list $chain "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" [lindex $flops 0 2] [llength $flops] \
    "``[lindex $flops 0 1]``" "``[lindex $flops end 1]``"]
}
set chain_table [rst_table {Chain Input Output Clock Flops "First flop, after the input" "Last flop, before the output"} \
  $chain_rows]

# Clock arrival
# The mean arrival of each clock at its registers in the functional mode, from which the port
# budgets count.
set figures [dict get $report figures]
set corners {}
foreach name [dict keys $figures] {
  if {[regexp {^clock_arrival_clk_func_(.+)_ns$} $name -> corner]} {
    lappend corners $corner
  }
}
set corners [lsort -command {apply {{a b} {
  set rank {slow 0 typ 1 fast 2}
  expr {[dict get $rank [lindex [split $a _] 0]] - [dict get $rank [lindex [split $b _] 0]]}
}}} $corners]
set arrival_rows {}
foreach clock {clk hclk tck} {
  set row [list "``$clock``"]
  foreach corner $corners {
    set name clock_arrival_${clock}_func_${corner}_ns
    if {![dict exists $figures $name]} {
      puts "Error: the sign-off report has no figure $name"
      exit 1
    }
    lappend row [format "%.3f" [dict get $figures $name]]
  }
  lappend arrival_rows $row
}
set arrival_table [rst_table [concat Clock [lmap corner $corners {string cat "$corner (ns)"}]] $arrival_rows]

set chain_line "Run $RUN_NAME, layout of commit $RUN_COMMIT."
set arrival_line "Run $RUN_NAME, layout of commit $RUN_COMMIT, sign-off folder ``[file tail $SIGNOFF_DIR]``."
write_blocks $DOC_FILE [dict create \
  scan-chains "$chain_line\n\n$chain_table" \
  clock-arrival "$arrival_line\n\n$arrival_table"]
