define_pdn_grid -name queue -voltage_domains CORE -pins M6
