# Constraints of one mode, resolved for hand-off

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the mode's constraints against the built tree, as the sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write every constraint with its values, so the file reads without the project's procedures
write_sdc $::env(HANDOFF_SDC)
puts "Constraints of $::env(DESIGN_NAME) written to $::env(HANDOFF_SDC)"
