# Top floorplan

source $::env(FLOW_DIR)/strip.tcl

# Keep cells out of the narrow gaps between mates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {round($::strip(BANK_Y) * $dbu)}]
set top [expr {round(($::strip(BANK_Y) + $::strip(BANK_HEIGHT)) * $dbu)}]
foreach bank {0 2} {
  set left [expr {round(($::strip(BANK_X,$bank) + $::strip(BANK_WIDTH)) * $dbu)}]
  set right [expr {round($::strip(BANK_X,[expr {$bank + 1}]) * $dbu)}]
  odb::dbBlockage_create $block $left $bottom $right $top
}

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Carry decoders and resolvers in the center column for global placement
source $::env(FLOW_DIR)/fence_ild_top.tcl
