# Tile routing settings

# Layer adjustments
# Reserve part of M2 and M3 for the pin access of the dense rows, and less above.
set routing_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.15}

# Routing effort
# Detailed routing stops after 30 iterations. On the first routing of this tile one of its workers stalled for over
# 20 minutes in iteration 51 with 8 markers left.
set detailed_route_iterations 30

# Slew on the routed extraction
# The global-route repair reads estimated wires. In run 033 a repair buffer (BUFx10) left driving about 90 loads over
# a long wire reached 314 ps at SS and 325 ps at FF on the routed extraction, over the kit's 320 ps limit at FF. The
# ECO stage buffers each net over 250 ps at SS, a repeater halfway along a resistive wire and a buffer beside a weak
# driver, as at the top (flow/lib/eco.tcl).
set eco_max_slew_ps 250
set eco_resistive_share 0.6
set eco_buffer_cell BUFx4f_ASAP7_75t_L
