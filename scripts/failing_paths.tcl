# Failing endpoints of one mode and corner, for the analysis by path class
# Environment: ODB (routed database), SPEF, LIBS (Liberty files, space separated), SDC (the mode's
# constraint file; PDC_GRADE set), OUT (a tab-separated list: slack in ns, startpoint, endpoint,
# the path's cells from start to end). Paths with slack below SLACK_MAX (default 0) are listed,
# the worst one for each endpoint.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
set out [open $::env(OUT) w]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set inst [[$point pin] instance]
    if {$inst ne "NULL" && $inst ne ""} { lappend cells [get_full_name $inst] }
  }
  puts $out [join [list [format %.4f $slack] $start $end [join [lsort -unique $cells] " "]] \t]
}
close $out
puts "Failing endpoints: [llength $paths]"
