Integration notes
=================

``mti_top`` is Uberaba-MTI, the adaptive MTI clutter canceller of one antenna panel. It takes range-beam bins from the
range FFT at its west edge, whitens every bin in slow time in 12 lane tiles (``mti_lane``) with 12 SRAMs, and hands the
residuals to the Doppler FFT at its east edge. The sensing processor carries two instances, one per panel. They share no
logic, so each has its own resets, register port and scan buses, and they may share clock sources.

The figures come from run 047, release 1.1 (commit 2d44b6c): both levels rebuilt from a clean checkout by one
``make signoff`` and signed off, the tile's whole ``signoff`` run ending in SIGNOFF PASS with 27 checks and the top's
with 29, and the views written by ``make views``. Where a figure comes from another run, it names that run. The ports
and registers are specified in the interface specification (``doc/interface.rst``).

Outline and pins
----------------

The block is a hard macro (LEF class BLOCK) of 293.220 x 751.488 um, signed off in R0. Its 286 signal pins reach
0.24 um into the outline, and each edge's pins alternate between two layers on neighbouring tracks. Positions are
from the block's origin (run 047's final database and its LEF; release 1.0's, run 024, are the same).

==============  ===================  ======  ==============================================================
Edge            Position (um)        Layers  Pins
==============  ===================  ======  ==============================================================
west            y 371.3 to 380.0     M4, M6  ``in_valid``, ``in_ready``, ``in_i[15:0]``, ``in_q[15:0]``,
                                             ``in_bin[10:0]``, ``core_rst_n``
west            y 375.76, middle     M6      ``core_clk``
east            y 371.0 to 380.4     M4, M6  ``out_valid``, ``out_ready``, ``out_i[15:0]``, ``out_q[15:0]``,
                                             ``out_power[15:0]``
south           x 21.1 to 85.6       M5, M7  ``cfg_clk`` (M5), ``cfg_rst_n`` (M7), ``reg_req``, ``reg_we``,
                                             ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
                                             ``reg_rdata[31:0]``
south           x 86.4 to 165.5      M5, M7  ``test_mode``, ``scan_en``, ``scan_in[50:0]``, ``scan_out[50:0]``
over the block  y 0.531 to 750.879   M9      ``VDD`` (5 straps), ``VSS`` (6 straps)
==============  ===================  ======  ==============================================================

The sample and result buses meet the block at mid-height, so leave a routing channel beside the west and east edges.
Two instances cannot abut east to west, because their pins would meet. No register reads ``reg_wdata[31:2]``.

Layers and keep-outs
--------------------

Signals are routed on M2 to M7 and the clocks on M4 to M7, inside the specification's M1 to M7 (M1 holds only cell
pins and rails). M8 and M9 carry only the supply mesh. The abstract obstructs M1 to M9 over the outline, so you connect
only at the edge pins and the M9 straps, and nothing of yours may cross the block. The obstruction stops at
y = 750.893 um, 0.6 um short of the north edge, so block that strip too if your router reads only the abstract.

Supply pins and IR drop
-----------------------

The grid runs from the M1 and M2 rails through straps on M5 to M7 and an M8 mesh at a 21.6 um pitch to the M9
straps, 1.6 um wide at a 50 um pitch, which are the supply pins. Each lies under a column of 16 um bump pads:

=====  ===========================  ===================================  =====
Rail   M9 straps, left edge (um)    Bump centres (um)                    Bumps
=====  ===========================  ===================================  =====
VDD    x = 48.4 + 50 i, i = 0 to 4  (50 + 50 i, 50 + 50 j), j = 0 to 13  70
VSS    x = 23.4 + 50 i, i = 0 to 5  (25 + 50 i, 25 + 50 j), j = 0 to 14  90
=====  ===========================  ===================================  =====

Place each instance with its origin on a multiple of 50 um in x and y, so that your bump array lands every bump on a
strap of its own rail. The specification allows 3% of static drop per rail. Because the drops of the two levels add, the
top has 2.5% from its bumps to its own cells and the tile pins, and the tile 0.5% from its M6 pins to its cells.

========  =====  ===========================  ===========================  =====
Level     Share  VDD                          VSS                          Run
========  =====  ===========================  ===========================  =====
mti_top   2.5%   1.59% (11.1 mV), estimate    1.39% (9.8 mV), estimate     047
mti_lane  0.5%   0.23% (1.6 mV)               0.21% (1.5 mV)               047
Sum       3%     1.82%, estimate              1.61%, estimate
========  =====  ===========================  ===========================  =====

Sign-off draws the sustained 224.8 mW below from ideal 0.7 V sources under each pad (``signoff/mti_top.power.toml``),
so your package, bumps and grid are not in these figures. The top's drop is an estimate because the SRAMs' power is.

Power
-----

One instance draws 224.8 mW at TT in the sustained workload of the top bench (``+test=workload``, full symbols at the
full rate), in run 047's sign-off. The activity comes from a simulation without cell delays, so glitches are left out.

==========================================  =======================  =====
Part                                        Power                    Run
==========================================  =======================  =====
12 lane tiles, 13.76 mW each                165.1 mW                 047
12 SRAMs                                    49.2 mW, estimate        047
Top's own cells (clock tree 4.8 mW)         10.4 mW                  047
One instance                                224.8 mW, estimate       047
Two instances                               449.6 mW, estimate       047
==========================================  =======================  =====

The SRAMs count with the access power of their typical-only Liberty views (34.2 mW) and the specification's estimates
of 1.5 mW per 256x256 and 1.0 mW per 256x128 SRAM (15.0 mW), which sign-off adds to it.

Clocks
------

``core_clk`` enters at the middle of the west edge and runs to a spine in the SRAM column, and ``cfg_clk`` enters at
the south edge. The two clocks are asynchronous, and every crossing between them lies inside the block. Insertion
delay is the late rising edge with 5% OCV, as the flat timing of run 047 reads it (``runs/flat_timing``):

============================  ======  ========================  ========================
Clock and sinks               Sinks   SS mean (min to max), ps  FF mean (min to max), ps
============================  ======  ========================  ========================
core_clk, top registers       2,861   747.8 (720.5 to 802.0)    464.2 (442.1 to 494.9)
core_clk, tile registers      66,012  764.2 (718.4 to 802.0)    474.1 (441.0 to 506.9)
core_clk, SRAM clock pins     12      669.6 (644.4 to 709.0)    408.5 (391.3 to 429.5)
cfg_clk, top registers        216     124.6 (121.5 to 130.0)    71.2 (68.2 to 75.2)
============================  ======  ========================  ========================

The tile's own share, from its pin, is 244.5 ps at SS and 142.3 ps at FF (mean of early and late at its port registers, run 047). The timing
views carry the insertion delay in their arcs. The port budgets count from the mean of the early and late arrival at the
top's registers, 702.4 ps at SS and 436.9 ps at FF for ``core_clk`` and 116.3 ps and 66.6 ps for ``cfg_clk`` (run 047's
sign-off and integration check), so drive each instance's clock pins that much ahead of your registers on its buses.
Clock slew is at most 45.0 ps at TT, and the port registers lie within 20.9 ps of the mean at SS (run 047).

The SRAMs are clocked early on purpose, so that their inputs meet their 50 ps of hold without delay cells. Each SRAM
leads the registers that drive it by 87.8 ps on average at SS (from 57.1 to 107.1 ps; the tree aims at 100 ps), and the
worst SRAM paths keep 251.2 ps of setup at SS and 18.5 ps of hold at FF (run 047, ``runs/047_sram_clock_slack.txt``). These are estimates, because
the SRAMs have only a typical Liberty view, which the constraints derate by 10%.

Port budgets
------------

The functional mode's constraints (``constraints/mti_top_func.sdc``) give the outside these delays, with minimum
delays of 0. The slacks are the integration check's worst over two instances with the outside at exactly its budget,
setup at SS and hold at FF (run 047's views, ``make views``).

=================  ============================================  ===  ========  ===========  ========
Interface          Ports                                         Dir  Budget    Setup        Hold
=================  ============================================  ===  ========  ===========  ========
Range-FFT input    ``in_valid``, ``in_i``, ``in_q``, ``in_bin``  in   400 ps    130.0 ps     55.4 ps
Range-FFT ready    ``in_ready``                                  out  400 ps    140.0 ps     156.6 ps
Doppler ready      ``out_ready``                                 in   450 ps    152.4 ps     80.7 ps
Doppler output     ``out_valid``, ``out_i``, ``out_q``,          out  450 ps    105.4 ps     130.6 ps
                   ``out_power``
Register port in   ``reg_req``, ``reg_we``, ``reg_addr``,        in   2,250 ps  2,256.6 ps   36.9 ps
                   ``reg_wdata``
Register port out  ``reg_ack``, ``reg_rdata``                    out  2,500 ps  2,189.6 ps   120.5 ps
=================  ============================================  ===  ========  ===========  ========

Sign-off drove every input with a BUFx2_ASAP7_75t_L, loaded every output with 10 fF, and used 30 ps of setup and 10 ps
of hold uncertainty with 5% OCV. The functional mode holds ``test_mode`` and ``scan_en`` at 0 and does not time the
scan buses, which carry nothing then. The resets have no budget there, since each is bounded to 1 ns inside the block
and its release is synchronized. In the shift mode (``constraints/mti_top_shift.sdc``) every port, the resets
included, gets 4 ns of the 10 ns cycle.

Resets
------

Both resets are active low and asserted asynchronously, and no port accepts a transfer while the logic behind it is in
reset. Their order is free. Either can be asserted and released alone, in any cycle of traffic, and after both
releases the block is as after power-up. At power-up, hold both low until both clocks run and both minimum lengths
have passed (``interface.rst``, Reset). Keep ``test_mode`` and ``scan_en`` at 0 in the functional mode, and change
``test_mode`` only while both resets are asserted.

==============  ==========================  =========================================================================
Reset           Minimum length              After the release
==============  ==========================  =========================================================================
``core_rst_n``  16 ``core_clk`` cycles,     The SRAMs are swept to zero in 256 cycles, and ``in_ready`` rises at
                ``core_clk`` running        ``core_clk`` edge 267 (266 or 268 for a release near an edge).
``cfg_rst_n``   4 ``cfg_clk`` cycles,       An access may start in the next cycle, and ``reg_ack`` rises at most 3
                ``cfg_clk`` running         ``cfg_clk`` cycles after ``reg_req``. ``STATUS.MIRROR_VALID`` rises within
                                            100 ``cfg_clk`` cycles of the release of both resets.
==============  ==========================  =========================================================================

Test mode and scan
------------------

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks in phase at 100 MHz. ``test_mode`` bypasses the
top's three reset synchronizers and the synchronizer of every tile, so the tester drives the reset of all the block's
logic from the pins, and ``scan_en`` opens the 18 CORDIC clock gates of every tile. In test mode every tile leaves
reset in the cycle in which ``core_rst_n`` rises and raises ``bin_ready`` at the second ``core_clk`` edge after it,
whatever the phase of the release, so the ports behave the same cycle by cycle after each reset (``interface.rst``,
Test mode). Each chain stays in one clock domain and has its own bit of ``scan_in`` and ``scan_out``:

=======================================  =================================  ============  ===========
Bits                                     Chain                              Flops         Clock
=======================================  =================================  ============  ===========
4n + c (n = 0 to 11, c = 0 to 3)         chain c of tile ``u_lane_n``       1,374 to      core_clk
                                                                            1,375
48                                       top                                1,428         core_clk
49                                       top                                1,429         core_clk
50                                       top                                214           cfg_clk
=======================================  =================================  ============  ===========

The lengths, from the scan chain files and floorplan checks of run 047, stay within the specification's 2,000
flops, and the scan shift simulation passes through all 51 chains of run 047's netlists. A chain's ``scan_out`` is
its last flop's QN, so a chain of odd length shifts its data out inverted. A full load takes 1,429 shift cycles
(14.3 us). The two flops of each tile's reset synchronizer and the six of the top's three synchronizers are on no
chain, because the kit has no scan flop with an asynchronous reset, and in test mode nothing reads them.

Hand-off views
--------------

``make views RUN=047`` writes the views of both levels into ``build/views/<level>/`` and runs the
integration check on two instances at SS and FF. With ``VIEWS_FROM_BUILD=1`` it takes the databases in ``build/`` as
they stand, and without it make first reruns every stage whose inputs changed. Below, ``<corner>`` is ``ss``, ``tt``
or ``ff`` and ``<mode>`` is ``func`` or ``shift``.

================================  ===================================================================================
File in ``build/views/mti_top/``  Contents
================================  ===================================================================================
``mti_top.gds``                   Layout, with the tiles merged and the SRAMs as empty cells
``mti_top.lef``                   Abstract
``mti_top_<corner>.lib``          Timing model of the functional mode
``mti_top.v``                     Final netlist
``mti_top_pwr.v``                 Final netlist with ``VDD`` and ``VSS`` pins
``mti_top_<corner>.spef``         Sign-off's extraction (one RC corner, so the three files are the same in run 047)
``mti_top_<mode>_<corner>.sdc``   Constraints as signed off, self-contained, with each clock's reference register
``MANIFEST.tsv``                  Run, commit, SHA-256 and source of every file
================================  ===================================================================================

``build/views/mti_lane/`` holds the same files for the tile, and ``build/views/integration/`` the check's wrapper and
worst paths. In run 047 each level's manifest lists 16 files from run 047 at commit 2d44b6c, with the one file that
the run itself changed (``runs/loop_slack.rst``, by the own checks) named as a dirty tree. The integration check passed at
SS and FF: 286 signal pins agree across netlist, LEF and Liberty, both instances link, and every port class has its
arcs and meets its budget; its self-test then failed it, as it must, on a LEF without ``out_power[7]`` and on a
``core_clk`` reference 500 ps late. The Liberty views cover the functional mode only, so time the shift mode with the netlists and SPEF.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Limitation
     - Figure
     - Shown by
   * - Residual floor (M1)
     - The CORDIC's arithmetic shifts round toward minus infinity. Every stage works at its rows' own scale, so the
       floor follows the clutter. With noise 60 dB below the clutter, a cleared bin cancels 40 to 46 dB at k = 7 where
       double precision cancels 42 to 48 dB, and comes within 1.1 dB of it at k = 4 to 6.
     - ``design_review.rst`` M1, ``runs/numerics.rst``
   * - One clock-to-output arc per output pin
     - A timing view cannot hold both the earliest and the latest path to a pin, so it reads hold at the outputs late.
       In run 047 the tile's views read hold at FF later than flat timing by at most 53.2 ps on ``bin_ready``, 35.5 ps
       on the results, 71.4 ps on the SRAM requests, 10.3 ps on the SRAM write data and 23.2 ps on the status outputs
       (release 1.0: up to 87 ps), and the whole top's hold at FF reads +11.7 ps with the views and +7.1 ps flat. The top's repair takes the tile's gaps as hold margins on the gated outputs' own paths. The top's views
       are written alike, and its ``in_ready``, ``out_valid`` and ``reg_ack`` are gated by its reset synchronizers too.
       Their gap is not measured, so time hold at these ports with the netlists and SPEF.
     - ``runs/047_view_flat_gap.txt``
   * - SRAM layouts, and what sign-off checked of the layout
     - The kit has only LEF and Liberty for ``fakeram7_256x256`` and ``fakeram_256x128``, so ``mti_top.gds`` holds the
       12 SRAMs as empty cells, and DRC and LVS took them as black boxes with their LEF pins. The DRC deck ran on 456 of the top's 2,280 windows. The kit has
       no LVS deck, so the wiring was traced to the cells' pins without device extraction, and it has no antenna
       rules.
     - top sign-off (run 047)
