# Queue byte mask buffers

# Size up the padding buffers that drive a byte mask. Ten register-file pins on one
# BUFx2 read 0.40 ns of slew at SS once extracted, against the limit of 0.32 ns.
set block [ord::get_db_block]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set file_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_32x46"} {
      incr file_pins
    }
  }
  if {$file_pins >= 4} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]
    incr upsized
  }
}
puts "Queue hold padding: $upsized buffers that drive a byte mask sized up"
