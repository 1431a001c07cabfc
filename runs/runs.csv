run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,runtime_s,note
bank_place_1,emap_bank,place,0.413,0.000,-0.654,0.099,,356127,18881,53.0,5,first full-size bank; flow constraints; hold is before the clock tree
top_place_1,emap_top,place,-0.123,-1.683,-0.541,0.099,,498973,25919,58.4,4,spine 328.86 um from 1.2 times the synthesized area
top_place_2,emap_top,place,-0.097,-1.694,-0.574,0.099,,498002,25810,51.7,4,spine 366.66 um from 1.35 times the synthesized area
bank_place_2,emap_bank,place,0.922,0.000,-0.657,0.099,,356433,18916,52.3,5,constraints revised; core 1360.80 x 680.40 um
top_place_3,emap_top,place,-0.055,-0.296,-0.586,0.099,,500658,26096,52.3,4,bank views of bank_place_2; spine 362.88 um
bank_route_1,emap_bank,droute,-0.552,-14.637,0.099,18,0,370919,20084,54.4,10,first routed bank; estimates by set_wire_rc read 0.55 ns better than extraction
bank_route_2,emap_bank,eco,0.040,0.000,0.098,3,0,372843,20469,55.5,45,estimates from the extraction rules; SRAM clock pins on the register tree; one repair round on extracted wires
top_route_1,emap_top,groute,,,,1702,,,,,9,global route failed (GRT-0116); victim SRAM against the north row covered bank pins
top_route_2,emap_top,eco,0.039,0.000,0.068,296,0,439825,24200,,30,victim SRAM centred in the spine with a 40 um channel; 1341 block diodes; banks by their views
bank_signoff_1,emap_bank,signoff,0.258,0.000,0.107,,0,372840,,,1159,SIGNOFF FAIL: electrical port_buffers (44 ports without a buffer) and record
bank_route_3,emap_bank,eco,0.434,0.000,0.100,8,0,370961,20090,55.2,45,buffer_ports at placement
top_route_3,emap_top,eco,0.227,0.000,0.091,435,0,447687,24921,,35,buffer_ports at placement; bank views of bank_route_3
top_signoff_1,emap_top,signoff,0.402,0.000,0.098,,,447687,,,873,SIGNOFF FAIL: equiv and rtl (bank scan_in pins; count_q[34]); structure; crossings; power ir drc lvs levels not judged
top_route_4,emap_top,eco,0.249,0.000,0.077,,0,441393,24635,,35,top segments end on clk before the bank lockup; crossings then passed alone
bank_signoff_2,emap_bank,signoff,0.444,0.000,0.117,,0,370961,,,1336,every layout and timing check passed; SIGNOFF FAIL only on the stale pending row emap_bank:mutants:all
bank_route_4,emap_bank,eco,0.327,0.000,0.063,,0,373511,20356,51.6,45,area allowance 1.285 from bank_route_3; core 1391.04 x 695.52 um
bank_signoff_4,emap_bank,signoff,0.464,0.000,0.080,,0,373510,,,1187,grid failed on the SRAM clock buffers' supply pins and stopped ir; global_connect after the tree
bank_signoff_5,emap_bank,signoff,0.464,0.000,0.080,,0,373510,,,1187,SIGNOFF PASS: 28 checks passed
top_route_5,emap_top,eco,0.230,0.000,0.095,,0,432426,23800,,35,reset tree into each bank bounded to half a core period; bank views of bank_route_4
top_signoff_2,emap_top,signoff,0.287,0.000,0.100,,,432426,,,1205,SIGNOFF FAIL: res_ready unbuffered; port skew 0.508 ns; drop sources stale; bank report path stale so drc lvs levels open
top_route_6,emap_top,eco,0.283,0.000,0.088,,0,433288,23950,,52,port buffers held through repair
top_signoff_3,emap_top,signoff,0.320,0.000,0.096,,0,433290,,,559,28 checks pass; only mutants open (25 of 30)
top_route_7,emap_top,eco,0.232,0.000,0.059,,0,431602,23749,,50,result and skid buffers behind the queue gate
top_signoff_4,emap_top,signoff,0.250,0.000,0.071,,0,431600,,,561,levels failed: the bank's report predates the top RTL change
bank_signoff_6,emap_bank,signoff,0.464,0.000,0.080,,0,373510,,,1187,SIGNOFF PASS on the frozen RTL
top_signoff_5,emap_top,signoff,0.250,0.000,0.071,,0,431600,,,609,SIGNOFF OPEN: 30 checks pass; mutants 25 of 30
bank_signoff_7,emap_bank,signoff,0.464,0.000,0.080,,0,373510,,,990,SIGNOFF PASS; mutants 28 of 30 and 15 of 20 with the SRAM fault models
top_signoff_6,emap_top,signoff,0.250,0.000,0.071,,0,431600,,,656,SIGNOFF PASS; mutants 27 of 30 and 20 of 20
bank_release_1,emap_bank,release,0.464,0.000,0.080,,0,373510,,,620,SIGNOFF PASS with --release (extra DRC rules left out above 10,000 cells)
top_release_1,emap_top,release,0.250,0.000,0.071,,0,431600,,,823,SIGNOFF PASS with --release
bank_closure_before,emap_bank,signoff,0.464,0.000,0.080,,0,373510,,,,signoff --only timing on the a5740c4 layout rebuilt at aa8f4ee; clk port skew 0.048 ns
top_closure_before,emap_top,signoff,0.250,0.000,0.071,,0,431602,23749,,,signoff --only timing on the a5740c4 layout rebuilt at aa8f4ee; clk port skew 0.160 ns; 1328 block diodes
bank_closure_1,emap_bank,signoff,0.409,0.000,0.103,,0,371328,20263,51.3,,clock and reset pins in the middle of the south edge; timing and logic layout decks pass; no whole run
top_closure_1,emap_top,signoff,0.557,0.000,0.103,,0,424909,22387,39.3,,root gates and trunk at the spine centre; 12 diodes; 18 checks pass; power ir drc lvs need the bank's whole report
bank_release_2,emap_bank,release,0.409,0.000,0.103,,0,371330,,,1450,make signoff from a fresh clone of 16afbf0: 28 checks pass; record fails on power_mw (stale signoff.csv)
top_release_2,emap_top,release,0.557,0.000,0.103,,0,424909,22387,,5768,make signoff from a fresh clone of 16afbf0: 28 checks pass; levels and record fail on stale signoff.csv rows; checks and sims pass
bank_release_3,emap_bank,release,0.409,0.000,0.103,,0,371328,20263,51.3,1684,release 1.0: make signoff from a fresh clone of 342c66d: SIGNOFF PASS 29 checks
top_release_3,emap_top,release,0.557,0.000,0.103,,0,424909,22387,,1160,release 1.0: make signoff from a fresh clone of 342c66d: SIGNOFF PASS 30 checks; make checks and 18 sims pass; 4354 s in all
bank_pins_1,emap_bank,signoff,0.593,0.000,0.107,,0,373619,20381,51.6,2600,pin map from the pin table (efbcab6): 29 checks pass; record fails on the figures of release 1.0 in signoff.csv
top_pins_1,emap_top,signoff,0.397,0.000,0.104,,0,423847,22211,,1460,pin map from the pin table (efbcab6): 29 checks pass; levels and record fail on the figures of release 1.0; make checks and make sims pass
top_full_deck_1,emap_top,drc,,,,,0,,,,5413,the kit's whole deck with the extra rules on the layout of release 1.1: no marker
bank_release_4,emap_bank,release,0.593,0.000,0.107,,0,373619,20381,51.6,2232,release 1.1: make signoff from a fresh clone of 14ca1c3: SIGNOFF PASS 29 checks
top_release_4,emap_top,release,0.397,0.000,0.104,,0,423847,22211,,1717,release 1.1: make signoff from a fresh clone of 14ca1c3: SIGNOFF PASS 30 checks; make checks (11) and 18 sims pass; 6887 s in all
bank_pre12_1,emap_bank,signoff,0.443,0.000,0.072,,0,373177,,,,leaf gates (layouts of 2590eaa): SIGNOFF PASS 29 checks; make checks fails skew 0.904 ns
top_pre12_1,emap_top,signoff,0.596,0.000,0.099,,0,439110,,,,leaf gates (layouts of 2590eaa): SIGNOFF PASS 30 checks
top_pre12_2a,emap_top,signoff,0.143,0.000,0.099,,0,436960,,,1296,SRAM clock on a register leaf (b1ca277): crossings fails where a synchronizer's first stage feeds a lockup latch
top_pre12_2b,emap_top,signoff,0.280,0.000,0.107,,,445522,23894,,3333,scan rule (a9b89c8): levels drc and lvs fail because no bank run had judged the bank GDS rewritten by make handoff; bank then signed off again
bank_pre12_2,emap_bank,signoff,0.399,0.000,0.067,,0,381565,20842,52.7,2719,layouts of a9b89c8: SIGNOFF PASS 29 checks; figures recorded
top_pre12_2,emap_top,signoff,0.280,0.000,0.107,,0,445522,23894,,1333,layouts of a9b89c8: SIGNOFF PASS 30 checks; figures recorded; make checks (12) and 18 sims pass
bank_release_5,emap_bank,release,0.399,0.000,0.067,,0,381565,20842,52.7,2756,release 1.2: make signoff from a fresh clone of d37f365: SIGNOFF PASS 29 checks
top_release_5,emap_top,release,0.280,0.000,0.107,,0,445522,23894,,1516,release 1.2: make signoff from a fresh clone of d37f365: SIGNOFF PASS 30 checks; make checks (12) and 18 sims pass; 7558 s in all
bank_eco_1,emap_bank,function_eco,0.122,0.000,0.054,,0,382278,20925,52.8,60,revision 2 ECO on release 1.2's routed bank: 56-cell difference + 37 repair buffers; 10 removed; one-cycle path 1.511 -> 1.512 ns; flow figures
top_eco_1,emap_top,function_eco,0.264,0.000,0.103,,0,445533,23896,40.8,40,revision 2 ECO on release 1.2's routed top with the ECO'd bank's views: 9 cells added; 7 removed; flow figures
bank_eco_pre_1,emap_bank_eco,signoff,0.377,0.000,0.066,,0,382278,20925,52.8,3187,ECO'd bank (working tree at b127e76): SIGNOFF PASS 31 checks; 8.44 mW; mutants 26/30 17/20; figures recorded
top_eco_pre_1,emap_top_eco,signoff,0.279,0.000,0.107,,0,445533,23896,,1499,ECO'd top (d024352): SIGNOFF PASS 31 checks; 47.98 mW; mutants 27/30 19/20; figures recorded
bank_release_6,emap_bank_eco,release,0.377,0.000,0.066,,0,382278,20925,52.8,,release 1.3: make signoff from a fresh clone of 4fcfc7f: SIGNOFF PASS 30 checks (lock n/a in a fresh clone); mutants 26/30 16/20
top_release_6,emap_top_eco,release,0.279,0.000,0.107,,0,445533,23896,,,release 1.3: make signoff from a fresh clone of 4fcfc7f: SIGNOFF PASS 31 checks; make checks (12) and 18 sims pass; TAP sim 3/3; 8833 s in all
bank_eco_rebuild_1,emap_bank_eco,signoff,0.377,0.000,0.066,,0,382278,20925,52.8,1415,release 1.3's ECO'd bank rebuilt on a new machine (bit-identical DEF) with revision 3's top RTL around it in the bench of revision 2: SIGNOFF PASS 31 checks; 8.44 mW; its exports feed make checks of release 1.4
top_rev3_try_1,emap_top_rev3,signoff,0.352,0.000,0.080,,,436476,22930,,1017,new top of revision 3 (working tree at dbf4111): clocks failed port skew 0.549 ns (limit 0.5) on u_victim.dst_valid_q; power ir drc lvs levels waited for the bank's report; record had no row
top_rev3_pre_1,emap_top_rev3,signoff,,,,,,436481,22930,,,stopped: the GDS was still that of top_rev3_try_1 (drc gds/wires and gds/cells failed); the run was ended before its mutants
top_rev3_pre_2,emap_top_rev3,signoff,0.352,0.000,0.080,,0,436481,22930,,1126,release 1.4 top (3dd8141) with the port register sizing: SIGNOFF PASS 30 checks; 47.43 mW; mutants 27/30 19/20; figures recorded
bank_eco_pre_2,emap_bank_eco,signoff,0.377,0.000,0.066,,0,382278,20925,52.8,1493,release 1.4 bank (3dd8141) with revision 3's bench: SIGNOFF PASS 30 checks; 8.44 mW; mutants 26/30 17/20; figures recorded (unchanged)
top_rev3_function,emap_top_rev3,function,,,,,,,,,542,3c2ac8a (start fields under their own condition; same netlist): lock design bench coverage mutants rtl pass; 100% lines and branches; control survivor 107 (start_schedule_q never written) survived
top_rev3_function2,emap_top_rev3,function,,,,,,,,,634,bench with the BIST_DONE order check of the scheduled BIST: lock design bench coverage mutants pass; 27/30 19/20 (survivors 5 12 16 97; 107 killed); 100% lines and branches
bank_release_7,emap_bank_eco,release,0.377,0.000,0.066,,0,382278,20925,52.8,,release 1.4: make signoff from a fresh clone of 0c83ddf: SIGNOFF PASS 30 checks (lock n/a in a fresh clone); mutants 26/30 17/20
top_release_7,emap_top_rev3,release,0.352,0.000,0.080,,0,436481,22930,,,release 1.4: make signoff from a fresh clone of 0c83ddf: SIGNOFF PASS 30 checks; 47.43 mW; mutants 27/30 19/20; make checks (12) and 18 sims pass; TAP sim 3/3; 4374 s in all
top_rev4_flow_1,emap_top_rev4,final,0.103,0.000,0.098,,0,440850,23297,40.4,126,revision 4 top laid out anew (make top-rev4 at 8 threads; synthesis included): latest port register 0.242 ns after the mean so no tree buffer sized; flow figures
top_rev4_pre_1,emap_top_rev4,signoff,0.298,0.000,0.103,,,440850,23297,,2297,first sign-off of the revision 4 top with revision 3's bench: lvs drc levels failed on the bank's GDS rewritten by make top-rev4 (new date in its header); record had no row; all other checks passed; mutants 28/30 19/20
bank_eco_pre_5,emap_bank_eco,signoff,0.377,0.000,0.066,,0,382278,20925,52.8,2228,release 1.5 bank (bit-identical DEF) on the rewritten GDS with revision 3's bench: SIGNOFF PASS 31 checks; 8.44 mW; mutants 26/30 17/20
top_rev4_pre_2,emap_top_rev4,signoff,0.298,0.000,0.103,,0,440850,23297,,1274,release 1.5 top (working tree of 078160a) with revision 4's bench: SIGNOFF PASS 30 checks; 47.64 mW; port skew 0.207 ns; mutants 28/30 19/20; figures recorded
bank_release_8,emap_bank_eco,release,0.377,0.000,0.066,,0,382278,20925,52.8,,release 1.5: make signoff from a fresh clone of f85d776: SIGNOFF PASS 30 checks (lock n/a in a fresh clone); 8.44 mW; mutants 26/30 17/20
top_release_8,emap_top_rev4,release,0.298,0.000,0.103,,0,440850,23297,,,release 1.5: make signoff from a fresh clone of f85d776: SIGNOFF PASS 30 checks; 47.64 mW; port skew 0.207 ns; mutants 28/30 19/20; make checks (12) and 18 sims pass; TAP sim 3/3; 4540 s in all
top_rev5_flow_1,emap_top_rev5,final,0.066,0.000,0.081,,0,441440,23428,40.4,118,first layout of revision 5 (make top-rev5 at 8 threads; synthesis included) from the RTL that ignored a start at the edge clearing the sent one; replaced before sign-off
bank_eco_pre_6,emap_bank_eco,signoff,0.377,0.000,0.066,,0,382278,20925,52.8,1367,release 1.6 bank (bit-identical DEF) after make top-rev5 rewrote its GDS: SIGNOFF PASS 31 checks; 8.44 mW; mutants 26/30 17/20
top_rev5_pre_1,emap_top_rev5,signoff,,,,,,441440,23428,,,sign-off of the first revision 5 layout; stopped after 9 checks (all passed) when the RTL changed
top_rev5_flow_2,emap_top_rev5,final,0.332,0.000,0.073,,0,440268,22989,40.3,84,revision 5 top laid out anew (make top-rev5 at 8 threads; synthesis included): latest port register 0.272 ns after the mean so no tree buffer sized; flow figures
top_rev5_pre_2,emap_top_rev5,signoff,0.483,0.000,0.083,,0,440268,22989,,1058,release 1.6 top with the first revision 5 case: 29 checks passed; levels failed because the bank's report predates the new top RTL (the bank's run reads the top's sources); 47.87 mW; port skew 0.248 ns; mutants 28/30 19/20; figures recorded
bank_release_9,emap_bank_eco,release,0.377,0.000,0.066,,0,382278,20925,52.8,,release 1.6: make signoff from a fresh clone of 0dda05c: SIGNOFF PASS 30 checks (lock n/a in a fresh clone); 8.44 mW; mutants 26/30 17/20
top_release_9,emap_top_rev5,release,0.483,0.000,0.083,,0,440268,22989,,,release 1.6: make signoff from a fresh clone of 0dda05c: SIGNOFF PASS 30 checks; 47.87 mW; port skew 0.248 ns; mutants 28/30 19/20; make checks (12) and 18 sims pass; TAP sim 3/3; 4367 s in all
top_full_deck_5,emap_top_rev5,drc,,,,,0,440268,22989,,3080,make drc-full-top-rev5 on the release 1.6 top (working tree at 0dda05c): whole deck with the extra rules; no marker
