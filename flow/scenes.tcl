# Timing modes and corners of the layout stages after the clock tree

# Every mode of sign-off is timed at the slow and the fast corner, so that repair pads the hold of the
# shift paths and of the BIST ports as well as the functional ones. Once the tree stands, the stages
# set clock_tree_built before they read the modes, so the port budgets count from the mean arrival.
set MODES {func shift mbist}

proc read_modes {} {
  global MODES
  foreach mode $MODES {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode func
}

proc define_scenes {} {
  global MODES SLOW_LIB_FILES FAST_LIB_FILES
  foreach mode $MODES {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
  }
}

# Worst slack of one scene, or of all scenes without one
proc slack {side {scene {}}} {
  if {$scene == {}} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  }
  utl::redirectStringBegin
  report_checks -path_delay $side -scenes $scene -format slack_only -digits 3
  set text [utl::redirectStringEnd]
  set worst {}
  foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[\d.]+)$} $text] {
    if {$worst == {} || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc report_scenes {title} {
  global MODES
  puts "Timing $title"
  foreach mode $MODES {
    foreach corner {slow fast} {
      puts [format "  %-12s setup %8s  hold %8s" ${mode}_$corner [slack max ${mode}_$corner] [slack min ${mode}_$corner]]
    }
  }
  puts [format "  all          tns %.3f, hold tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
