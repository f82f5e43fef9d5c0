run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
l2_bank_placement,l2_bank,detailed placement,-53.8,-12765,,,,22005,37851,578fe8d
l2_bank_placement,l2_bank,detailed placement,-205.3,-192666,,,,22035,36978,578fe8d+edits
l2_bank_placement,l2_bank,detailed placement,-36.0,-9738,,,,22105,38109,94e9d89
l2_bank_placement,l2_bank,detailed placement,20.6,0,-6.8,,,21792,33978,5950429
synthesis-first,l2_bank,synthesis,3,,,,,20331,30001,5950429
synthesis-first,purlin_l2,synthesis,3,,,,,5825,29649,5950429
synthesis-first,l2_bank,synthesis LINE_BUFFERS=1,6,,,,,19800,27201,5950429
synthesis-first,l2_bank,synthesis LINE_BUFFERS=3,5,,,,,20793,32417,5950429
l2_bank_placement,l2_bank,detailed placement,42.4,0,-8.8,2126,,21885,34362,c8f5de2
l2_bank_placement,l2_bank,detailed placement,33.3,0,-7.8,,,21856,34324,200f8d3
bank-equivalence,l2_bank,synthesis,5,,,,,19780,26248,6440e0f
l2_bank_placement,l2_bank,detailed placement,19.7,0,-8.9,1875,,21110,29503,9cf83b6
l2_bank_placement,l2_bank,detailed placement,35.2,0,-8.6,,,21141,29787,461f0e0
l2_bank_placement,l2_bank,detailed placement,52.0,0,-9.7,,,21225,30374,c305098
top_placement,purlin_l2,detailed placement (stand-in bank view),-51.6,-10983,29.5,,,,56022,ff643fc
top_placement,purlin_l2,detailed placement (budget view),22.4,0,24.8,,,9627,59074,9904772
top_placement,purlin_l2,detailed placement (bank view),27.0,0,,,,9627,59074,9904772
top_placement,purlin_l2,global route trial,-279.9,-144220,,0,,9627,59074,9904772
top_placement,purlin_l2,detailed placement (budget view M8 10 um),-6.9,-147,27.0,,,9643,58930,9904772
top_placement,purlin_l2,global route trial (M8 10 um),-400.4,-157283,,0,,9643,58930,9904772
l2_bank_placement,l2_bank,detailed placement,14.5,0,18.3,,,21152,30591,f3e601b
top_placement,purlin_l2,detailed placement (budget view 10 ps margin),9.5,0,26.6,,,9637,58964,9904772
top_placement,purlin_l2,global route trial (10 ps margin),-359.2,-137449,,0,,9637,58964,9904772
top_placement,purlin_l2,detailed placement (budget view),13.9,0,27.4,,,8990,51969,a2b7a7a
top_placement,purlin_l2,global route trial,-224.0,-84787,,0,,8990,51969,a2b7a7a
top_placement,purlin_l2,global route trial after repair,19.5,0,,0,,8990,51969,a2b7a7a
top_placement,purlin_l2,detailed placement (budget view),-17.7,-260,27.4,,,8833,51383,0d0cc36
top_placement,purlin_l2,global route trial after repair,-96.3,-5068,,0,,8833,51383,0d0cc36
top_placement,purlin_l2,detailed placement (budget view ports 0.256 um),32.7,0,30.2,,,8953,51621,0d0cc36
top_placement,purlin_l2,global route trial after repair,-91.7,-2469,,0,,8953,51621,0d0cc36
top_placement,purlin_l2,detailed placement (budget view),51.9,0,31.3,,,8955,51707,90ef0b3
top_placement,purlin_l2,global route trial after repair,-101.2,-2724,,0,,8955,51707,90ef0b3
project-checks-first,purlin_l2,flat timing SS func (estimated parasitics),26.1,0,31.3,,,,310563,90ef0b3+b3e8f2e
project-checks-first,purlin_l2,flat timing SS shift (estimated parasitics),7429.9,0,31.3,,,,310563,90ef0b3+b3e8f2e
project-checks-first,purlin_l2,flat timing FF func (estimated parasitics),230.5,0,12.6,,,,310563,90ef0b3+b3e8f2e
project-checks-first,purlin_l2,flat timing FF shift (estimated parasitics),7636.6,0,12.6,,,,310563,90ef0b3+b3e8f2e
l2_bank_route_trial,l2_bank,clock tree,0.8,0,1.1,,,21951,39408,089e163
l2_bank_route_trial,l2_bank,detailed route,-66.0,-3719,-7.2,2912,0,,39408,089e163
l2_bank_route_trial,l2_bank,detailed route,6.2,0,6.2,2891,0,22110,41372,3599ccc
l2_bank_route_trial,l2_bank,final,6.2,0,6.2,,0,22110,41372,58c208a
project-checks-first,purlin_l2,flat timing SS func (bank routed with its tree),2.5,0,29.6,,,,,90ef0b3+3599ccc
project-checks-first,purlin_l2,flat timing SS shift (bank routed with its tree),7419.1,0,29.6,,,,,90ef0b3+3599ccc
project-checks-first,purlin_l2,flat timing FF func (bank routed with its tree),230.5,0,6.1,,,,,90ef0b3+3599ccc
project-checks-first,purlin_l2,flat timing FF shift (bank routed with its tree),7661.5,0,6.1,,,,,90ef0b3+3599ccc
synthesis,l2_bank,synthesis,11,,,,,19880,27283,fd0efee
synthesis,purlin_l2,synthesis,8,,,,,5745,29074,fd0efee
top_placement,purlin_l2,detailed route trial (buses on M6 M7),-182.3,-56768,,,224820,8955,51707,90ef0b3
top_placement,purlin_l2,detailed placement (budget view),42.3,0,31.3,,,8974,51648,90ef0b3
top_placement,purlin_l2,global route trial after repair,-12.3,-121,,0,,8974,51648,90ef0b3
top_placement,purlin_l2,detailed route trial,-179.4,-51870,,,0,8974,51648,90ef0b3
l2_bank_route_trial,l2_bank,final (sign-off slack),-16.4,-93,8.9,,0,22216,42130,8cb3d88
top_placement,purlin_l2,detailed placement (routed bank views),61.9,0,24.6,,,8763,51310,726227a
top_placement,purlin_l2,global route trial after repair,-43.4,-5281,,0,,8763,51310,726227a
top_placement,purlin_l2,detailed route trial,-207.3,-34933,,,0,8763,51310,726227a
top_clock_tree,purlin_l2,clock tree (routed bank views),-137.1,-61594,-58.6,,,10271,64401,726227a
signoff-whole-first,l2_bank,sign-off,-16.4,-93,8.9,,31,22056,42130,dde6f6f
ci-clean-clone,both,CI,,,,,,,,390029f
project-checks-final,both,flat timing SS func (top estimated),-68.5,-2122.6,-46.7,,,,,c5489fe+d049214
project-checks-final,both,flat timing FF func (top estimated),172.7,0,-27.5,,,,,c5489fe+d049214
l2_bank_signoff_fixes,l2_bank,final,6.0,0,12.4,1518,0,22223,42175,c5489fe
l2_bank_signoff_fixes,l2_bank,sign-off (equiv drc clocks slack electrical),7.7,0,11.8,,0,,,c5489fe
gatesim-reset-assertions,l2_bank,gate simulation,,,,,,,,857cecb
gatesim-reset-assertions,purlin_l2,gate simulation,,,,,,,,857cecb
gatesim-reset-assertions,l2_bank,gate simulation (routed layout of 21:36),,,,,,,,a4d7c36
mutants-top,purlin_l2,mutants,,,,,,,,a4d7c36
mutants-top,l2_bank,mutants,,,,,,,,a4d7c36
signoff-bank-pass,l2_bank,sign-off,7.7,0,11.8,,0,6311,42175,e8acf4b
top_clock_tree,purlin_l2,clock tree (bank branch balanced on global routes),-78.1,-5605,-47.3,,,,63748,b1e4a1f
top_routing,purlin_l2,detailed route 25 min (extracted),-55.1,-866,-16.3,,724,,,b1e4a1f
top_routing,purlin_l2,final (20 min route mended),,,,,15551,,,8a60b0f
signoff-top-first,purlin_l2,sign-off (first routed layout),,,,,27690,10827,65719,b75f43e
signoff-top-first,purlin_l2,final (second routed layout; flow extraction),-56.0,-960,-16.0,,,10827,65719,b75f43e
top-views,purlin_l2,timing views and hand-off (second routed layout),,,,,,,,e3013fc+edits
hold-cells,l2_bank,final (signed-off flow again with 4 threads; same netlist),6.0,0,12.4,1518,0,22223,42175,e3013fc
hold-cells,l2_bank,global route failed (scan order keeping the old leaf order),4.0,,10.0,,,,,e3013fc+edits
hold-cells,l2_bank,final (delay cells in hold repair),6.2,0,6.8,1954,0,21912,40696,e3013fc+edits
hold-cells,l2_bank,final (scan order by leaf walk),7.6,0,6.0,2831,0,21727,36593,e3013fc+edits
hold-cells,l2_bank,final (scan order by leaf walk; delay cells in hold repair),3.0,0,13.8,1830,0,21665,36517,e3013fc+edits
hold-cells,l2_bank,final (scan order by tree node),9.2,0,6.0,2576,0,21743,36610,e3013fc+edits
hold-cells,l2_bank,final (scan order by tree node; delay cells in hold repair),4.2,0,10.0,2249,0,21695,36996,e3013fc+edits
hold-cells,l2_bank,global route failed (scan order by leaf walk; input pin delay cells),2.4,,9.8,,,,,e3013fc+edits
hold-cells,l2_bank,final (scan order by tree node; input pin delay cells at the clock tree),0.6,0,12.3,2332,0,21709,36396,e3013fc+edits
hold-cells,l2_bank,final (scan order by tree node; input pin delay cells at both stages),4.7,0,12.1,2332,0,21685,36110,e3013fc+edits
top-closure,purlin_l2,ECO 1 on the second layout (flow extraction),5.7,,5.0,,0,,,8a0f7c6+edits
top-closure,purlin_l2,ECO 1 sign-off partial (slack and electrical),-30.0,,-6.0,,,,,8a0f7c6+edits
top-closure,purlin_l2,clock tree with an H-tree to four column taps (global routes),,,,,,,,8a0f7c6+edits
top-closure,purlin_l2,placement with half-station queues beside their banks,-826.8,-9700,,,,,,8a0f7c6+edits
top-closure,purlin_l2,ECO 4 (flow extraction),-1.8,,5.8,,0,,67472,8a0f7c6
top-closure,purlin_l2,ECO 4 sign-off partial (slack and electrical),-24.7,-184.9,-1.4,,,,,8a0f7c6
top-closure,purlin_l2,ECO 5 with the banks' inputs held to their earliest at FF (flow extraction),-9.8,,-1.9,,0,,,ae8a148+edits
top-closure,purlin_l2,final after the ECO stage (flow extraction),-0.04,,3.7,,0,,68158,ae8a148
top-closure,purlin_l2,flat timing of both levels after the ECO stage (SS func),-30.3,-84.5,-2.3,,,,,ae8a148
top-closure,purlin_l2,whole sign-off after the ECO stage (SIGNOFF OPEN: slack; drc; ir),-13.7,-62.8,-1.0,,27763,10997,68158,ae8a148
ci-clean-clone,both,CI on a clean clone (failed: die area goal),,,,,,,,2025e47
ci-clean-clone,both,CI on a clean clone (passed in 21 min 9 s),,,,,,,,9758731
ci-clean-clone,both,CI on a clean clone (passed in 19 min 20 s),,,,,,,,c9d01c3
signoff-bank-pass,l2_bank,whole sign-off again with the die area goal (SIGNOFF PASS; 28 passed),7.7,0,11.8,,0,6311,42175,69530ac
top-density,purlin_l2,global route after its repair at a placement density of 0.55 (trial),-170.2,,-12.9,110047 tracks over 115%,,,,6e25333+edits
top-density,purlin_l2,global route after its repair at a placement density of 0.45 (trial),-43.4,,-0.09,23814 tracks over 115%,,,,6e25333+edits
top-density,purlin_l2,detailed route at density 0.45 (6 iterations),,,,,0,,,791e189
top-density,purlin_l2,final before the output-driver ECO change (flow extraction),21.9,,-0.77,,0,,67495,791e189
top-density,purlin_l2,sign-off partial before the output-driver ECO change (func SS setup and hold),2.5,,4.9,,,,,791e189
top-density,purlin_l2,flat timing before the output-driver ECO change (SS func),-26.8,-105.1,-5.8,,,,,791e189
top-density,purlin_l2,final after the output-driver ECO change (flow extraction),25.0,,0.12,,0,,68357,141ae46
top-density,purlin_l2,flat timing after the output-driver ECO change (SS func; 5 bank outputs late; 11 registers off the mean),3.7,0,3.2,,,,,141ae46
top-density,purlin_l2,flat timing after the output-driver ECO change (FF func; 16 bank inputs early),162.8,0,5.9,,,,,141ae46
top-density,purlin_l2,static drop of the routed top (make top-drop; VDD/VSS 0.834%/0.734%),,,,,,,,141ae46
ci-clean-clone,both,CI on a clean clone (passed in 24 min 20 s while a top sign-off ran beside it),,,,,,,,baccea0
top-power-grid,purlin_l2,static drop at the grid stage with M8 and M9 at 6.25 um (VDD/VSS 0.60%/0.73% spread over the bank pins; 4.76%/4.93% at their midpoints),,,,,,,,a6667eb
top-power-grid,purlin_l2,make top-drop on a trial grid with M8 at 20 um and M9 at 25 um (fails: VDD/VSS 2.945%/2.236%),,,,,,,,55f67b5+edits
top-density,purlin_l2,whole sign-off stopped in its DRC after 14 checks passed (100 of 856 DRC windows read),,,,,,,,141ae46
top-density,purlin_l2,sign-off groups: slack passes every item; electrical fails on one pin (348.9 ps slew); mutants 27 of 30; drop 4.37%/4.61% (tool row),5.9,0,1.7,,,,68357,141ae46
top-density,purlin_l2,scratch grid with 16-cut V8 and 14-cut V7 arrays: ECO after its repair (flow extraction; drop 0.720%/0.871% at the grid stage),13.1,,6.2,,0,,,141ae46+edits
ci-clean-clone,both,CI on a clean clone (passed in 27 min 1 s while the top's routing ran beside it),,,,,,,,223cbea
top-balance,purlin_l2,detailed route with the wide rule on all 674 input port nets (stopped: 385 markers after 8 iterations),,,,38782 tracks over 115%,385,,,026fb26
top-balance,purlin_l2,global route after its repair,-43.4,,-0.1,23814 tracks over 115%,,,,1a21e46
top-balance,purlin_l2,ECO after its repair rounds (14 slow inputs on the wide rule; bank columns within 3.7 ps),18.6,0,7.2,,0,,,1a21e46
top-balance,purlin_l2,final,25.2,0,-0.45,,0,,69300,1a21e46
top-balance,purlin_l2,flat timing SS func (5 late bank outputs; 12 registers past the spread bound),0.9,0,-3.3,,,,,1a21e46
top-balance,purlin_l2,flat timing FF func (6 early bank inputs),160.9,0,7.2,,,,,1a21e46
top-balance,purlin_l2,make top-drop (VDD/VSS 0.883%/0.871%),,,,,,,,1a21e46
top-balance,purlin_l2,whole sign-off (-j 8 --record): SIGNOFF FAIL with 26 checks passed; slack fails on one input (-2.2 ps); drc and ir open on their tool rows,-2.2,,1.1,,,,69300,1a21e46
top-balance,purlin_l2,scratch ECO with the top's delay rounded down and outputs from 35 ps: flat timing (5 early bank inputs by at most 0.9 ps),12.5,0,4.9,,,,,b443674
top-balance,purlin_l2,scratch ECO as above: sign-off slack 42 of 42 and electrical 13 of 13 and clocks 10 of 10 (group run),8.5,,4.1,,,,,b443674
ci-clean-clone,both,CI on a clean clone with the bench runs beside the builds (passed in 23 min 2 s while the top's sign-off ran beside it),,,,,,,,0a019cf
top-balance,purlin_l2,final of the layout rebuilt at b443674,25.0,0,1.65,,0,,68204,b443674
top-balance,purlin_l2,flat timing of the layout rebuilt at b443674 (5 early bank inputs at FF by at most 0.9 ps),12.5,0,4.9,,,,,b443674
top-balance,purlin_l2,ECO with bank inputs asked for 26 ps after their bank's mean: after its repair rounds,21.1,0,6.3,,0,,,57f125d
top-balance,purlin_l2,final of that layout,23.0,0,2.03,,0,,69296,57f125d
top-balance,purlin_l2,flat timing of that layout (pass: no late bank port and no early bank input; FF hold +6.3 ps),12.5,0,6.3,,,,,57f125d
ci-clean-clone,both,CI on a clean clone (passed in 19 min 51 s beside the top's whole sign-off run),,,,,,,,57f125d
hold-cells,purlin_l2,trial: top's own chains ordered by clock tree node: final (9072 hold cells at SS against 8796),23.5,0,20.3,,0,,69342,57f125d
hold-cells,purlin_l2,trial as above: flat timing (fails: setup -2.6 ps at SS and 2 late bank outputs and 1 early bank input at FF),-2.6,-2.6,12.4,,,,,57f125d
top-balance,purlin_l2,whole sign-off with --record (SIGNOFF OPEN: 27 passed; ir and drc open on their tool rows),3.5,0,3.5,,,,,57f125d
top-balance,purlin_l2,flat timing with the sign-off's parasitics of both levels (SS passes; 6 bank inputs early at FF by up to 6.1 ps),7.7,0,3.5,,,,,57f125d
signoff-bank-pass,l2_bank,whole run with --release (SIGNOFF PASS: 29 passed),7.7,0,11.8,,0,,42175,dff0ae4
ci-clean-clone,both,CI on a clean clone with nothing beside it (passed in 17 min 52 s),,,,,,,,5448395
top-balance,purlin_l2,trial: ECO with 29 ps at bank inputs: flat timing at FF with the sign-off's parasitics (5 bank inputs early by up to 4.4 ps),147.7,0,2.1,,,,68044,a47c2fe
top-balance,purlin_l2,trace: flat FF sessions with the flow's and the sign-off's extraction: bank pins and clock paths (outer columns 10 to 14 ps after inner at FF on the flow's extraction and 18 to 23 ps on the sign-off's; every early input at least 21.4 ps after its own bank's mean),,,,,,,,57f125d
top-balance,purlin_l2,trace: the six inputs timed as the ECO does at FF with the sign-off's top SPEF: at the bank pins 17.7 to 26.2 ps after the flat check's earliest time (the check reads at the driver and leaves out 19 to 31 ps of wire),,,17.0,,,,,57f125d
hold-cells,l2_bank,trial: scan order by tree node taken through both levels: bank final (2367 hold cells against 8944),7.16,0,9.11,,0,,35730,1c3efa7+edits
hold-cells,purlin_l2,trial as above: top final on the reordered bank's views (7792 hold cells against 8796; clock balance needed 28 steps),5.99,0,2.85,,0,,69377,1c3efa7+edits
hold-cells,purlin_l2,trial as above: flat timing (fails: 1 bank output late at SS by 2.3 ps and 2 inputs early at FF by up to 3.9 ps at the drivers),6.5,0,6.1,,,,,1c3efa7+edits
release-1.0,l2_bank,make signoff from a clean clone: whole run with --record (SIGNOFF PASS: 28 passed; figures unchanged),7.7,0,11.8,,0,,42175,1e3f70b
release-1.0,purlin_l2,make signoff from a clean clone: whole run with --record (SIGNOFF OPEN: 27 passed; ir and drc open on their tool rows),3.5,0,3.5,,,,69296,1e3f70b
release-1.0,both,make signoff from a clean clone: project checks (floorplan; channels; top-drop 0.883%/0.871%; xcheck; scan-shift; flat-timing; M6 bands; handoff: all pass),12.5,0,6.3,,,,,1e3f70b
release-1.0,l2_bank,signoff run --release in the same clone (SIGNOFF PASS: 29 passed),7.7,0,11.8,,0,,42175,1e3f70b
ci-clean-clone,both,CI on a clean clone on a new machine (passed in 14 min 32 s beside the top's release run),,,,,,,,ae0da25
release-1.0,purlin_l2,signoff run --release on the layouts rebuilt at ae0da25 (SIGNOFF FAIL: 28 passed; ir 5.34%/5.45% and drc on their tool rows),3.5,0,3.5,,26362,,69296,ae0da25
reset-edges,purlin_l2,final stage of the layout after the reset change (signed-off crossings later failed on its bypass),13.2,0,6.6,,0,,67705,bceddd6
reset-edges,purlin_l2,detailed routing with both bypass terms kept (stopped at 3166 markers),,,,,3166,,,892756b
reset-edges,l2_bank,signoff run --record (SIGNOFF PASS: 28 passed),7.7,0,11.8,,0,,42175,ef70323
reset-edges,purlin_l2,final stage,16.0,0,8.7,,0,,77236,ef70323
reset-edges,both,flat timing with the flow's extraction (fails: 4 bank inputs early at FF by up to 7.2 ps),2.0,0,3.9,,,,,ef70323
reset-edges,purlin_l2,signoff run --record (SIGNOFF FAIL: 26 passed; electrical 2 slew pins; ir and drc on their tool rows),10.3,0,3.2,,25934,,77236,ef70323
ci-clean-clone,both,CI on a clean clone after the reset change (passed in 15 min 48 s),,,,,,,,37cf882
eco-limits,purlin_l2,final stage (ECO rerun from the routed database of ef70323),26.4,0,8.7,,0,,77623,02bb788
eco-limits,both,flat timing with the flow's extraction (passes),12.5,0,5.6,,,,,02bb788
eco-limits,purlin_l2,signoff run --record (SIGNOFF OPEN: 27 passed; ir and drc on their tool rows),10.3,0,6.2,,26116,,77623,02bb788
ci-clean-clone,both,CI on a clean clone after the ECO change (passed in 14 min 44 s),,,,,,,,810be99
rebuild-replaced-machine,l2_bank,signoff run --record from an empty build folder (SIGNOFF PASS),7.7,0,11.8,,0,,42175,975da63
rebuild-replaced-machine,purlin_l2,final stage from an empty build folder,26.4,0,8.7,,,,77623,975da63
rebuild-replaced-machine,purlin_l2,signoff run --record (SIGNOFF OPEN: 27 passed; ir and drc on their tool rows),10.3,0,6.2,,26116,,77623,975da63
rebuild-replaced-machine,both,flat timing with the flow's extraction (passes),12.5,0,5.6,,,,,975da63
ci-clean-clone,both,CI on a clean clone on a replaced machine (passed in 15 min 15 s),,,,,,,,975da63
