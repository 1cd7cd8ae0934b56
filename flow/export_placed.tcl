# Placed layout export

read_db $::env(RESULTS_DIR)/3_place.odb

# Write the layout for pictures and checks, and the netlist for the equivalence check
write_def $::env(PLACED_DIR)/$::env(DESIGN_NAME).placed.def
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_DIR)/$::env(DESIGN_NAME).placed.v
puts "Placed layout of $::env(DESIGN_NAME) written to $::env(PLACED_DIR)"
