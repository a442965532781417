run,state,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,die_area_um2,core_area_um2
trial-1,uncommitted RTL at 24 PMT entries (elaborated with --allow-use-before-declare),place,-36.8,-25.5,,,,10869,,
place-2,commit 24880c0 at 16 PMT entries,place,-38.3,-9.43,,,,11055,,
clock-first,trial 1 netlist,clock (stopped in setup repair),-239.4,-273.8,,,,,,
clock-trial-D,trial 1 netlist,clock (tree only),-200.7,-197.5,-77.3,,,,,
clock-trial-A,trial 1 netlist,clock (tree only),-222.5,-164.5,-96.2,,,,,
clock-trial-B,trial 1 netlist,clock (tree only),-186.3,-137.2,-92.7,,,,,
clock-trial-C,trial 1 netlist,clock (tree only),-219.2,-186.5,-104.6,,,,,
clock-trial-E,trial 1 netlist,clock (tree only),-186.2,-144.3,-90.5,,,,,
clock-trial-F,trial 1 netlist,clock (tree only),-181.2,-133.4,-74.6,,,,,
clock-trial-G,trial 1 netlist,clock (tree only),-241.1,-293.3,-80.4,,,,,
clock-trial-H,trial 1 netlist,clock (tree only),-197.2,-144.4,-113.7,,,,,
clock-C,trial 1 netlist,clock,-184.9,-143.9,14.9,,,12382.0,,
clock-D,trial 1 netlist,clock,-407.0,-326.9,,,,,,
clock-E,trial 1 netlist,clock,-184.9,-145.2,14.2,,,12347.5,,
global-route-C,trial 1 netlist,global route (stopped),,,,2674,,,,
global-route-E,trial 1 netlist,global route,-174.3,-126.9,15.1,0,,,,
signoff-flow-clock,working tree (69731 synthesized cells),clock,-243.7,-277.0,2.0,,,11672.6,,
signoff-flow-global-route,working tree (69731 synthesized cells),global route,-108.0,-143.2,15.1,0,,,,
signoff-flow-detailed-route,working tree (69731 synthesized cells),detailed route (lost at filler placement),,,,,4,,,
place-a,RTL of 36e6fd5 with the staging gap of d8c5199,place,-62.7,-43.60,-17.0,,,11025,,
clock-a,RTL of 36e6fd5 with the staging gap of d8c5199,clock,-221.8,-206.34,12.1,,,12076,,
global-route-a,RTL of 36e6fd5 with the staging gap of d8c5199,global route (ideal clocks),-62.0,-73.71,15.0,0,,12112,,
place-b,commit d8c5199,place,-138.8,-241.23,-17.0,,,11021,,
clock-b,commit d8c5199,clock,-191.2,-363.57,9.1,,,11988,,
global-route-b,commit d8c5199,global route (ideal clocks),-153.7,-234.93,15.0,0,,12041,,
clock-trunk-stock,run A placement (69502 synthesized cells),clock (stock builder),-221.8,-206.30,12.1,,,11726,,
clock-trunk,run A placement (69502 synthesized cells),clock (tap lines),-124.6,-181.00,15.0,,,11654,,
route-a,RTL of 36e6fd5 with the flow of d8c5199,detailed route,,,,0,0,,,
signoff-a,RTL of 36e6fd5 with the flow of d8c5199,sign-off (SIGNOFF FAIL),-211.4,,-62.9,0,0,11763,,
place-c,commit cebe4cd,place,-53.4,-21.92,-14.7,,,10869,,
clock-c,commit cebe4cd,clock (stock builder),-94.9,-57.41,13.5,,,11843,,
global-route-c,commit cebe4cd,global route (ideal clocks),-75.7,-36.12,15.0,0,,11872,,
place-d,commit 3a58bf9,place,-59.3,-9.75,-15.1,,,10941,,
clock-d,commit 0dc535c on the placement of 3a58bf9,clock (tap lines),-102.5,-63.14,13.7,,,11843,,
global-route-d-ideal,commit 0dc535c on the placement of 3a58bf9,global route (ideal clocks),-70.0,-29.21,15.1,0,,11854,,
global-route-d,commit 5f8da45 on the tree of 0dc535c,global route,-125.3,-104.61,14.9,0,,11992,,
place-f,commit 2a11b23,place,-32.2,-0.06,,,,11292,,
clock-f,commit 2a11b23,clock (tap lines; insertion 375.7 ps at SS estimated),-86.5,-27.08,,,,12270,,
global-route-f,commit f0f3709 (chain removal added to the global-route stage of 2a11b23),global route,-67.5,-34.79,8.4,0,,12453,,
route-f,commit f0f3709 flow (RTL of fa2e8ae),detailed route,,,,0,0,,,
signoff-f,commit 2ce6a40 (flow of f0f3709; views from the route; no ECO),"sign-off (not signed off: slack, electrical, clocks, rtl, mutants)",-100.7,-18.38,-9.1,0,0,12453,,
eco-f,commit e675942 on the route of run F (detailed route stopped; not extracted),ECO repair before routing,0.1,0.00,,,,,,
place-g,commit ecbb14d (RTL frozen at 08cf085),place,-4.9,-0.05,,,,11193,79445,76979
clock-g,commit ecbb14d (RTL frozen at 08cf085),clock (tap lines; insertion 374.6 ps at SS estimated),-74.5,-34.49,,,,12278,79445,76979
global-route-g,commit ecbb14d (RTL frozen at 08cf085),global route,-50.1,-0.40,-5.0,0,,12448,79445,76979
route-g,commit ecbb14d flow (RTL frozen at 08cf085),detailed route,,,,0,0,,79445,76979
final-g,commit 02a2f35 (flow of ecbb14d; views from the route; no ECO),final (flow extraction),-32.3,-0.08,-22.4,,,12448,79445,76979
route-g-rebuild,commit 4aadfef (run G rebuilt on a new machine; flow of ecbb14d),detailed route (12 threads: 1 h 01 min),,,,0,0,,79445,76979
eco-repair-g,commit b927ba1 (ECO repair on run G's extracted route),ECO repair (SPEF of the route; changed nets estimated),-8.0,-0.01,-0.8,,,12466,79445,76979
eco-g,commit b1c866a (ECO route of every signal net),ECO detailed route (0 violations in 7 iterations; 55 min),,,,0,0,,79445,76979
final-g-eco,commit b1c866a (views from the ECO),final (flow extraction),-32.8,-0.07,-0.5,,0,12466,79445,76979
place-h,commit 2124ee5 (RTL change after the freeze: write bursts set up in the staging slots),place,-3.6,-0.03,,,,11179,79906,77433
clock-h,commit 2124ee5 (tap target 374.8 ps at SS estimated),clock,-85.0,-34.31,,,,12249,79906,77433
global-route-h,commit fdfd2a2 (repair_design 20% inside the slew and load limits),global route,7.9,0.00,-5.0,0,,12426,79906,77433
route-h,commit fdfd2a2 flow (RTL of 2124ee5),detailed route (12 threads: 57 min; 0 violations in 7 iterations),,,,0,0,,79906,77433
route-h-extracted,commit fdfd2a2 flow (read by the ECO repair from the route's SPEF),extracted route,21.2,0.00,-11.4,,,12426,79906,77433
eco-repair-h,commit 8a04db3 (one clock pad out; 0 slew pins; delay cells only),ECO repair (SPEF of the route; changed nets estimated),18.5,0.00,7.2,,,12450,79906,77433
eco-h,commit 8a04db3 (ECO route of every signal net),ECO detailed route (0 violations in 8 iterations; 54 min),,,,0,0,,79906,77433
final-h-eco,commit 8a04db3 (views from the ECO),final (flow extraction),18.8,0.00,3.0,,0,12450,79906,77433
signoff-h,commit 1a7853f (sign-off command on run H after the ECO),sign-off (own extraction; all corners and modes),18.8,0.00,1.5,,0,12346,79906,77433
signoff-h-clean,commit bcc9c22 (make signoff from a clean checkout; every database the same as run H's),sign-off (own extraction; all corners and modes),18.8,0.00,1.5,,0,12346,79906,77433
release-1.0,commit 20fad2d (make signoff SIGNOFF_FLAGS=--release from a clean checkout; every database the same as run H's),sign-off with release bars (own extraction; all corners and modes),18.8,0.00,1.5,,0,12346,79906,77433
place-j,commit 4d4fd34 (RTL mended after release 1.0; flow and ECO stages of run H),place,-22.0,-0.28,,,,11515,79906,77433
clock-j,commit 4d4fd34 (tap target 389.4 ps at SS estimated),clock,-93.5,-37.84,,,,12635,79906,77433
global-route-j,commit 4d4fd34 (20 chained repair buffers taken out before the repair),global route,-18.4,-0.22,-4.6,0,,12864,79906,77433
route-j,commit 4d4fd34 (flow of run H),detailed route (12 threads: 2 h 20 min; 0 violations in 8 iterations),,,,0,0,,79906,77433
route-j-extracted,commit 4d4fd34 flow (read by the ECO repair from the route's SPEF),extracted route,-13.7,,-11.3,,,,79906,77433
eco-repair-j,commit 1fcac3b (pads sized up before they are taken out; delay cells on setup paths below 20 ps sized down),ECO repair (estimates on the rerouted nets),2.8,0.00,7.4,,,,79906,77433
eco-j,commit 1fcac3b (ECO route of every signal net),ECO detailed route (12 threads: 2 h 25 min; 0 violations in 7 iterations),,,,0,0,,79906,77433
eco-j-extracted,commit 1fcac3b flow (ECO route extracted by the Vt swap stage),extracted ECO route,-11.9,-0.04,5.9,,,,79906,77433
final-j,commit 5a45467 (118 Vt swaps applied to the ECO route),final (flow extraction),5.4,0.00,,,0,12535,79906,77433
signoff-j,commit 5a45467 (sign-off command on the build folder; fails on slew at TT and FF),sign-off (own extraction; all corners and modes),13.0,0.00,3.2,,0,12535,79906,77433
place-k,commit ce6dc2c (metadata gates and record buffer; flow of 9e67c8d),place,-5.7,-0.03,,,,11855,79906,77433
clock-k,commit ce6dc2c (tap target 383.8 ps at SS estimated),clock,-97.1,-66.81,,,,13016,79906,77433
global-route-k1,commit ce6dc2c (flow of 9e67c8d; detailed route stopped),global route,-98.3,-13.04,,0,,13323,79906,77433
global-route-k2,uncommitted flow (delay cells sized down before the hold repair; stopped on this result),global route,-107.4,-11.74,,0,,13324,79906,77433
global-route-k,commit bb89dc7 (189 delay cells sized down after the hold repairs),global route,-68.2,-4.31,11.1,0,,13320,79906,77433
global-route-k-trial,STA session on global-route-k (setup repair then hold repair after the hold repairs; script not in the tree),global route,-41.8,-0.79,-9.0,,,,79906,77433
route-k-2,"commit bb89dc7 flow (second detailed route of run K's global route; stopped after 57 minutes, at the end of the first iteration with 30748 violations, for run L)",detailed route (stopped),,,,,,,79906,77433
clock-k-leaf,uncommitted first version of the leaf padding of 3bef748 (one pass rounded with the line pads' delay) on run K's placement; four threads,clock,-76.0,-53.21,,,,13096,79906,77433
place-l,commit 9a6b958 (grant off the s1 enables and the buffer tags; map row limit registered),place,-4.0,-0.03,,,,11834,79906,77433
clock-l,commit 3bef748 (leaves padded to the tap target 378.8 ps at SS estimated),clock,-73.9,-34.24,,,,13003,79906,77433
global-route-l,commit 3bef748 (setup repair and delay cells after the hold repairs),global route,17.1,0.00,1.5,0,,13182,79906,77433
route-l,commit 3bef748 flow (12 threads: 2 h 19 min; 0 violations in 7 iterations; 0 antenna violations),detailed route,,,,0,0,,79906,77433
route-l-extracted,commit 3bef748 flow (flow extraction of the route; clock report at SS: insertion 374.7 ps and skew 80.1 ps),extracted route,-3.3,-0.00,0.5,,,,79906,77433
eco-repair-l1,commit d428abd (87 leaf pads out; line 12 at 356.1 ps without a pad; not routed),ECO repair (SPEF of the route; changed nets estimated),19.0,0.00,10.0,,,,79906,77433
eco-repair-l2,commit 5b3a679 (leaf pads out above 345 ps: 216; stopped with GRT-0232 and EST-0104 in the hold step),ECO repair (failed),,,,,,,79906,77433
eco-repair-l3,commit 0b7d6fd (congestion allowed in the incremental route; 216 leaf pads out; 90 delay cells),ECO repair (SPEF of the route; changed nets estimated),13.4,0.00,9.8,,,,79906,77433
eco-l,commit 0b7d6fd (ECO route of every signal net),ECO detailed route (12 threads: 2 h 10 min; 0 violations in 7 iterations; 0 antenna),,,,0,0,,79906,77433
eco-l-extracted,commit 0b7d6fd flow (ECO route extracted by the Vt swap stage; both corners loaded),extracted ECO route,-24.2,,-10.9,,,,79906,77433
final-l,commit 0b7d6fd flow (287 Vt swaps applied; scratch STA one corner a session: setup +10.5 ps at SS; hold -8.0 ps at FF on 12 endpoints; clock report at SS: insertion 368.0 ps and skew 73.5 ps),final (flow extraction),10.5,,-8.0,,0,,79906,77433
eco-trim-repair-l,commit dcf0bf5 (trim round on the ECO route: 50 leaf pads and 2 line pads out; 295 delay cells; 975 nets to reroute),ECO trim repair (SPEF of the ECO route; changed nets estimated; both corners loaded),-5.9,,1.5,,,,79906,77433
route-l-rebuild,"commit a36805f from an empty build folder (make signoff SIGNOFF_FLAGS=--record); place -4.0 ps, clock -73.9 ps and global route +17.1 ps as in run L",detailed route (12 threads: 2 h 41 min; violations by iteration 31040 4142 2829 60 6 6 0),,,,0,0,,79906,77433
route-l-rebuild-extracted,commit a36805f flow (flow extraction of the rebuilt route; as route-l-extracted),extracted route,-3.3,-0.00,0.5,,,,79906,77433
eco-repair-l-rebuild,"commit a36805f from an empty build folder (216 leaf pads out, 90 delay cells, 405 nets, as eco-repair-l3; the ECO route then read eco_repair.guide and was stopped before its first iteration)",ECO repair (SPEF of the route; changed nets estimated),13.4,0.00,9.8,,,,79906,77433
eco-l-rebuild,"commit a36805f flow, resumed from the ECO repair database in a second session (checkout f417771)",ECO detailed route (12 threads: 1 h 52 min; violations by iteration 30745 4277 2701 60 2 2 0; 0 antenna),,,,0,0,,79906,77433
final-l-rebuild,commit a36805f flow (287 Vt swaps applied to the ECO route; flow sessions with both corners loaded),final (flow extraction),-24.2,-0.02,-10.9,,0,,79906,77433
signoff-l-rebuild,"commit a36805f flow (make signoff SIGNOFF_FLAGS=--record on the rebuild; fails on hold at FF, 12 endpoints; slew at FF on 30 pins open)",sign-off (own extraction; all corners and modes),10.5,0.00,-8.0,,0,12817,79906,77433
probe-m-clock-layers,"commit f7b924c placement with the tree of flow/slc/clock.tcl before padding (scratch session); non-leaf clock nets on M4-M7, M5-M7, M6-M7: latest flop clock 416.0, 392.6, 357.1 ps at SS on the global-route estimate",probe (global route estimate),,,,0,,,79906,77433
clock-m,commit c1ab7e1 (non-leaf clock nets on M6 and M7; pads capped at 335 ps; regions 272.7 to 337.1 ps before padding; leaves 315.5 to 349.2 ps after),clock,-68.4,-26.11,,,,,79906,77433
global-route-m,commit c1ab7e1 (11 min 22 s of global route; double spacing taken off 2 clock nets; hold buffers 6.31% of cell area),global route,3.5,0.00,15.0,0,,,79906,77433
route-m,commit c1ab7e1 flow (12 threads: 1 h 16 min; violations by iteration 30579 4302 2832 63 14 14 0; 0 antenna violations),detailed route,,,,0,0,,79906,77433
route-m-extracted,"commit c1ab7e1 flow (flow extraction, one corner a session: setup -24.3 ps at SS on 46 endpoints, hold +1.2 ps at FF; clock at SS 328.0 ps insertion, 56.1 ps skew; net16415 loads 370.9 ps at SS, 388.2 ps at FF)",extracted route,-24.3,-0.57,1.2,,,,79906,77433
route-swap-m,"commit 9e3485c (Vt swaps on the route's extraction with both corners loaded: 100 for setup, 29 for hold, 1 for slew; 130 in all)",Vt swap stage,14.8,,1.7,,,,79906,77433
final-m,"commit 9e3485c (130 Vt swaps on the route; flow extraction, one corner a session: setup +14.0 ps at SS, hold +1.2 ps at FF; 66 pins over the slew limit at SS, 77 at TT, 132 at FF, all loads of net16415, worst 360.9 ps at SS)",final (flow extraction),14.0,0.00,1.2,,0,,79906,77433
signoff-m,"commit 9e3485c flow (make signoff SIGNOFF_FLAGS=--record FINAL_FROM=route; SIGNOFF OPEN, slew on the loads of net16415 and net13712 listed in signoff/pending; clock report 328.0 ps and 56.1 ps at SS)",sign-off (own extraction; all corners and modes),14.0,0.00,1.2,,0,12773,79906,77433
eco-slew-repair-m,"commit 890c8d3 (slew round on run M's route with its Vt swaps, four threads beside the sign-off command: net16415 and net13712 split under four BUFx6f each, one delay cell buffered; 43 nets to route)",slew round repair (SPEF of the route; changed nets estimated; both corners loaded),15.5,0.00,,,,,79906,77433
