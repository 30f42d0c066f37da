# Top routing settings

# Layer adjustments
set routing_adjustments {M2 0.30 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}

# Routing effort
# With the top's logic placed globally the placed estimate shows no overflow (run 015), so global routing runs its
# full congestion iterations and repair follows on the routed estimates.
set global_route_options {-congestion_iterations 30 -allow_congestion}
set global_route_repair 1

# Clock balance on the global routes
# The leaf trees are balanced again on the global routes, towards a target fixed at the start of each step, before
# setup and hold are repaired there. Run 015 balanced them on placement estimates alone, and they spread by 62 to
# 86 ps once routed.
set rebalance_clock 1

# Repair on the global routes
# The slew and wire-length repair stays with placement: on run 015's global routes it added 680 buffers on 345 nets,
# after which setup read -799.6 ps. Hold is mended there by delay cells in front of the endpoints alone, since
# repair_timing reroutes every change and added 314 cells in 25 minutes.
set global_route_repair_design 0
set global_route_hold_repair pad
set detailed_route_iterations 64
