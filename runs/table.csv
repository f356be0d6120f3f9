run,stage,std_cells,cell_area_um2,utilization_l_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
synthesis_first,synthesis,105457,14510,,-450,-148429,,,,shared SDC pieces not read; crossing timed as a same-edge path
synthesis,synthesis,91174,12395,,-3,,,,,estimate at a decision_data port
floorplan,floorplan,91174,12714,62.9,,,,,,box 297.00 x 185.76 um; notch 118.80 x 83.70 um
placement,placement,96933,14362,66.5,22.3,0.0,23.6,0.0995,,ideal clocks at SS with OCV and uncertainty; 16 chains stitched
full1,signoff (routed),,15238,,-184.3,,-60.3,,drc 14 rules; router about 300,whole sign-off on the first routed layout; see signoff_full1.rst
cts_first_route,detailed route,,,,,,,,5584 pins without access,macro pins 4 to 36 nm off the M4 tracks; route stopped in pin access
cts,clock tree,102971,14982,,22.2,0.0,5.3,,,estimated wires; clock groups only: 16 scan_in ends miss the scan_in bound by up to 244 ps; hold at FF
groute,global route,105147,15208,,27.1,0.0,6.7,628 tracks on 601 edges,,after repair; hold at FF; shift-mode hold -2.1 ps
route,detailed route,105147,15208,,67.6,0.0,-20.0,,38149 (300 on signal nets),extracted; hold at FF before the ECO
eco,ECO,105920,15267,,21.8,0.0,8.0,,38328 (478 on signal nets),extracted; 6 clock rounds; hold buffers 3.94% of cell area; SLVT 11.3%
placement_grid_ports,placement,97000,14373,66.6,20.4,0.0,25.1,0.0995,0,M7 landing straps under the mesh (grid alone: no markers outside the stock rules); buffers at every port; scan_enable tree; drop mean 10.2 mV
eco_new_placement,ECO,104618,15098,,5.9,0.0,6.5,555 tracks on 541 edges (global route),4867 (291 on signal nets),placement of 00:58 with the new grid; extracted; 8 clock rounds; hold buffers 3.45%; SLVT 6.3%
final1,signoff (routed; clean rebuild of 6838eea),104618,15098,,18.6,0.0,4.0,,drc 10; router 240; lvs 6 shorts,whole sign-off; slack and electrical pass; see signoff_final1.rst
final2,signoff (routed; clean rebuild of b1c6dbe),104618,15098,,18.6,0.0,3.4,,drc 19; router 290; lvs 12 shorts,whole sign-off OPEN: every miss pending; see signoff_final2.rst
final3,signoff (routed; clean rebuild of 0bb14b9),104618,15098,,16.7,0.0,6.4,591 (global route),drc 19; router 290; lvs 12 shorts,whole sign-off; the final netlist loads; power 263.6 mW; ir 2.66% VDD and 10.74% VSS fed over all M9 pins; see signoff_final3.rst
final3_bumps,signoff --only power and ir (final3's database),,,,,,,,,feed points at the assumed bumps: 5.25% VDD and 11.77% VSS; see power_grid.rst
trial_stacks,ECO,,,,10.3,0.0,6.4,41 (global route),47 on signal nets (flow's count),bands of rows at histograms 0 and 1; macros on the tracks; register-file stacks of our own; see routing_channels.rst
trial_mesh,ECO,106063,15405,,17.9,0.0,6.2,15 (global route),138 on signal nets (flow's count),M8 and M9 every 8 um per net; see routing_channels.rst
trial_margin,ECO,106329,15259,,17.0,0.0,16.3,,46 on signal nets (flow's count),south pins on M5; hold margin 20 ps at global route; SLVT 8.5%
trial_strips,ECO,107248,15451,,9.8,0.0,14.1,,16 on signal nets (flow's count),M5 strips inside the macros' pin edges; SLVT 16.7%; output-buffer chain 1 -69.8 ps off after the clock rounds
final4,signoff (routed; clean rebuild of d55f29f's flow; ECO at 1810cd1),107212,15448,,28.3,0.0,14.1,29 (global route),drc 1; router 0; lvs passes,whole sign-off FAIL on configuration only (crossing list; stale routing row); ir 3.58% VDD and 6.29% VSS at the bumps; power 266.2 mW; see signoff_final4.rst
trial_landing_every_strap,ECO,107822,15378,,6.6,0.0,16.3,101 (global route),9764 on signal nets (flow's count),landing under every M9 strap and register-file stacks on every bar; the ECO's last detailed route did not close; not taken; see power_grid.rst
final5,signoff (final4's layout; configuration at 7b5411e),107212,15448,,28.3,0.0,14.1,,drc 1; router 0; lvs passes,whole sign-off OPEN: 26 pass; ir and drc pending; recorded runs/signoff.csv; see signoff_final4.rst
clock_groups_cts,clock tree,102020,14926,,17.2,0.0,5.0,,,estimated wires; each scheduled group on its own tree behind one tap and root delay; groups at -60.0/-56.7/+40.2 ps with worst sinks +4.2/-8.8/+0.3 ps off (buffer/histogram/carry); 4 threads; see clock_groups.rst
clock_groups_trim,clock trim,106766,15452,,11.4,0.0,11.1,,6418 (16 on signal nets; flow's count),extracted; one round: 31 cells changed flavour and 5 leaves size; every group sink within 5 ps at its end (buffer group spread 33 ps before it); see clock_groups.rst
clock_groups,ECO,106766,15452,,11.4,0.0,11.1,,6418 (16 on signal nets; flow's count),extracted; ECO passed through; own clock check passes: buffer -60.4 (worst +4.9) histogram -60.7 (-4.9) carry +38.1 (-2.1) ps; core_clk 333.9 to 351.1 ps; hold buffers 4.11%; SLVT 16.0%; see clock_groups.rst
hyb,drop estimate (final4's placement and routing; new grid's supply nets),107212,15448,,,,,,,VDD 2.36% (16.5 mV) VSS 2.33% (16.3 mV); macro straps and channel straps; see power_grid.rst
g1,detailed route (grid of hyb),107759,15552,,42.8,0.0,-16.4,57 (global route),6419 (6400 Rect Only on M6 at the macro links),not taken; see power_grid.rst
hyb2,drop estimate (final4's placement and routing; grid with band straps),107212,15448,,,,,,,VDD 4.86% (34.0 mV at the notch corner) VSS 1.52% (10.7 mV); see power_grid.rst
g3,ECO (grid with band straps; clock groups of clock_groups),106502,15467,,37.2,0.0,13.9,67 (global route),router 0 (sign-off's routing check),VDD 2.04% (14.3 mV) VSS 1.65% (11.6 mV); core_clk 322.3 to 338.0 ps; groups within 4.7 ps; see power_grid.rst
final6,signoff (clean rebuild of 04ee446; release 1.0),106818,15368,63.0,11.7,0.0,10.6,64 (global route),drc 1 (sampled); router 0; lvs passes,whole sign-off FAIL: 26 pass; electrical fails (cfg_rst_n port buffer; fixed in 911471b); drc open; ir 1.15% VDD 1.82% VSS; power 264.7 mW; own checks 8 of 8; see signoff_final6.rst
ci_911471b,landing checks on a clean clone (ECO stage),106851,15370,,6.0,0.0,6.7,66 (global route),1061 after the clock trim (M1 spacing near the notch corner; sign-off routing check fails),second port-buffer pass after repair; the trim's third round route did not close; taken back in d096749; see signoff_final6.rst
t1,routing checks on a rebuild (commit 0afa9f0 before landing: router off M1; route until clean; ports buffered after repair),106851,15370,,15.3,0.0,11.5,66 (global route),drc 0 (sampled); router 16 = full route (12 macro abutment + 4 off-grid pins); sign-off routing passes,slack electrical routing drc by signoff --only: all pass but the stale pending rows; M1 wire 0 um (final6 1720 um); trim passes each closed at the first call; see signoff_final7.rst
final7,signoff (clean rebuild of cb4097c; release 1.0),106851,15370,63.0,15.3,0.0,11.5,66 (global route),drc 0 (sampled); router 0; lvs passes,whole sign-off PASS: 28 pass; ir 1.15% VDD 1.71% VSS; power 264.8 mW (macros 212.3); own checks 8 of 8 and notch-wires; see signoff_final7.rst
ci_0e469ab,landing checks on a clean clone (.ci/run with an empty HOME),106851,15370,,,,,,router 0 (sign-off routing check passes),13 of 13 steps pass in about 41 minutes; same layout as final7
t2,ECO stage in the working build (pins on tracks; SRAM back-to-back gaps; 80 ps clock-path limit; tree sizing),107802,15445,,6.2,0.0,12.2,40 (global route),router 0 (full and trim routes),flow's figures; buffer group 23.4 ps early after the trim; decision carry root net 83.5 ps at SS; see signoff_final9.rst
t3,clock trim from t2's route (leaf delay chains),,,,,,,,router 0,groups within 4.9 ps after three rounds; see signoff_final9.rst
t4,clock trim (repeaters on the routed tree),,,,,,,,,stopped in the trim: the repeater was looked up by a changed name; see signoff_final9.rst
t5,ECO stage (repeater found through its load),107810,15444,,6.2,0.0,12.2,40 (global route),router 0,worst clock net 77.1 ps at SS on the flow's parasitics; see signoff_final9.rst
t6,ECO stage (trim target 74 ps),107817,15447,,6.2,0.0,12.2,40 (global route),router 0,worst clock net 74.6 ps at SS (flow's parasitics); groups within 4.9 ps; see signoff_final9.rst
final8,signoff (clean rebuild of 075387a),107817,15447,63.0,14.6,0.0,12.4,40 (global route),drc 0 (sampled); router 0; lvs passes,SIGNOFF FAIL: crossings (two scan chains ended on crossing launch registers); 27 pass; own checks 9 of 9; clock slew 75.1 ps SS; see signoff_final9.rst
t7,ECO stage (chain ends by the settings),107105,15295,,12.4,0.0,13.3,55 (global route),router 0,signoff --only crossings passes; see signoff_final9.rst
final9,signoff (clean rebuild of 98b8c7f; release 1.1),107105,15295,63.0,18.5,0.0,11.1,55 (global route),drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; ir 1.39% VDD 1.55% VSS; power 264.1 mW (macros 212.4); clock slew 75.4 ps SS 68.0 ps FF; own checks 9 of 9; see signoff_final9.rst
ci_98b8c7f,landing checks on a clean clone (.ci/run with an empty HOME; cores 0-6 beside run final9),107105,15295,,,,,,router 0 (sign-off routing check passes),13 of 13 steps pass in about 49 minutes; same layout as final9
ci_b8a3997,landing checks on a clean clone (.ci/run with an empty HOME; cores 0-6 beside run final9's release run),107105,15295,,,,,,router 0 (sign-off routing check passes),14 of 14 steps pass in about 51 minutes (new step: lock design and bench of the 1500 MHz grade); same 1400 MHz layout as final9
ci_8d0ccca,landing checks on a clean clone (.ci/run with an empty HOME; the machine otherwise idle),107105,15295,,,,,,router 0 (sign-off routing check passes),14 of 14 steps pass in about 40 minutes; same layout as final9
p1,signoff --only slack electrical clocks and own checks on the 1500 MHz grade's working build (pins of the 1400 MHz grade),108510,15453,,15.1,0.0,13.7,80 (global route),router 0,sign-off's three checks pass; own checks 8 of 9: clock-schedule fails (buffer +17.6 ps and histogram +17.8 ps off); see signoff_final10.rst
t8,clock trim of the 1500 MHz grade one level above the leaves,,,,,,,,router 0,histogram within 4.6 ps; buffer still +13.1 ps off (flow's figures); stopped in its fifth extra round; see signoff_final10.rst
t9,and the root chain one cell shorter for a group that stays late,,,,,,,,router 0,the leaf rounds centred the root again and the buffer group swung between -37 and +12 ps; stopped; see signoff_final10.rst
t10,root centring left to the leaf chains once the root has moved,108511,15453,,5.0,0.0,16.2,80 (global route),router 0,flow's figures; groups within 4.7 ps; 1500 MHz hand-off checks 3 of 3 and negatives 4 of 4; the 1400 MHz rebuild keeps final9's final DEF; see signoff_final10.rst
final10,signoff of the 1500 MHz grade (clean rebuild of 5f8ef81; release 1.2),108511,15453,63.3,15.1,0.0,14.0,80 (global route),drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; ir 1.94% VDD 1.61% VSS at the scaled macro power; power 282.2 mW (macros 226.1); clock slew 75.0 ps SS 67.4 ps FF; own checks 9 of 9; see signoff_final10.rst
final11,signoff of the 1400 MHz grade (clean rebuild of 5f8ef81; release 1.2),107105,15295,63.0,18.5,0.0,11.1,55 (global route),drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; final DEF equal to final9's (sha256 71acb9b1...); ir 1.39% VDD 1.55% VSS; power 264.1 mW; own checks 9 of 9; see signoff_final10.rst
ci_07aa485,landing checks on a clean clone (.ci/run with an empty HOME; beside run final12's sign-off),107105,15295,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 25 minutes (new steps: pins and pins_negative); same 1400 MHz layout as final9
final12,signoff of the 1500 MHz grade repeated on a new machine (clean rebuild of 5f8ef81; release 1.2),108511,15453,63.3,15.1,0.0,14.0,80 (global route),drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass with final10's figures; --record wrote the same rows; own checks 9 of 9; hand-off checks 3 of 3 and negatives 4 of 4; see signoff_final10.rst
final13,signoff of the 1400 MHz grade repeated on a new machine (clean rebuild of 5f8ef81; release 1.2),107105,15295,63.0,18.5,0.0,11.1,55 (global route),drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass with final11's figures; final DEF equal to final9's; --record wrote the same rows; own checks 9 of 9; hand-off checks 3 of 3 and negatives 4 of 4; see signoff_final10.rst
release_final12,signoff run --release on run final12's build (1500 MHz; release 1.2),108511,15453,,15.1,0.0,14.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 29 pass; record 16 of 16; nothing open; see release_final12.rst
release_final13,signoff run --release on run final13's build (1400 MHz; release 1.2),107105,15295,,18.5,0.0,11.1,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 29 pass; record 16 of 16; nothing open; see release_final12.rst
drc_seed2_1.2,signoff run --only drc --seed 2 on run final12's and final13's layouts,,,,,,,,drc 0 on each (a second draw of 114 of 570 windows),PASS in 1157 s (1500 MHz) and 1172 s (1400 MHz); see release_final12.rst
ci_8883987,landing checks on a clean clone (.ci/run with an empty HOME; the machine otherwise idle),107105,15295,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in about 25 minutes; same layout as final9
ci_55a380b,landing checks on a clean clone (.ci/run with an empty HOME; the machine otherwise idle),107105,15295,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in about 25 minutes; same layout as final9; the commit after it changes only the README
s1,layout of the 1400 MHz grade with spare cells (57 clusters) and the first VDD strap at the notch edge (working build),109899,15639,,1.0,0.0,15.3,,router 0 in every route,flow's timing; insertion 338.1 to 375.9 ps; sign-off subset (placement structure crossings lvs grid equiv electrical parasitics slack macros routing) passed with the spares in; see signoff_final14.rst
s2,s1 with clock gates counted at their registers' centre when the trunk is split (working build),108578,15552,,3.5,0.0,13.4,,router 0 in every route,insertion 328.4 to 345.8 ps; a histogram leaf sized up to BUFx24 legalized 47.6 um away and one group sink ended 30.4 ps off its schedule; see signoff_final14.rst
s3,s2 with the trim's legalization freeing the changed cells' neighbours (working build),108570,15551,,3.5,0.0,13.4,,router 0 in every route,groups within 3.7 ps; insertion 327.3 to 344.8 ps; sign-off subset (design bench rtl power ir clocks gatesim) passed; final DEF equal to final14a's
final15a,signoff of the 1500 MHz grade at 872bb82 (clean clone; first notch strap at 174.456 um),110210,15840,63.3,18.6,0.0,10.2,,drc 0 (sampled); router 0 in every route; lvs passes,SIGNOFF PASS 28; VDD drop peak beside the notch 6.50 mV (from 13.61) but its 8 um bin still 0.09 mV above its neighbours; own checks 9 of 9; see signoff_final14.rst
final14a,flow of the 1400 MHz grade at 872bb82 (clean clone),108570,15551,,3.5,0.0,13.4,,router 0 in every route,stopped during its sign-off run when the grid changed
final14b,flow of the 1400 MHz grade at 85d45dc (clean clone; VDD strap at the row end),108932,15531,,6.4,0.0,11.8,,router 0 in every route,flow's insertion 348.3 to 370.5 ps (tree builder latency 24 ps above s3's); stopped before sign-off
s4,final14b with the trunk's delay cell left out where the tree is late by itself (working build),109056,15666,,7.6,0.0,9.8,,router 0 in every route,insertion 327.0 to 349.7 ps; groups within 7.0 ps; final DEF equal to final14's
final15b,signoff of the 1500 MHz grade at ce4f211 (clean clone),109151,15693,63.3,,,,,lvs fails: 2 nets open,SIGNOFF FAIL: lvs and parasitics on two histogram branch nets that a trim round left without wires; see signoff_final14.rst
final15,signoff of the 1500 MHz grade (clean clone of d866729; release 1.3),109151,15693,63.3,20.9,0.0,12.2,,drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9; hand-off checks 4 of 4 and negatives 5 of 5; the flow at d68544b writes the same final DEF; see signoff_final14.rst
final14c,signoff of the 1400 MHz grade (clean clone of d866729),109056,15666,63.0,18.8,0.0,10.3,,drc 0 (sampled); router 0 in every route; lvs passes,sign-off PASS 28 but own checks 8 of 9: clock slew 82.7 ps at the cfg_clk return chain's input at SS (limit 80 ps); see signoff_final14.rst
release_final15,signoff run --release on run final15's build (1500 MHz; release 1.3),109151,15693,,20.9,0.0,12.2,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 29 pass; record 16 of 16; see release_final14.rst
drc_seed2_final15,signoff run --only drc --seed 2 on run final15's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1739 s; see release_final14.rst
ci_d866729,landing checks on a clean clone (.ci/run with an empty HOME; beside sign-off runs on the same machine),109056,15666,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 36 minutes
final14,signoff of the 1400 MHz grade (clean clone of d68544b; release 1.3),109028,15706,63.0,46.7,0.0,12.4,,drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9 (clock slew 78.3 ps at SS); insertion 330.3 to 350.1 ps; hand-off checks 4 of 4 and negatives 5 of 5; see signoff_final14.rst
release_final14,signoff run --release on run final14's build (1400 MHz; release 1.3),109028,15706,,46.7,0.0,12.4,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 29 pass; record 16 of 16; see release_final14.rst
drc_seed2_final14,signoff run --only drc --seed 2 on run final14's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1514 s; see release_final14.rst
ci_7e4a1c2,landing checks on a clean clone (.ci/run with an empty HOME; the machine otherwise idle),109028,15706,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 31 minutes; same layout as final14; the commits after it change only the README and this table
t16,signoff of the 1400 MHz grade (clone of c99f2ac without the locked limits beside it; release 1.4 trial),108619,15801,63.0,45.4,0.0,13.9,,drc 0 (sampled); router 0,SIGNOFF FAIL: 27 pass; record check failed against release 1.3's rows (wire length 781915 um; excepted endpoints 7108); see signoff_final19.rst
final16,signoff of the 1400 MHz grade (clean clone of 0c1f638),108619,15801,63.0,45.4,0.0,13.9,,drc 0 (sampled; seed 2 also 0); router 0,SIGNOFF PASS: 28 pass; own checks 9 of 9; not released: its pins were placed afresh and moved; see signoff_final19.rst
final17,signoff of the 1500 MHz grade (clean clone of 0c1f638),109448,15704,63.4,13.4,0.0,11.6,,drc 0 (sampled); router 0,SIGNOFF PASS: 28 pass; own checks 8 of 9: clock schedule failed (core_clk 316.2 to 334.3 ps at SS); see signoff_final19.rst
final18,signoff of the 1500 MHz grade (clean clone of b2f9480; release 1.4; same final DEF at 7810c8b),108913,15565,63.4,18.3,0.0,12.4,,drc 0 (sampled; seed 2 also 0); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9; insertion 334.3 to 352.7 ps; hand-off checks 4 of 4 and negatives 5 of 5; see signoff_final19.rst
final19,signoff of the 1400 MHz grade (clean clone of 7810c8b; release 1.4),108889,15683,63.0,20.1,0.0,12.5,,drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9; insertion 338.7 to 357.9 ps; see signoff_final19.rst
drc_seed2_final16,signoff run --only drc --seed 2 on run final16's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS; layout not released
drc_seed2_final18,signoff run --only drc --seed 2 on run final18's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1252 s; see release_final19.rst
drc_seed2_final19,signoff run --only drc --seed 2 on run final19's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1483 s; see release_final19.rst
release_final19,signoff run --release on run final19's build (1400 MHz; release 1.4),108889,15683,,20.1,0.0,12.5,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 29 pass; record 16 of 16; see release_final19.rst
ci_968bb4c,landing checks on a clean clone (.ci/run with an empty HOME; beside the 1400 MHz release run),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 38 minutes
release_final18,signoff run --release on run final18's build (1500 MHz; release 1.4),108913,15565,,18.3,0.0,12.4,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 29 pass; record 16 of 16; see release_final19.rst
t20,signoff of the 1400 MHz grade (clone of 3568904; trial without --record),106955,15456,62.8,27.6,0.0,10.0,,drc 0 (sampled); router 0 in every route; lvs passes,SIGNOFF FAIL: 28 pass; record failed (wire length 750272 against release 1.4's 772593); bench without the two new parts; see signoff_final20.rst
t21,signoff of the 1500 MHz grade (clone of 3568904; trial without --record),108921,15567,63.3,15.6,0.0,11.0,,drc 0 (sampled); router 0 in every route; lvs passes,SIGNOFF FAIL: 28 pass; record failed (excepted endpoints 7108 against 7105); see signoff_final20.rst
final20,signoff of the 1400 MHz grade (clean clone of add1584; release 1.5),106955,15456,62.8,27.6,0.0,10.0,,drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9; insertion 324.1 to 354.7 ps; hand-off checks 4 of 4 and negatives 5 of 5; final DEF as t20's; see signoff_final20.rst
final21,signoff of the 1500 MHz grade (clean clone of add1584; release 1.5),108921,15567,63.3,15.6,0.0,11.0,,drc 0 (sampled); router 0 in every route; lvs passes,whole sign-off PASS: 28 pass; own checks 9 of 9; insertion 321.8 to 346.3 ps; hand-off checks 4 of 4 and negatives 5 of 5; final DEF as t21's; see signoff_final20.rst
ci_add1584,landing checks on a clean clone (.ci/run with an empty HOME; beside runs final20 and final21),,,,,,,,router 0 (sign-off routing check passes),15 of 16 steps pass; the equivalence negative case failed (no answer for the flipped gate); see signoff_final20.rst
drc_seed2_final20,signoff run --only drc --seed 2 on run final20's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1544 s; see release_final20.rst
release_final20,signoff run --release on run final20's build (1400 MHz; release 1.5),106955,15456,,27.6,0.0,10.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 29 pass; record 16 of 16; see release_final20.rst
ci_bb181ad,landing checks on a clean clone (.ci/run with an empty HOME; beside the 1400 MHz release run),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 46 minutes; equivalence negative case a listed miss
drc_seed2_final21,signoff run --only drc --seed 2 on run final21's layout,,,,,,,,drc 0 (a second draw of 114 of 570 windows),PASS in 1664 s; see release_final20.rst
release_final21,signoff run --release on run final21's build (1500 MHz; release 1.5),108921,15567,,15.6,0.0,11.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 29 pass; record 16 of 16; see release_final20.rst
faults_try,signoff run --only lock bench faults (1400 MHz period; 1e0fee5 with the fault entry),,,,,,,,,faults 1 of 1: the core_ready fault caught by resets; see signoff_final22.rst
final22,make signoff on 1e0fee5 (1400 MHz; flow of af8dd0b),106955,15456,,27.6,0.0,10.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 29 pass; faults not applicable; own 9 of 9; figures as final20; see signoff_final22.rst
ci_1e0fee5,landing checks on a clean clone (.ci/run with an empty HOME; beside run final22),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 38 minutes
final23,make signoff GRADE=1500 on 1e0fee5 (1500 MHz; flow of af8dd0b),108921,15567,,15.6,0.0,11.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 29 pass; faults not applicable; own 9 of 9; figures as final21; see signoff_final22.rst
ci_67e9b9a,landing checks on a clean clone (.ci/run with an empty HOME; beside run final23),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 37 minutes; faults 1 of 1
final24,make signoff on 67e9b9a (1400 MHz; flow of af8dd0b),106955,15456,,27.6,0.0,10.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 30 pass; faults 1 of 1; own 9 of 9; figures as final20; see signoff_final22.rst
final25,make signoff GRADE=1500 on 67e9b9a (1500 MHz; flow of af8dd0b),108921,15567,,15.6,0.0,11.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 30 pass; faults 1 of 1; own 9 of 9; figures as final21; see signoff_final22.rst
ci_730e07a,landing checks on a clean clone (.ci/run with an empty HOME),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 38 minutes; faults 1 of 1; the commits after it change README and runs/ only
ci_0a395ec,landing checks on a clean clone (.ci/run with an empty HOME; beside the 1400 MHz flow of final26),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 39 minutes; faults 1 of 1
final26,make gds handoff from an empty build folder then make signoff on 0a395ec (1400 MHz),106955,15456,,27.6,0.0,10.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq: 30 pass; faults 1 of 1; own 9 of 9; figures as final20; see signoff_final26.rst
final27,make gds handoff GRADE=1500 from an empty build folder then make signoff GRADE=1500 on 0a395ec (1500 MHz),108921,15567,,15.6,0.0,11.0,,drc 0 (sampled),SIGNOFF PASS greipaldin_eq_1500: 30 pass; faults 1 of 1; own 9 of 9; figures as final21; see signoff_final26.rst
ci_2626b0b,landing checks on a clean clone (.ci/run with an empty HOME),,,,,,,,router 0 (sign-off routing check passes),16 of 16 steps pass in 34 minutes; faults 1 of 1; the commits after it change README and runs/ only
