# Placed checks of one mode

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)

# Placement, macros, supplies, clocks and constrained ends
source $::env(PNR_CHECK_TCL)
puts "Placed checks of $::env(DESIGN_NAME) in $::env(CHECK_MODE) mode ran"
