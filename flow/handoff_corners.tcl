# Corners of the hand-off views

# Liberty files of a corner, cells first
proc corner_libraries {corner} {
  global PLATFORM_DIR MACROS SLOW_LIB_FILES FAST_LIB_FILES
  switch $corner {
    slow {
      return $SLOW_LIB_FILES
    }
    fast {
      return $FAST_LIB_FILES
    }
    typ {
      set files [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
      foreach macro $MACROS {
        lappend files $PLATFORM_DIR/lib/${macro}_typ_1p20V_25C.lib
      }
      return $files
    }
  }
  error "no corner named $corner"
}

proc corner_title {corner} {
  return [dict get {slow {slow (1.08 V, 125 C)} typ {typical (1.20 V, 25 C)} fast {fast (1.32 V, -40 C)}} $corner]
}
