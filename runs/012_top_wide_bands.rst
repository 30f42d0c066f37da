Run 012: trial of wider edge bands and plain channels
=====================================================

Run 011 traced the top's overflow to its own logic in the 10 um south band and in the middle channel. This trial takes
the top through global routing with the edge bands doubled (west and east bands 20.088 um wide, the register band
19.968 um tall) and with the rows in every channel cut back to the bands, so that no cell can sit between two rows of
tiles. The bands are not channels between tiles, so the specification's 10 um bound stays met (9.84 um). The change
is ``runs/012_top_wide_bands.patch``, which applies to commit 1023218; the run used the routed tile's views.

=================================  ========================  ========================
Figure                             Run 011                   Run 012
=================================  ========================  ========================
Die                                320.0 x 741.5 um          340.1 x 751.5 um
Channel rows                       in use                    222 cut back to the bands
Setup WNS at SS, placed            -48.7 ps                  -21.2 ps
Register clock latency at SS       about 670 ps              about 1,100 ps
Setup WNS at SS after the tree     -41.8 ps                  -299.1 ps
Global-route overflow (3 iter.)    269,273                   156,126
M6 overflow                        125,651                   49,984
Setup WNS at global route          -1,234.9 ps               -1,287.1 ps
=================================  ========================  ========================

The overflow falls by 42%, and on M6 by 60%, but it is not removed. Without rows in the channels the register tree
reaches each row only through the bands, which more than doubled its depth, and the clock tree then missed setup by
-299.1 ps. With the SRAMs' nearby taps gone, one SRAM found no tap within 100 um, and the trial takes the nearest
within 250 um instead. The trial was stopped at global routing. The next layout of the top needs both the wider bands
and a clock spine that feeds each row from the SRAM column, as the plan foresees, before it is routed in detail.

.. image:: img/top_place_012.png
   :width: 300
