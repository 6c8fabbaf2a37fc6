# Scan shift of a pdc netlist through every chain of the chain list

# The simulator command comes from the make include of the checks. It gets one more argument, -f
# with the file list written here, and must exit 0.
set separator [lsearch -exact $argv --]
if {$separator != 3 || [llength $argv] < 5} {
  puts "usage: tclsh scripts/scan_shift/run.tcl NETLIST CHAIN_LIST OUT_DIR -- SIMULATOR ARGUMENTS..."
  exit 2
}
lassign $argv netlist chain_list out_dir
set simulator [lrange $argv 4 end]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

foreach path [list $netlist $chain_list] {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
}

# Chain lengths
# Every chain from 0 to 7 must be listed, with its positions numbered from 0 without a gap.
set CHAINS 8
set lengths {}
set file [open $chain_list]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] == ""} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> chain position]} {
    fail "unreadable line in $chain_list: $line"
  }
  set length [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  if {$position != $length} {
    fail "chain $chain has position $position where $length was due"
  }
  dict set lengths $chain [expr {$length + 1}]
}
close $file
for {set chain 0} {$chain < $CHAINS} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is not in $chain_list"
  }
}
if {[dict size $lengths] != $CHAINS} {
  fail "$chain_list has [dict size $lengths] chains, not $CHAINS"
}

# File list
# The kit's cell and memory models are read in place, the memories in their functional form.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sources [list +define+FUNCTIONAL \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $netlist \
  [file join [file dirname [info script]] scan_shift_tb.sv]]
dict for {chain length} $lengths {
  lappend sources +chain${chain}_length=$length
}
file mkdir $out_dir
set list_file [open $out_dir/sources.f w]
puts $list_file [join $sources "\n"]
close $list_file

# Run
set log $out_dir/scan_shift.log
set status [catch {exec {*}$simulator -f $out_dir/sources.f > $log 2>@1}]
set file [open $log]
set lines [split [read $file] "\n"]
close $file
set verdict {}
foreach line $lines {
  if {[regexp {^chain \d+:} $line]} {
    puts $line
  }
  if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line]} {
    set verdict $line
  }
}
if {$verdict == {}} {
  puts [join [lrange $lines end-20 end] "\n"]
  fail "the simulation gave no verdict, see $log"
}
puts $verdict
if {$status || ![string match "SCAN SHIFT PASS*" $verdict]} {
  exit 1
}
