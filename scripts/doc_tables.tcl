# Tables of the documents, written into their pages

# Run and inputs
# Every figure names the run that made it, so the run's name and the commit of its layout must be
# given. The layout and the sign-off folder default to where make leaves them.
proc run_setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "Error: $name is not set; give RUN_NAME, RUN_COMMIT, LAYOUT_DIR and SIGNOFF_DIR"
    exit 1
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    puts "Error: $path can't be read"
    exit 1
  }
  return $path
}

# Simple tables
# A cell may not be empty in the first column, which reStructuredText would take as a
# continuation line, so an empty cell is written as a dash.
proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-*s" $width $cell]
  }
  return [string trimright [join $padded "  "]]
}

proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  set clean {}
  foreach row $rows {
    set row [lmap cell $row {if {$cell == ""} {string cat -} {string cat $cell}}]
    lappend clean $row
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [table_line $header $widths] $rule]
  foreach row $clean {
    lappend lines [table_line $row $widths]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Blocks of a page
# A table stands between the comments ".. begin table NAME" and ".. end table NAME" of its page.
# Only the text between them is replaced, and a page without one of its blocks is an error.
proc write_blocks {path blocks} {
  set file [open [required_file $path]]
  set text [read $file]
  close $file
  dict for {name body} $blocks {
    set begin ".. begin table $name\n"
    set end ".. end table $name\n"
    set first [string first $begin $text]
    set last [string first $end $text]
    if {$first < 0 || $last < $first} {
      puts "Error: $path has no block for the table $name"
      exit 1
    }
    set head [string range $text 0 [expr {$first + [string length $begin] - 1}]]
    set text "$head\n$body\n\n[string range $text $last end]"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "Wrote [dict size $blocks] tables into $path"
}

# The sign-off run must have read this layout
proc same_layout {report def} {
  set digest [lindex [exec sha256sum $def] 0]
  dict for {input hash} [dict get $report inputs] {
    if {[string match *.def $input] && $hash == $digest} {
      return
    }
  }
  puts "Error: the sign-off report names no DEF with the digest of $def"
  exit 1
}

# Whole numbers with thousands separated by commas
proc grouped {number} {
  set digits [format %d $number]
  while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
