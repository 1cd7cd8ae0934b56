# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, making one if synthesis left the port unconnected
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }

  # Stop on a flop with Q, because its scan twin has only QN
  if {[regexp {^DFF[HL]Qx} $master_name]} {
    utl::error FLW 921 "Flop [$inst getName] is a $master_name, which synthesis must not use"
  }

  # Leave flops with an asynchronous reset off the chains, since no scan flop has one
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "Scan flop SDFH${size}_ASAP7_75t_$vt is not in the loaded libraries"
  }

  # Note the flop's nets, then put the twin in its place under the same name
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $enable_net
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
puts "Scan swap: [llength $kept] flops have no scan twin and stay off the chains"
foreach entry [lrange $kept 0 19] {
  puts "  $entry"
}
