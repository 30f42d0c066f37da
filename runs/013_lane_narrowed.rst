Runs 013 and 014: tile narrowed to 62%, pins on M4, signed off
==============================================================

Run 010 left the tile at 50.6% utilization against the specification's 62%, with router markers and shorts at its M6
pins and an unbuffered reset input. Run 013 narrows the core and moves every pin to M4. Run 014 adds a buffer behind
every data input and is the tile that the top uses.

Outline and pins
----------------

The core keeps its 415 rows (112.050 um), around which the top's rows and SRAM offsets are built, and narrows from
113.832 to 90.396 um. It is sized for 1.08 times the synthesized area (5,814.5 um2) over 0.62, since scan, the tree
and repair grew the routed tile of run 010 to 1.10 times its synthesized area. The aspect ratio is 1.24. Every pin is
on M4, the tile's own signal layer: the factor pins on the M4 tracks of their SRAM pins, the history pins on the
nearest free M4 track to theirs, and the sample, result and control pins in a column at the top of the west edge.
The V5 stubs that reached the M6 pins of run 010, and their markers, are gone.

Input buffers
-------------

Run 013's sign-off run failed the port buffer check on 16 read-data inputs (``fac_rdata[192]`` to ``[207]``), which
meet an AND3 of the capture register's reset with no buffer. In run 010 hold repair had put a buffer behind them by
chance. Placement now puts a BUFx2 behind every input but the clock (406 inputs in run 014), so the check no longer
rests on hold repair.

==================================  ========================  ========================  ========================
Figure                              Run 010                   Run 013                   Run 014
==================================  ========================  ========================  ========================
Core                                113.832 x 112.050 um      90.396 x 112.050 um       90.396 x 112.050 um
Setup WNS at SS, placed             +59.6 ps                  +70.7 ps                  +70.7 ps
Setup / hold after the tree         +11.9 / +9.0 ps           +33.7 / +8.4 ps           +35.5 / +8.4 ps
Setup / hold at global route        +2.6 / +10.0 ps           +2.1 / +10.0 ps           +2.6 / +10.0 ps
Global-route overflow               0                         0                         0
Detailed-route markers left         9 (30 iterations)         0 (29 min)                0
Setup / hold, sign-off              +20.3 / +5.7 ps           +30.8 / +6.1 ps           +28.5 / +7.2 ps
Cell area, routed                   6,402.4 um2               6,388.7 um2               6,311.6 um2
Utilization, routed                 50.6%                     63.1%                     62.7%
Static IR drop                      0.32%                     0.26%                     0.23%
Power, sustained workload           11.8 mW                   11.7 mW                   11.8 mW
Sign-off                            OPEN, 22 passed           FAIL, 22 passed           PASS, 26 passed
==================================  ========================  ========================  ========================

Run 013's sign-off run failed only on the port buffers, on its recorded figures (the outline had changed) and on the
pending rows of run 010's markers, under which nothing failed any more. With those rows removed, run 014's whole
run, with ``--record``, ends::

   SIGNOFF PASS mti_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its clock pins reach 36.4 ps of slew at TT (limit 60 ps), the port registers lie within 9.8 ps of their mean at SS,
and DRC shows no marker outside the classes that stock blocks break (the deck ran on 36 of 120 windows, its default
draw). The tile's views for the top were written from run 014, one corner a session; its abstract is the same as run
013's.

.. image:: img/lane_route_014.png
   :width: 250

The picture shows M4 to M6 of run 014: the M6 straps, with the tracks between them left to the top.

.. image:: img/lane_final_014.png
   :width: 600

The cells of run 014's routed tile by module (``make lane-module-picture``, ``flow/lib/module_picture.tcl`` and
``module_picture.py``): the 18 CORDIC units of the three row stages, each with its clock gate, the three scalers, the
residual power update, the 823 port registers (one for each port bit, beside the pins on the east and west edges), the
controller and other logic, and the clock tree and buffers. Registers are placed in their module by name; a gate joins
the module of the nearest register that it feeds, so gates at a module's boundary can show in the neighbour's colour.
