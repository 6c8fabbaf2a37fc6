# Four-state reset run of pdc, on the RTL (a file list) or on a netlist

# The simulator command comes from the make include of the checks. It gets one more argument, -f
# with the file list written here, and must exit 0.
set separator [lsearch -exact $argv --]
if {$separator != 2 || [llength $argv] < 4} {
  puts "usage: tclsh scripts/reset_x/run.tcl RTL_LIST|NETLIST OUT_DIR -- SIMULATOR ARGUMENTS..."
  exit 2
}
lassign $argv design out_dir
set simulator [lrange $argv 3 end]

proc fail {message} {
  puts "RESET X FAIL: $message"
  exit 1
}

if {![file readable $design]} {
  fail "$design can't be read"
}

# File list
# The RTL instantiates the kit's clock gate, and both forms use the kit's memories, so the cell and
# memory models come first, read in place.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sources [list +define+FUNCTIONAL \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v]
if {[file extension $design] == ".f"} {
  lappend sources -f $design
} else {
  lappend sources $design
}
lappend sources [file join [file dirname [info script]] reset_x_tb.sv]
file mkdir $out_dir
set list_file [open $out_dir/sources.f w]
puts $list_file [join $sources "\n"]
close $list_file

# Run
set log $out_dir/reset_x.log
set status [catch {exec {*}$simulator -f $out_dir/sources.f > $log 2>@1}]
set file [open $log]
set lines [split [read $file] "\n"]
close $file
set verdict {}
foreach line $lines {
  if {[regexp {^[\d.]+ ns: } $line]} {
    puts $line
  }
  if {[regexp {^RESET X (PASS|FAIL)} $line]} {
    set verdict $line
  }
}
if {$verdict == {}} {
  puts [join [lrange $lines end-20 end] "\n"]
  fail "the simulation gave no verdict, see $log"
}
puts "$design: $verdict"
if {$status || ![string match "RESET X PASS*" $verdict]} {
  exit 1
}
