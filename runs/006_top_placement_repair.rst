Run 006: top placement with setup repair
========================================

Runs 004 and 005 repaired only slew, capacitance and wire length after the top's placement, so every long net was
buffered for slew with the smallest cells, and the merge's credit logic kept its unit-drive gates with slews up to
290 ps. The top now runs ``repair_timing -setup`` after ``repair_design`` in the detailed placement step
(``place_repair_timing`` in the top's settings). The functional SDC also declares the scan chains' paths false in the
functional mode, because ``scan_en`` is held at 0 there, so no value from ``scan_in`` reaches a register. The chains
run from the south edge to tiles up to 740 um away and are timed in the shift mode. The netlist, floorplan and global
placement are those of run 005.

=================================  ========================  ========================
Figure                             Run 005                   Run 006
=================================  ========================  ========================
Setup WNS at SS                    -462.4 ps                 -149.3 ps
Setup TNS at SS                    -61.6 ns                  -0.89 ns
Violating endpoints                not recorded              39
Placed cells                       20,300                    20,326
Placed cell area                   3,777.3 um2               3,782.3 um2
SLVT share                         0%                        1.1%
=================================  ========================  ========================

From the placement log::

   [INFO RSZ-0094] Found 324 endpoints with setup violations.
       final |       3 |     397 |       29 |      0 |     5 |    +0.0% | -131.542 |   -67631.5 |     -131.5 |      1 | out_valid
   Placed: 20326 cells, 3782.3 um2 of cells over 56375.3 um2 free core: 6.7% utilization, SLVT 1.1%
   Detailed placement       WNS   -149.3 ps   TNS     -888.6 ps

The endpoints that still fail, worst first:

==========================================  ==========  ==========================================================
Endpoint                                    Worst       Cause
==========================================  ==========  ==========================================================
``out_valid``                               -149.3 ps   the merge's gate reset synchronizer sits near the middle
                                                        of the die, pulled by ``core_rst_n`` on the west edge, and
                                                        its output crosses 450 um to the east pin
``u_merge.group_entry[*]``                  -52.9 ps    the order queue's read decodes ``read_pointer[3:0]``
                                                        through weak buffers into eight 16:1 multiplexers
``u_merge.result[*]``                       -40.9 ps    the 6:1 row select gathers 48 bits from rows 600 um apart
``u_merge.queue_valid``, ``read_pointer``   -31.1 ps    same read pointer logic
``in_ready``                                -16.5 ps    the core reset gate reaches the west pin late
==========================================  ==========  ==========================================================

The next run fixes the merge's gate reset synchronizer in the east band beside ``out_valid`` by the floorplan script,
and the merge's order queue read and row select start from registered one-hot selects. The clock tree, routing and hold
were not run on this placement.

.. image:: img/top_place_006.png
   :width: 300
