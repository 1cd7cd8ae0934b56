# Queue power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the block's supply pins on the M6 straps
define_pdn_grid -name queue -voltage_domains CORE -pins M6
add_pdn_stripe -grid queue -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid queue -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Halve the lane bank's strap pitch on M5 and M6. The register files' clock buffers stand
# at the ends of short rows beside the macros, and with the M5 straps 5.4 um apart one
# of them dropped 0.83% of the supply. The M6 straps come at about half the width, so
# they take little more of M6, and the run from a macro's supply pins up to them halves.
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid queue -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid queue -layers {M1 M2}
add_pdn_connect -grid queue -layers {M2 M5}
add_pdn_connect -grid queue -layers {M5 M6}

# Cross the macros' M4 supply pins with M5 straps
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
