run,level,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,mti_lane,00b3364,detailed placement,0.4,0.0,not timed,not routed,not routed,6143.3,48.0,core 151.9 x 84.0 um (aspect 1.81)
002,mti_lane,b2f90a8,detailed placement,65.8,0.0,not timed,not routed,not routed,6105.2,47.9,core 113.8 x 112.1 um (aspect 1.02); SRAM origin 14.016 um above the tile
003,mti_top,00b3364,detailed placement,-2177.7,-110997.3,not timed,495532 (global route estimate),not routed,3889.5,8.3,12 tiles with the 84 um outline; 15739 repair buffers
004,mti_top,8e84bdd,detailed placement,-1108.7,-194251.0,not timed,583343 (global route estimate),not routed,3905.6,6.9,pipelined top RTL; reshaped tiles; modules fenced into bands
005,mti_top,2a72208,detailed placement,-462.4,-61596.0,not timed,not recorded,not routed,3777.3,6.7,as 004 from the same global placement with the modules unfenced
006,mti_top,3af112d with the SDC of 754c1b1,detailed placement,-149.3,-888.6,not timed,not recorded,not routed,3782.3,6.7,setup repair at placement; scan paths false in the functional mode
007,mti_lane,3af112d,global route,1.0,0.0,10.1,0,not routed,6442.0,50.5,clock tree and global route with signals on M2-M6; detailed route stopped for the layer change
008,mti_top,3af112d with the SDC of 754c1b1,global route (trial),not timed,not timed,not timed,629580,not routed,3782.3,6.7,trial global route of run 006; 87% of the overflow over the tiles
009,mti_top,754c1b1,detailed placement,-27.8,-144.6,not timed,not routed,not routed,3708.6,6.6,registered merge selects; gate synchronizer fixed at out_valid; M9 at a 50 um pitch
010,mti_lane,1023218,signoff (GDS),20.3,0.0,5.7,0,63,6402.4,50.6,routed on M2-M5; sign-off OPEN; markers at the M6 pins
011,mti_top,1023218,GDS (first pass),-1686.5,-746293.6,-65.2,269273,373526,3717.3,6.6,congested first pass; global route unrepaired; detailed iterations 0 and 1
012,mti_top,1023218 with runs/012_top_wide_bands.patch,global route (trial),-1287.1,-538011.4,-120.5,156126,not routed,3688.7,4.9,20 um edge bands; channel rows cut; tree latency doubled
013,mti_lane,409f8c3 with only core_rst_n buffered,signoff (GDS),30.8,0.0,6.1,0,0,6388.7,63.1,core 90.4 x 112.1 um; pins on M4; sign-off FAIL on 16 unbuffered inputs and stale pending rows
014,mti_lane,af4a1c3,signoff (GDS),28.5,0.0,7.2,0,0,6311.6,62.7,a buffer behind every data input; sign-off PASS
015,mti_top,9d2543c,global route,-149.6,-19141.1,-36.7,0,not routed,3613.6,5.1,placed area; globally placed; trunk and spines with 29 leaf trees; hold margin 70 ps at the tree; repair on the global routes unfinished
016,mti_top,eaa1ba3 with runs/016_top_route_trial.patch,GDS (trial),-158.4,-11561.3,not read,0,0,not recorded,not recorded,run 015's tree routed without repair; routability trial
017,mti_top,5fbe35e,signoff (GDS),-4400.0,-4400.0,-5.1,0,0,3950.7,not recorded,strip clock trees balanced again on the global routes; functional setup met (+27.6 ps extracted at SS); shift setup -4.4 ns on the reset crossing; hold -5.1 ps at FF; 12 clock pins over 60 ps at TT; 336 slew misses at SS; IR and DRC pass
018,mti_top,e008804,signoff (GDS),6.2,0.0,1.8,0,0,4374.4,not recorded,RTL change for the shift reset crossing; hold margin 20 ps routed; clock wires cut at 50 um; sign-off OPEN on 99 slew misses at SS alone; IR 1.91% VDD
019,mti_top,e36b690,signoff (GDS),6.4,0.0,5.3,0,0,4499.9,not recorded,ECO stage on run 018's routed top: 1076 BUFx4f where the extracted slew at SS was over 220 ps; routed again to 0 markers; SIGNOFF PASS (29 checks); IR 1.91% VDD; power 201.37 mW
020,mti_top,da98183,detailed placement (trials),-38.3,-104.2,not timed,not routed,not routed,3889.2,5.5,module regions by data flow; fenced global placement diverged and fenced legalization did not end; registers drawn into their regions instead (trial F)
021,mti_top,da98183,clock tree (stopped at global route),-66.8,not recorded,17.8,not routed,not routed,not recorded,not recorded,register band's core-side registers drawn south missed setup by 78.9 ps after the tree; band cut to the register clock's side
022,mti_top,9822525 and 3a6d066,signoff (GDS),-4.8,-4.8,not read,0,0,not recorded,not recorded,ECO stage pads 85 hold misses at their endpoints; sign-off FAIL on out_ready to out_power[3] by 4.8 ps; stopped in DRC
023,mti_top,10f3a5e,signoff (GDS),20.0,0.0,4.4,0,0,4212.2,not recorded,run 022's routed top through the ECO stage with hold cells on each miss's own branch; SIGNOFF PASS (29 checks); every own check passes; IR 1.80% VDD; power 201.5 mW
024,mti_lane,045e759,signoff (GDS),28.0,0.0,7.1,0,0,6313.1,62.7,release 1.0: clean rebuild by make signoff; SIGNOFF PASS (27 checks) and --release SIGNOFF PASS (28)
024,mti_top,045e759,signoff (GDS),11.6,0.0,3.6,0,0,4223.6,69.8,release 1.0: clean rebuild by make signoff with the tile above; SIGNOFF PASS (29 checks); IR 1.80% VDD; power 201.6 mW
025,mti_top,b0002f1,detailed placement,-4.4,-4.4,not timed,not routed,not routed,3758.5,5.3,trial of the release 1.1 top RTL (out_ready registered with a skid entry) on early views of a tile placed with the new ports only; release 1.0 placed at -38.3 ps
026,mti_lane,5ef4a6a,signoff (GDS),9.0,0.0,5.8,0,0,7007.6,69.6,row exponents and sized output buffers; sign-off FAIL on rtl (Yosys recoded u_scale.sample_bits one-hot) and record (figures of release 1.0); 26 checks pass; IR 0.25%; power 13.73 mW
028,mti_lane,621c165,signoff (GDS),18.1,0.0,1.6,0,0,7004.2,69.6,run 026 without FSM extraction; sign-off FAIL on rtl (303 registers of stages 1 and 2 differ; outputs proved equal); 26 checks pass; recorded in runs/signoff.csv
027,mti_top,5ef4a6a,final (GDS) and sign-off timing only,-13.3,-15.6,1.0,0,not run,not recorded,not recorded,trial on run 026's tile: ECO slew buffers 116 (run 024: 1133) of which 6 on tile outputs; hold cells at the tree 3915; setup misses on u_lane_11/bin_ready to the dispatch and on in_ready, both reset-gated outputs
029,mti_lane,b46de17,final (GDS),18.9,0.0,not timed,0,not run,7062.0,70.0,second reset synchronizer for the five gated outputs (withdrawn in 7b648c8): bin_ready's gate path 50.9 ps after its register path at FF (run 028: 15.4); flow report only; runs/029_lane_gate_reset.rst
030,both,feb3b70,stopped in the tile's global placement,not timed,not timed,not timed,not routed,not routed,not recorded,not recorded,release run stopped once the top's mutant draw on the same RTL failed (25 of 30); produced nothing
031,mti_lane,7b648c8,signoff (GDS),13.7,0.0,6.9,0,0,7015.5,69.7,release 1.1 tile candidate: row stage event runs and k_sel held (898ac6a); SIGNOFF PASS (27 checks) with rtl proving 5536 of 5536 registers; IR 0.27%; power 13.70 mW; recorded in runs/signoff.csv
032,mti_top,21fa4e9,stopped in the first detailed routing pass,-15.9,not recorded,+7.4 (FF),0,not run,not recorded,not recorded,trial on run 031's tile with the boundary margins as minimum delays and the core synchronizer beside in_ready; setup at global route -15.9 ps (sts_sat of the far tile to the status collection, in_ready); hold buffers at the tree 3607 + 440
034,mti_top,104c446 with runs/034_top_mux_fixed.patch,detailed placement,-87.8,-158.5,not timed,not routed,not routed,not recorded,5.3,placement trial in a checkout of its own (6 threads): in_ready met but u_status.sat_row[11] -87.8 ps and u_status.deliver_seen -70.7 ps; the floorplan leaves the core synchronizer to the placer again
035,mti_top,86cc048,detailed placement,-14.4,-21.6,not timed,not routed,not routed,not recorded,5.3,placement trial on early views of run 033's tile (3_place): the far tile's gated outputs meet; misses u_status.deliver_seen (-14.4 ps) and in_ready (-7.2 ps)
033,mti_lane,838fd40 (tile inputs of d5a1e37),signoff (GDS),10.8,0.0,4.3,0,0,7025.5,69.8,gated outputs budgeted at 650 ps outside and the tile ECO stage on (5 buffers); SIGNOFF PASS (26 checks; lock not applicable in its checkout); spreads at FF 5.8 to 55.6 ps; IR 0.23%; power 13.76 mW; recorded in runs/signoff.csv
036,both,c2bb4b4,stopped in the tile's clock tree stage,not timed,not timed,not timed,not routed,not routed,not recorded,not recorded,release run stopped when run 037 showed the top of the same commit missing setup at placement; produced nothing
037,mti_top,c2bb4b4,detailed placement (stopped in the clock tree stage),-37.0,-60.9,not timed,not routed,not routed,3759.4,5.3,top on run 033's final tile (6 threads): u_status.deliver_seen -37.0 ps from the status collection's reset merged into the deliver event's gate at the east edge (design review C11)
038,mti_top,c2bb4b4 with the status collection's first stage without reset,detailed placement,9.3,0.0,not timed,not routed,not routed,3765.9,5.3,placement trial on run 033's tile (4 threads): deliver_seen met; in_ready +10.1 ps from the core synchronizer left to the placer
039,mti_top,c2bb4b4 with the status change and the core synchronizer and mux fixed beside in_ready,detailed placement,28.3,0.0,not timed,not routed,not routed,3762.1,5.3,placement trial on run 033's tile (4 threads): in_ready +126.4 ps; worst the status counters' adder (+28.3 ps); runs/037_top_status_reset.rst
041,mti_top,aaaf16a,stopped in the ECO stage's detailed routing,20.9,0.0,+1.4 (FF),0,0,not recorded,not recorded,top on run 033's tile (6 threads): placement +28.3 ps; global route +6.2 ps setup and +13.1 ps hold; routed and extracted +20.9 ps and +1.4 ps before the ECO stage; ECO 134 slew buffers (120 beside drivers) and 8 hold cells; hold cells at the tree 2892 + 268
040,mti_lane,aaaf16a,signoff (GDS),10.8,0.0,4.3,0,0,7025.5,69.8,release run from an empty build: the tile of run 033 to the cell; SIGNOFF PASS (26 checks; lock not applicable in that checkout) and --release SIGNOFF PASS (28 checks)
040,mti_top,aaaf16a,signoff (GDS),19.3,0.0,-15.3,0,0,not recorded,not recorded,release run from an empty build: sign-off fails slack (hold -15.3 ps at FF on u_merge.row_result[132] to u_merge.half_result[37]/SI after an ECO slew buffer) and IR (3.04% of VDD above the north SRAMs); make signoff stopped before the own checks; runs/040_release_attempt.rst
042,mti_top,99e39da with the ECO stage of ae78347 (withdrawn),signoff timing read by hand,26.0,0.0,-15.1,0,0,not recorded,not recorded,run 040's routed top through the changed ECO stage: 9 hold pads; u_merge.half_result[37]/SI still -15.07 ps at FF; runs/042_top_hold_ir.rst
043,mti_top,ae78347 with the SRAM edge rows cut,clock tree,7.8,0.0,+19.1 (FF),not routed,not routed,not recorded,5.3,top on run 033's tile (6 threads): 8 rows cut back at the SRAMs' edges; no cell on the first row above the north SRAMs (run 040: 40); stopped after the tree
044,mti_top,435290f (hold ECO on run 040's 5_3_eco.odb),hold ECO (routed and extracted; database deleted by make),28.8,0.0,+11.7 (FF),0,0,not recorded,not recorded,1 pin padded with 2 delay cells (u_merge.half_result[37]/SI); hold +11.7 ps at FF and +18.6 ps at SS with the boundary margins; the script failed after its last report because its file was edited during the run; runs/042_top_hold_ir.rst
045,mti_lane,8d274bd,signoff (GDS),10.8,0.0,4.3,0,0,7025.5,69.8,release run from an empty build: the tile of runs 033 and 040; SIGNOFF PASS (27 checks; lock passed) and --release SIGNOFF PASS (28 checks); runs/045_release_candidate.rst
045,mti_top,8d274bd,signoff (GDS),9.1,0.0,11.7,0,0,3712.9,69.6,release run from an empty build: every sign-off item passes (hold +11.7 ps after the hold ECO's 1 delay cell; IR 1.59% VDD; 224.8 mW) but SIGNOFF FAIL (27 passed) on the two rows that signoff/pending still held; make signoff stopped before the own checks; runs/045_release_candidate.rst
046,mti_lane,511b39a (run 045's databases),signoff (GDS),10.8,0.0,4.3,0,0,7025.5,69.8,make signoff on a copy of run 045's build ran no flow stage; SIGNOFF PASS (27 checks) and --release SIGNOFF PASS (28 checks)
046,mti_top,511b39a (run 045's databases),signoff (GDS),9.1,0.0,11.7,0,0,3712.9,69.6,make signoff on a copy of run 045's build ran no flow stage; SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30 checks); own checks PASS (scan-shift, reset-x, tile-reset-fanout, flat-timing, loop-slack, check-floorplan)
047,mti_lane,2d44b6c,signoff (GDS),10.8,0.0,4.3,0,0,7025.5,69.8,release 1.1: clean rebuild by make signoff from an empty build; the tile of runs 033 to 045; SIGNOFF PASS (27 checks; lock passed) and --release SIGNOFF PASS (28 checks); runs/047_release.rst
047,mti_top,2d44b6c,signoff (GDS),9.1,0.0,11.7,0,0,3712.9,69.6,release 1.1: clean rebuild by make signoff with the tile above; SIGNOFF PASS (29 checks) and --release SIGNOFF PASS (30 checks); own checks PASS; IR 1.59% VDD; power 224.8 mW; every figure equal to run 045's; runs/047_release.rst
