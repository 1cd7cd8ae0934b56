# Queue global route hook, sourced before the route

# The derated capacity is what the detailed router fills here: at the platform's 25%
# reserve the route ends 1,300 tracks over it above the macro sets, and the detailed
# router still routes those edges clean. Keep 10% of the horizontal layers in reserve.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
