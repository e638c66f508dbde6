run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial-synthesis,41c5501,tmc_tile,synthesis,+4,0,,,,3913.7,trial_synthesis.rst
trial-synthesis,41c5501,tmc_top,synthesis,+2,0,,,,79170.0,trial_synthesis.rst
tile-1,41c5501,tmc_tile,global placement,+1.7,0,,,,7475.0,tile_1.rst
tile-1,41c5501,tmc_tile,routed,+15.2,0,+12.3,0,0,7475.0,tile_1.rst
tile-2,a169342,tmc_tile,global placement,+0.5,0,,,,7533.5,tile_2.rst
tile-2,a169342,tmc_tile,routed,+16.1,0,+12.7,0,0,7533.5,tile_2.rst
