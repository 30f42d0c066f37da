Run 021: the register band's core side misses setup after the tree
===================================================================

Run 021 takes the top through ``make top-gds`` from its floorplan at commit da98183: the module regions of run 020's
trial F, the hold margins at the registers that take the tiles' handshake outputs, and the SRAM clock lead aimed at
100 ps. The tile is run 014's. The run was stopped at global route, after the clock tree stage.

Placement matched trial F (WNS -38.3 ps, TNS -104.2 ps, no register outside its region). After the tree and its
repair, setup at SS stood at -66.8 ps (run 018: -21.0 ps). The worst paths ended at registers that the register band's
group had drawn to the south edge from the whole die::

   u_status.sat_row[11]$_SDFF_PN0_/D                  -78.9 ps   from u_lane_11/sts_sat, 700 um north
   u_cfg_cdc.config_acknowledge$_SDFFE_PN0P_/D        -65.7 ps
   u_clear_control.memory_active_q[5]$_SDFF_PN0_/D    -17.7 ps

The status collection takes ``sts_sat`` from every tile, the clear control sweeps every SRAM, and the core side of the
configuration crossing drives every tile's ``ctl_*``. Their registers run on ``core_clk`` and serve every row, so the
register band now holds only the registers on ``cfg_clk`` (the register file, its reset synchronizer and the register
side of the crossing: 216 registers), and the core-side registers of those modules (487) have no region (commit
9822525). Run 022 starts from there.

==============================  ==============  ==============  ==============
Figure                          Run 018         Run 021         Run 022
==============================  ==============  ==============  ==============
Registers in module groups      16,358 cells    3,026           2,539
Placement WNS / TNS at SS       -38.3 / -79.2   -38.3 / -104.2  -38.3 / -79.2
Tree repaired, setup WNS at SS  -21.0 ps        -66.8 ps        -25.2 ps
Tree repaired, hold WNS at FF   +18.3 ps        +17.8 ps        +17.9 ps
==============================  ==============  ==============  ==============

Run 018 grouped the logic between registers by a vote of its nets; runs 021 and 022 group registers alone (run 020).
Hold at FF after the tree is read with the boundary margins in runs 021 and 022.
