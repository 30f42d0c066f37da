# Top routing settings

# Layer adjustments
set routing_adjustments {M2 0.30 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}

# Routing effort
# With the top's logic placed globally the placed estimate shows no overflow (run 015), so global routing runs its
# full congestion iterations and repair follows on the routed estimates.
set global_route_options {-congestion_iterations 30 -allow_congestion}
set global_route_repair 1

# Clock balance on the global routes
# Left off: balanced again on the global routes, the top's registers came out later and setup at SS fell from
# -149.6 to -277.6 ps, for 9 ps of hold at FF (run 015).
set rebalance_clock 0
set detailed_route_iterations 64
