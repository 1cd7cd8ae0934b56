# Top clock arrival procedures

# Read a partition's insertion delay from the clock tree path arcs of its view, at the
# slew that its clock pin sees
proc view_insertion {libs corner cell kind slew} {
  foreach lib $libs {
    if {[file tail $lib] ne "${cell}_${corner}.lib"} {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      utl::error FLW 931 "$lib has no $kind clock tree path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      return [lindex $values 0]
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      utl::error FLW 935 "$lib has no template $template"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  utl::error FLW 932 "No $corner view of $cell among the libraries"
}

# Count, mean, least and greatest late rise arrival over clock pins
proc arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
      utl::error FLW 933 "No clock arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

