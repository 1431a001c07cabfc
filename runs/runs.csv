run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,runtime_s,note
bank_place_1,emap_bank,place,0.413,0.000,-0.654,0.099,,356127,18881,53.0,5,first full-size bank; flow constraints; hold is before the clock tree
top_place_1,emap_top,place,-0.123,-1.683,-0.541,0.099,,498973,25919,58.4,4,spine 328.86 um from 1.2 times the synthesized area
top_place_2,emap_top,place,-0.097,-1.694,-0.574,0.099,,498002,25810,51.7,4,spine 366.66 um from 1.35 times the synthesized area
bank_place_2,emap_bank,place,0.922,0.000,-0.657,0.099,,356433,18916,52.3,5,constraints revised; core 1360.80 x 680.40 um
top_place_3,emap_top,place,-0.055,-0.296,-0.586,0.099,,500658,26096,52.3,4,bank views of bank_place_2; spine 362.88 um
