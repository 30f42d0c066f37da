# Tile routing settings

# Layer adjustments
# Reserve part of M2 and M3 for the pin access of the dense rows, and less above.
set routing_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.15}

# Routing effort
# Detailed routing stops after 30 iterations. On the first routing of this tile one of its workers stalled for over
# 20 minutes in iteration 51 with 8 markers left.
set detailed_route_iterations 30
