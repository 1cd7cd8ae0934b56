# Top clock tree balance on the global routes

# Even out the tree by skew alone, and route the nets that it changed again
global_route -start_incremental
repair_clock_tree -no_timing
detailed_placement
global_route -end_incremental
