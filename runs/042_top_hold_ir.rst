Runs 042 to 044: the top's hold and IR items after run 040
==========================================================

Run 042: the ECO stage's hold search after the buffers
------------------------------------------------------

Run 042 took run 040's routed top (``5_route.odb``, held as built in a copy of run 040's build, 8 threads) through the
ECO stage of commit ae78347, which looked for hold misses after it had put its slew buffers in, instead of before. It
found 9 pins short of its 10 ps margin at FF (run 040: 8), put in the same 134 slew buffers, routed again to 0 markers
in 3,855 s, and read +26.0 ps setup at SS and -14.8 ps hold at FF with the boundary margins. With the functional
constraints alone, the final database at FF still misses on the same path::

   u_merge.half_result[37]$_DFF_P_/SI   required 489.69 ps   arrival 474.62 ps   slack -15.07 ps

The search did not see it. The likely cause, which was not checked in the session: after ``insert_buffer`` the
driver's net keeps its extracted wire, so the scan path from ``u_merge.row_result[132]`` still timed through the long
wire that the buffer now takes. The change
was withdrawn, and the stage is as in run 040. Design review C12 stays open: the next attempt pads the misses that
remain on the extraction after the ECO's route, or times the changed nets on an estimate of their new wires.

Run 043: the rows at the SRAMs' edges
-------------------------------------

Run 043 built the top of commit ae78347 with one floorplan change on run 033's tile, through the clock tree stage
(6 threads): each row whose edge lies within 0.2 um of an SRAM's halo is cut back to the halo's sides before the taps
go in (``flow/mti_top/floorplan.tcl``). Run 040's rail at y = 728.73 um, the first above the north SRAMs, ran from
x = 112.6 to 180.6 um with vias only at 114.4, 119.8, 173.8 and 179.2 um, where the core's M5 straps reach it; the
straps over the SRAMs stop at y = 728.714 um, at the rail's edge, with no via to it. In run 043's floorplan that rail
stands only beside the SRAMs' halos (112.6 to 120.5 um and 172.7 to 180.6 um), each piece with its vias.

================================================  ==================  ==================
Figure                                            Run 040             Run 043
================================================  ==================  ==================
Rows cut back at the SRAMs' edges                 0                   8
Cells above the north SRAMs, on the first row     40                  0
Cells above the north SRAMs, clock cells          207, 18             202, 18
Detailed placement, setup at SS                   +28.3 ps            +32.3 ps
After the tree, repaired, setup SS and hold FF    -18.4 ps, +16.8 ps  +7.8 ps, +19.1 ps
Hold buffers at the tree (two passes)             2,892 + 268         3,127 + 242
================================================  ==================  ==================

Run 043 was stopped after the tree. The IR drop has not been read on a top with this floorplan, and design review C13
stays open until a sign-off reads it.

Run 044: the hold ECO on run 040's ECO database
-----------------------------------------------

Run 044 ran the hold ECO of commit 435290f (``make top-hold`` with run 040's ``5_3_eco.odb`` held as built, in a copy
of run 040's build, 8 threads). On the extraction of the ECO's route it found one pin short of the 10 ps margin at
FF, the scan input of ``u_merge.half_result[37]``, and put 2 delay cells in front of it, routed again to 0 markers
and extracted the result, in 2,707 s::

   ECO routed, extracted    SS  setup WNS     19.3 ps   hold WNS     -4.0 ps
   ECO routed, extracted    FF  setup WNS    303.2 ps   hold WNS    -15.1 ps
   Hold ECO: 1 pins to pad for hold misses short of 10 ps at FF
   ECO: 2 delay cells in front of 1 pins
   Hold ECO, extracted      SS  setup WNS     28.8 ps   hold WNS     18.6 ps
   Hold ECO, extracted      FF  setup WNS    303.0 ps   hold WNS     11.7 ps

The second pair of figures is taken with the boundary hold margins, which only add to the functional constraints'
hold requirements. The script file was changed on disk while the stage ran (the pass-through message for blocks
without a hold margin, commit a2947ca), and the run failed on the file's changed tail after the stage's last report,
as if the interpreter had read the file as it went. make then deleted ``5_4_hold.odb``, so the final stage and sign-off were not run
on it, and the figures above stand on the stage's log alone.
