# Top static IR drop

package require json

set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set out_dir $::env(IR_OUT)
set loads $::env(IR_LOADS)
file mkdir $out_dir
cd $::env(IR_ROOT)

# Stop at the first fault, which fails the check
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc utc {path} {
  clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1
}

proc read_json {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} report]} {
    fail "$path can't be read: $report"
  }
  return $report
}

# Print every input with its size and time, and count the missing ones
proc show_inputs {paths} {
  set missing 0
  foreach path $paths {
    if {[file isfile $path] && [file readable $path]} {
      puts [format "input: %s, %d bytes, %s" $path [file size $path] [utc $path]]
    } else {
      puts "input: $path is missing"
      incr missing
    }
  }
  return $missing
}

# List the top's sign-off run, and take the partitions' runs that its level check named
set signoff_dir $::env(IR_SIGNOFF)
set signoff_report [file join $signoff_dir report.json]
set power_list [file join $signoff_dir power instances.tsv]
set layout $::env(IR_TOP_DEF)
set missing [show_inputs [list $signoff_report $power_list $layout {*}$::env(IR_LEFS)]]
if {![file readable $signoff_report]} {
  fail "$missing inputs are missing, the sign-off report among them, so no sign-off run of the top is in $signoff_dir"
}
set report [read_json $signoff_report]
foreach key {name verdict version inputs checks} {
  if {![dict exists $report $key]} {
    fail "$signoff_report has no $key"
  }
}
puts [format "run: %s, %s verdict %s, version %s, report of %s" $signoff_dir \
  [dict get $report name] [dict get $report verdict] [dict get $report version] [utc $signoff_report]]
if {![dict exists $report checks levels items] || [llength [dict get $report checks levels items]] == 0} {
  fail "$signoff_report names no partition run in its levels check"
}
set partition_reports {}
foreach item [dict get $report checks levels items] {
  if {![regexp {^(\S+/report\.json) says } [dict get $item text] -> path]} {
    fail "$signoff_report: the level item [dict get $item name] names no report ([dict get $item text])"
  }
  lappend partition_reports [dict get $item name] $path
}
foreach {master path} $partition_reports {
  incr missing [show_inputs [list $path [file join [file dirname $path] power instances.tsv]]]
}
if {$missing > 0} {
  fail "$missing inputs are missing"
}
foreach {master path} $partition_reports {
  set partition [read_json $path]
  puts [format "run: %s, %s verdict %s, version %s, report of %s" [file dirname $path] $master \
    [expr {[dict exists $partition verdict] ? [dict get $partition verdict] : "missing"}] \
    [expr {[dict exists $partition version] ? [dict get $partition version] : "missing"}] [utc $path]]
}

# Refuse a run older than the layout, since it judged another one
if {[file mtime $signoff_report] < [file mtime $layout]} {
  fail "$signoff_report ([utc $signoff_report]) is older than the layout $layout ([utc $layout])"
}
if {[file mtime $power_list] < [file mtime $layout] || [file mtime $power_list] > [file mtime $signoff_report]} {
  fail "$power_list ([utc $power_list]) was not written between the layout and the sign-off report"
}

# Compare each input that the sign-off recorded with its hash there. The layout and the
# partitions' reports must be among them. A partition run that was repeated after the
# top's sign-off no longer matches.
set recorded [dict create]
dict for {path hash} [dict get $report inputs] {
  dict set recorded [file normalize [file join $::env(IR_ROOT) $path]] $hash
}
set required [list $layout {*}[dict values $partition_reports]]
foreach path [list $layout {*}$::env(IR_LEFS) {*}[dict values $partition_reports]] {
  set key [file normalize [file join $::env(IR_ROOT) $path]]
  if {![dict exists $recorded $key]} {
    if {$path in $required} {
      fail "$signoff_report does not record $path among its inputs"
    }
    continue
  }
  set hash [lindex [exec sha256sum $path] 0]
  if {$hash ne [dict get $recorded $key]} {
    fail "$path has changed since the sign-off run in $signoff_dir read it"
  }
  puts "input: $path is the one that the sign-off read"
}

# Read the layout. Liberty stays out, because every instance gets its power below,
# and with the libraries loaded the solver no longer fed the net over its pins.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "the layout has no net $net_name"
}

# Set the kit's sheet and cut resistances of the sign-off. The database carries
# the flow's values for M8 and M9, which are lower and would hide drop in the mesh.
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Set supply voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Check the supply pins, over which the solver feeds the net
set source_shapes 0
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $::env(IR_SOURCE_LAYER)} {
        fail "$net_name has a pin shape on $layer, and only $::env(IR_SOURCE_LAYER) feeds the grid"
      }
      incr source_shapes
    }
  }
}
if {$source_shapes != $::env(IR_SOURCE_SHAPES)} {
  fail "$net_name has $source_shapes pin shapes, and $::env(IR_SOURCE_SHAPES) were expected"
}
puts "sources: $source_shapes pin shapes of $net_name on $::env(IR_SOURCE_LAYER)"

# Read the power of every instance of the top
set power_file [open $power_list]
set header [split [gets $power_file] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "$power_list has no instance or total_w column"
}
set power [dict create]
set line_number 1
while {[gets $power_file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
    fail "$power_list line $line_number can't be read"
  }
  dict set power [lindex $fields $name_column] $watts
}
close $power_file

# Read each partition's power and own drop from its sign-off report
proc report_figure {path pattern what} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set matches [regexp -all -inline $pattern $text]
  if {[llength $matches] != 2} {
    fail "$path gives no single $what"
  }
  return [lindex $matches 1]
}
set partition_mw [dict create]
set partition_drop [dict create]
foreach {master report} $partition_reports {
  dict set partition_mw $master [report_figure $report {"power_mw":\s*([0-9.eE+-]+)} power_mw]

  # Count each register file at the specification's 1.2 mW. The sign-off adds that
  # figure to the internal power of the macro's abstract Liberty, about 5 mW each,
  # and the point loads keep the sign-off's figure, which they must reproduce.
  if {$::env(IR_LOADS) eq "spread"} {
    set macro_mw [report_figure $report {"macro_power_mw":\s*([0-9.eE+-]+)} macro_power_mw]
    set macro_list [file join [file dirname $report] power instances.tsv]
    if {![file readable $macro_list]} {
      fail "$macro_list is missing"
    }
    set file [open $macro_list]
    set macro_count [llength [regexp -all -inline -line {^\S+\t[^\t]*fakeregfile_32x46\t} [read $file]]]
    close $file
    if {$macro_count > 0 || $macro_mw > 0} {
      set spec_mw [expr {[dict get $partition_mw $master] - $macro_mw + $macro_count * $::env(IR_MACRO_MW)}]
      puts [format "partition %s: %d register files, %.2f mW in the sign-off, taken at %.2f mW each: %.2f mW" \
        $master $macro_count $macro_mw $::env(IR_MACRO_MW) $spec_mw]
      dict set partition_mw $master $spec_mw
    }
  }
  dict set partition_drop $master [report_figure $report \
    "\"name\":\\s*\"drop/$net_name\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(\[0-9.\]+) %" \
    "drop/$net_name item"]
  puts [format "partition %s: %.2f mW and its own %s drop %.3f %% (%s)" $master \
    [dict get $partition_mw $master] $net_name [dict get $partition_drop $master] $report]
}

# Give every instance its power, and each partition its own run's figure
set matched 0
set top_watts 0.0
set partitions {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    fail "instance $name has no power in $power_list"
  }
  incr matched
  set watts [dict get $power $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $partition_mw $master]} {
      fail "partition $name ($master) has no report"
    }
    set watts [expr {[dict get $partition_mw $master] * 1e-3}]
    lappend partitions $inst $watts
  } else {
    set top_watts [expr {$top_watts + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$matched != [dict size $power]} {
  fail "[expr {[dict size $power] - $matched}] instances of $power_list are not in the layout"
}
puts [format "power: %d instances matched, top cells %.2f mW" $matched [expr {$top_watts * 1e3}]]

# Find where the top's vias land on a partition's supply pins
proc pin_boxes {inst net_name} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    fail "[$inst getName] has no $net_name pin"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      switch [$inst getOrient] {
        R0 {
          set x0 [expr {[$bbox xMin] + [$box xMin]}]
          set x1 [expr {[$bbox xMin] + [$box xMax]}]
        }
        MY {
          set x0 [expr {[$bbox xMax] - [$box xMax]}]
          set x1 [expr {[$bbox xMax] - [$box xMin]}]
        }
        default { fail "[$inst getName] has orientation [$inst getOrient]" }
      }
      lappend boxes [list $layer $x0 [expr {[$bbox yMin] + [$box yMin]}] $x1 [expr {[$bbox yMin] + [$box yMax]}]]
    }
  }
  return $boxes
}

# Collect the net's vias
set vias {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} { continue }
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    lappend vias [list [$via getBottomLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep the vias that overlap a pin shape on their lower layer
proc landings {pins vias} {
  set found {}
  foreach via $vias {
    lassign $via layer vx0 vy0 vx1 vy1
    foreach pin $pins {
      lassign $pin pin_layer px0 py0 px1 py1
      if {$layer ne $pin_layer} { continue }
      set x0 [expr {max($vx0, $px0)}]
      set y0 [expr {max($vy0, $py0)}]
      set x1 [expr {min($vx1, $px1)}]
      set y1 [expr {min($vy1, $py1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend found [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        break
      }
    }
  }
  return $found
}

# Spread each partition's power evenly over its via landings, as loads of a small
# cell whose pin lies on the landing, or leave it at the partition's own pin
if {$loads eq "spread"} {
  set lef_path $out_dir/ir_load_$net_name.lef
  set lef [open $lef_path w]
  set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "MACRO ir_load\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $::env(IR_PIN_LAYER) ;"
  puts $lef "        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name\nEND ir_load\nEND LIBRARY"
  close $lef
  read_lef -library $lef_path
  set load_master [[ord::get_db] findMaster ir_load]
  set half [expr {$dbu / 20}]

  set load_count 0
  foreach {inst watts} $partitions {
    set spots [landings [pin_boxes $inst $net_name] $vias]
    if {[llength $spots] == 0} {
      fail "no via of $net_name lands on [$inst getName]"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    set share [expr {$watts / [llength $spots]}]
    foreach spot $spots {
      set load [odb::dbInst_create $block $load_master ir_load_[incr load_count]]
      $load setLocation [expr {[lindex $spot 0] - $half}] [expr {[lindex $spot 1] - $half}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$load getName] -power $share
    }
    puts [format "loads: %s spread %.2f mW over %d via landings, %.1f uW each" \
      [$inst getName] [expr {$watts * 1e3}] [llength $spots] [expr {$share * 1e6}]]
  }
} elseif {$loads eq "instance"} {
  puts "loads: each partition's power stays at its own instance"
  set signoff_mv [report_figure $signoff_report \
    "\"name\":\\s*\"drop/$net_name\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"\[^\"\]* (\[0-9.\]+) mV" \
    "drop/$net_name item"]
} else {
  fail "IR_LOADS is $loads, neither spread nor instance"
}

# Solve the grid
set voltage_file $out_dir/$net_name.voltage.csv
file delete $voltage_file
puts "analysis of $net_name started"
analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em \
  -em_outfile $out_dir/$net_name.current.csv
if {![file readable $voltage_file]} {
  fail "the analysis wrote no $voltage_file"
}

# Find the worst pin in the voltage file
set supply [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
set worst -1.0
set csv [open $voltage_file]
gets $csv
set rows 0
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  set voltage [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
    fail "$voltage_file has a line that can't be read: $line"
  }
  incr rows
  set drop [expr {abs($supply - $voltage)}]
  if {$drop > $worst} {
    set worst $drop
    set worst_place [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
  }
}
close $csv
if {$rows == 0} {
  fail "$voltage_file holds no pin"
}

# Judge the top's share and the sum with the worst partition
set top_pct [expr {$worst / $volts * 100}]
set partition_pct [tcl::mathfunc::max {*}[dict values $partition_drop]]
set total_pct [expr {$top_pct + $partition_pct}]
set top_verdict [expr {$top_pct <= $::env(IR_TOP_LIMIT_PCT) ? "PASS" : "FAIL"}]
set total_verdict [expr {$total_pct <= $::env(IR_TOTAL_LIMIT_PCT) ? "PASS" : "FAIL"}]
set result [open $out_dir/$net_name.result w]
foreach line [list \
  [format "%s top drop/%s: %.2f mV, %.3f %% of %s V (at most %s %%) at %s" \
    $top_verdict $net_name [expr {$worst * 1e3}] $top_pct $volts $::env(IR_TOP_LIMIT_PCT) $worst_place] \
  [format "%s top and partition drop/%s: %.3f + %.3f = %.3f %% (at most %s %%)" \
    $total_verdict $net_name $top_pct $partition_pct $total_pct $::env(IR_TOTAL_LIMIT_PCT)]] {
  puts $line
  puts $result $line
}

# Compare the point loads with the sign-off's own figure, which validates the set-up
if {$loads eq "instance"} {
  set difference [expr {abs($worst * 1e3 - $signoff_mv) / $signoff_mv * 100}]
  set line [format "%s point loads on %s: %.2f mV here and %s mV at sign-off, %.1f %% apart (at most %s %%)" \
    [expr {$difference <= $::env(IR_MATCH_PCT) ? "MATCH" : "DIFFER"}] $net_name [expr {$worst * 1e3}] \
    $signoff_mv $difference $::env(IR_MATCH_PCT)]
  puts $line
  puts $result $line
}
close $result
if {$top_verdict ne "PASS" || $total_verdict ne "PASS"} {
  exit 1
}
