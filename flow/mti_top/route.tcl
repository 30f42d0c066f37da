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

# ECO on the routed database
# Run 018 routed with 99 pins over the kit's 320 ps slew limit at SS, on 97 nets of 93 to 143 um: 92 of them start at
# output pins of the mirrored tiles, whose output buffers drive the whole wire across the tile to the merge or the
# SRAMs' write-data gates. A tile output pin reaches 263 ps at SS on 20 fF, and routing a net again can move its slew
# by 70 ps or more (one went from 19.9 to 27.2 fF of wire and from 269 to 370 ps). Trials on run 018's database, each
# routed again in full and extracted:
# - target 280 ps, 260 buffers beside the drivers: 37 nets over the target after it, 3 pins over the limit;
# - target 220 ps, 1,076 buffers beside the drivers: setup +5.8 ps, one pin over the limit (462 ps), at the far end of
#   a resistive 100 um scan-enable branch whose BUFx16f had been put behind a BUFx4f;
# - target 200 ps, 1,417 buffers, every standard-cell net given a repeater halfway: setup -0.9 ps, one pin over the
#   limit (360 ps), on a weak SDFHx1 that still drove half its wire.
# Of run 018's 116 standard-cell nets over 200 ps, 111 have a driver whose own output slew is over 60% of the worst
# (weak drivers); the other 5, BUFx16f repair buffers at 7% to 27%, are resistive wires. The target is 220 ps.
set eco_max_slew_ps 220
set eco_resistive_share 0.6
set eco_buffer_cell BUFx4f_ASAP7_75t_L

# Hold misses on the routed extraction
# The routed clock tree departs from its global-route estimates, and run 022's routed top missed hold at FF by up to
# 8.1 ps on the flow's extraction. Each endpoint under 10 ps gets delay cells, counted at 25 ps each at FF (an HB4xp67
# gives 28 to 35 ps at FF for the loads here) and 80 ps at SS (77 ps on run 022's out_power[3]).
set eco_hold_margin_ps 10
set eco_hold_cell HB4xp67_ASAP7_75t_L
set eco_hold_cell_ps 25
set eco_hold_cell_setup_ps 80
