run,level,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,mti_lane,00b3364,detailed placement,0.4,0.0,not timed,not routed,not routed,6143.3,48.0,core 151.9 x 84.0 um (aspect 1.81)
002,mti_lane,b2f90a8,detailed placement,65.8,0.0,not timed,not routed,not routed,6105.2,47.9,core 113.8 x 112.1 um (aspect 1.02); SRAM origin 14.016 um above the tile
003,mti_top,00b3364,detailed placement,-2177.7,-110997.3,not timed,495532 (global route estimate),not routed,3889.5,8.3,12 tiles with the 84 um outline; 15739 repair buffers
004,mti_top,8e84bdd,detailed placement,-1108.7,-194251.0,not timed,583343 (global route estimate),not routed,3905.6,6.9,pipelined top RTL; reshaped tiles; modules fenced into bands
005,mti_top,2a72208,detailed placement,-462.4,-61596.0,not timed,not recorded,not routed,3777.3,6.7,as 004 from the same global placement with the modules unfenced
