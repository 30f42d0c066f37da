# Top routing settings

# Layer adjustments
set routing_adjustments {M2 0.30 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}
