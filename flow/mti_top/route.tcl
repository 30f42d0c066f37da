# Top routing settings

# Layer adjustments
set routing_adjustments {M2 0.30 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}

# Routing effort
# The top still overflows over the tiles' lower edges (191,484 on a trial with the tiles' M6 open). The first pass
# takes the overflow to detailed routing, whose markers the sign-off run then lists, and both routers stop early
# (detailed routing after four iterations).
set global_route_options {-congestion_iterations 10 -allow_congestion}
set detailed_route_iterations 4
