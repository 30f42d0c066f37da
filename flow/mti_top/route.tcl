# Top routing settings

# Layer adjustments
set routing_adjustments {M2 0.30 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}

# Routing effort
# The top still overflows over the tiles' lower edges (194,016 after ten congestion iterations on a trial). This first
# pass routes it as it stands, so that the sign-off run lists every miss: three congestion iterations, no repair on the
# global route (repair_design alone had not finished 34,001 nets after 16 minutes), and the first detailed iteration
# and the next (-droute_end_iter 1 runs iterations 0 and 1; the first began with 99,219 markers).
set global_route_options {-congestion_iterations 3 -allow_congestion}
set global_route_repair 0
set detailed_route_iterations 1
