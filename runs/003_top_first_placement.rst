Run 003: first placement of the top
===================================

The top was placed with 12 tiles of the 84 um outline of run 001 in six rows, the SRAM pair in a column between the
tiles of each row, the dispatch in a west band, the merge in an east band and the register file in a south band.
The die is 396.1 x 573.3 um with a row pitch of 93.888 um and channels of 9.888 um.

================================  ======================
Figure                            Run 003
================================  ======================
Die                               396.1 x 573.3 um
Own cells placed                  21,691 (3,889.5 um2)
Repair buffers                    15,739
Setup WNS / TNS at SS             -2,177.7 ps / -111.0 ns
Global-route overflow             495,532
================================  ======================

The worst paths cross the die in one cycle::

   Endpoint: u_merge.u_order_queue.not_empty$_SDFF_PN0_      -2177.7 ps
   Endpoint: u_status.bins_out[30]$_SDFF_PN0_               -1273.1 ps

The merge's head and issue logic and the status counters take their inputs from registers hundreds of microns away,
through chains of wire buffers. The cause is in the RTL: signals between bands are not registered at both ends, and the
32-bit counters increment from far events in the same cycle. Global routing overflows at the tile and SRAM pin edges,
where the 10 um gaps carry the pair buses. The fix is more pipelining between bands and a re-floorplan with the
reshaped tile. Clock tree, routing and hold were not run.

.. image:: img/top_place_001.png
   :width: 400
