# =============================================================================
# liberty_view.tcl
# Clock insertion delay read from a block's timing view
# =============================================================================

proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "unclosed group at $start"
}

proc numbers {text} {
  return [regexp -all -inline {[-+0-9.eE]+} [string map {\" " " , " "} $text]]
}

proc interpolate {index values x} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    error "index and values differ in length"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Returns the min and max clock tree path of the view's clock pin, at the slew
# seen at that pin, for the rising or falling edge.
set views {}
proc view_insertion {file pin_name slew edge} {
  if {![dict exists $::views $file]} {
    set channel [open $file]
    dict set ::views $file [read $channel]
    close $channel
  }
  set text [dict get $::views $file]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text found]} {
    error "no pin $pin_name in $file"
  }
  set pin_end [group_end $text [lindex $found 0]]
  set pin_text [string range $text [lindex $found 0] $pin_end]
  set result {}
  set start 0
  while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $pin_text found]} {
    set end   [group_end $pin_text [lindex $found 0]]
    set group [string range $pin_text [lindex $found 0] $end]
    set start [expr {$end + 1}]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> side]} continue
    if {![regexp "cell_$edge\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\{(\[^\}\]*)\\}" $group -> template table]} {
      error "no cell_$edge table in the $side clock tree path of $pin_name"
    }
    if {![regexp {values\s*\(([^)]*)\)} $table -> values]} {
      error "no values in the $side clock tree path of $pin_name"
    }
    set values [numbers $values]
    set index {}
    if {[regexp {index_1\s*\(([^)]*)\)} $table -> local]} {
      set index [numbers $local]
    } elseif {$template ne "scalar"} {
      if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{(\[^\}\]*)\\}" $text -> header]
          || ![regexp {variable_1\s*:\s*(\w+)} $header -> variable]
          || $variable ni {related_pin_transition input_net_transition}
          || [regexp {variable_2} $header]
          || ![regexp {index_1\s*\(([^)]*)\)} $header -> global]} {
        error "table $template of $pin_name is not indexed by transition alone"
      }
      set index [numbers $global]
    }
    dict set result $side [interpolate $index $values $slew]
  }
  if {![dict exists $result min] || ![dict exists $result max]} {
    error "no min and max clock tree path at pin $pin_name of $file"
  }
  return [list [dict get $result min] [dict get $result max]]
}
