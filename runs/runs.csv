run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,record
engine-1,rdoq_engine,power grid (failed),,,,,not run,15286,,122666,rdoq_engine_floorplan.rst
engine-2,rdoq_engine,global placement (stopped),,,,,not run,15063,,120953,rdoq_engine_scan_enable.rst
engine-3,rdoq_engine,placement,-0.158,-5.215,0.011,0,not run,14369,56,99543,rdoq_engine_place.rst
engine-4,rdoq_engine,placement,-0.168,-2.201,0.011,0,not run,12835,56,80947,rdoq_engine_place.rst
top-1,tobol_rdoq,placement,0.055,0,0.012,0,not run,4285,24,27920,tobol_rdoq_scan_enable.rst
top-2,tobol_rdoq,global placement (failed),,,,,not run,,,,tobol_rdoq_scan_enable.rst
top-3,tobol_rdoq,placement (stopped),,,,,not run,,,,tobol_rdoq_engine_views.rst
top-4,tobol_rdoq,placement,0.079,0,0.026,0,not run,4551,7,29760,tobol_rdoq_place.rst
top-5,tobol_rdoq,placement,0.022,0,0.013,0,not run,4452,8,29332,tobol_rdoq_place.rst
top-6,tobol_rdoq,placement,0.013,0,0.013,0,not run,4437,9,29163,tobol_rdoq_place.rst
top-7,tobol_rdoq,placement,0.064,0,0.013,0,not run,4450,9,29163,tobol_rdoq_place.rst
engine-5,rdoq_engine,placement,0.003,0.000,,,not run,12725,55,80730,rdoq_engine_cts.rst
engine-6,rdoq_engine,clock tree (stopped in hold repair),,,-0.151,,not run,,,,rdoq_engine_cts.rst
engine-7,rdoq_engine,clock tree,-0.049,-0.435,0.005,,not run,14072,60,91421,rdoq_engine_cts.rst
engine-8,rdoq_engine,detailed route (fill failed),-0.040,,-0.014,0,0,,,,rdoq_engine_route.rst
top-8,tobol_rdoq,clock tree,0.0165,,0.0074,,not run,4799,,,tobol_rdoq_clock_tree.rst
top-9,tobol_rdoq,detailed route (stopped),-0.0031,,0.0013,0,54,,,,tobol_rdoq_route.rst
top-10,tobol_rdoq,detailed route (killed out of memory),-0.0082,,0.0067,0,614,,,,tobol_rdoq_route.rst
engine-9,rdoq_engine,detailed route and fill,-0.040,-1.364,-0.014,0,0,,,,rdoq_engine_route.rst
engine-10,rdoq_engine,sign-off run (routed engine-9),-0.0627,,-0.0107,0,0,14139,,,rdoq_engine_signoff.rst
engine-11,rdoq_engine,timing ECO (discarded),-0.2559,,-0.0312,,2813,,,,rdoq_engine_eco.rst
engine-12,rdoq_engine,sign-off run recorded (routed engine-9),-0.0627,-0.3379,-0.0107,0,0,14139,,,rdoq_engine_signoff.rst
top-11,tobol_rdoq,detailed route and fill (routed engine views),0.0096,,-0.0118,0,0,,,,tobol_rdoq_route.rst
top-12,tobol_rdoq,sign-off run (stopped in drc),0.0023,,-0.0121,0,0,4799,,,tobol_rdoq_signoff.rst
top-13,tobol_rdoq,sign-off run recorded,0.0023,,-0.0121,0,0,4799,70.1,32400,tobol_rdoq_signoff.rst
engine-14,rdoq_engine,sign-off run (misses listed),-0.0627,-0.3379,-0.0107,0,0,14139,60.9,92223,rdoq_engine_signoff.rst
clk-1,rdoq_engine,clock tree and repair (gates moved; SRAM branches),-0.0236,-0.2695,0.0049,,not run,,,,rdoq_engine_clock_tree.rst
clk-2,rdoq_engine,clock tree and repair (derived clusters; SRAM branches),-0.0112,-0.0335,0.0077,,not run,,,,rdoq_engine_clock_tree.rst
ir-1,tobol_rdoq,static IR (sign-off ir; VDD 6.49% VSS 5.94%; old grid),,,,,,,,,tobol_rdoq_ir.rst
ir-2,tobol_rdoq,static IR (analyze_power_grid on placed top; VDD 6.40% VSS 5.85%; old grid),,,,,,,,,tobol_rdoq_ir.rst
ir-3,tobol_rdoq,static IR (analyze_power_grid on placed top; VDD 1.31% VSS 1.30%; new grid),,,,,,,,,tobol_rdoq_ir.rst
ir-4,tobol_rdoq,static IR (sign-off ir on placed top; error: no routed net),,,,,,,,,tobol_rdoq_ir.rst
ir-5,tobol_rdoq,static IR (sign-off ir on routed top with the grid rebuilt; VDD 1.31% VSS 1.31%),,,,,,,,,tobol_rdoq_ir.rst
handoff-1,tobol_rdoq,hand-off views and flat reports (routed engine-9 and top-11),,,-0.0199,,,,,,tobol_rdoq_handoff.rst
engine-15,rdoq_engine,timing ECO trial on engine-9 (patch route retried around DRT-1231; 0 violations),,,,,0,,,,rdoq_engine_eco.rst
engine-16,rdoq_engine,route; ECO kept; sign-off FAIL on record and a closed pending row (sideband netlist),-0.0432,-0.2209,-0.0093,0,0,15585,66.3,89471,rdoq_engine_signoff.rst
top-14,tobol_rdoq,trial build on the placed engine's views (route; ECO stopped in the router),0.0238,,-0.0080,0,0,,,,closure.rst
engine-17,rdoq_engine,sign-off run recorded (routed engine-16; OPEN on slack and clocks),-0.0432,-0.2209,-0.0093,0,0,15585,66.3,89471,rdoq_engine_signoff.rst
engine-18,rdoq_engine,closing ECO round on engine-16 (patch routed clean; extracted worse; discarded),-0.0449,,-0.0185,,0,,,,rdoq_engine_eco.rst
top-15,tobol_rdoq,route and ECO on engine-16's views; sign-off stopped by a machine restart,-0.0947,,-0.0086,0,0,,,,closure.rst
engine-19,rdoq_engine,empty build folder at cd407e0: route as engine-16; ECO kept after four patch-route attempts,-0.0443,,-0.0117,0,0,,,,rdoq_engine_eco.rst
engine-20,rdoq_engine,sign-off run on engine-19 (not ended when recorded; slack open),-0.0443,,-0.0104,0,0,,,,rdoq_engine_signoff.rst
engine-21,rdoq_engine,whole sign-off on engine-19 recorded (OPEN on slack and clocks),-0.0443,,-0.0104,0,0,15585,,89471,rdoq_engine_signoff.rst
top-16,tobol_rdoq,route and ECO on engine-19's views with the 65 ps flow margin (patch clean on the second attempt),0.0038,,-0.0052,0,0,,70,,closure.rst
handoff-2,tobol_rdoq,hand-off views and flat reports (engine-19 and top-16),,,-0.0104,,,,,,tobol_rdoq_handoff.rst
top-17,tobol_rdoq,whole sign-off on top-16 recorded (FAIL: one slew pin; levels without the engine's report),0.0283,,0.0033,0,0,4680,,24891,tobol_rdoq_signoff.rst
top-18,tobol_rdoq,ECO of top-16 again with the slow-driver step (patch clean on the second attempt),,,,0,0,,,,closure.rst
handoff-3,tobol_rdoq,hand-off views and flat reports (engine-19 and top-18),,,-0.0104,,,,,,tobol_rdoq_handoff.rst
engine-22,rdoq_engine,whole sign-off on engine-19 again (its report restored; OPEN on slack and clocks),-0.0443,,-0.0104,0,0,15585,,89471,rdoq_engine_signoff.rst
top-19,tobol_rdoq,whole sign-off on top-18 recorded (OPEN on levels only; 29 checks pass),0.0283,,0.0033,0,,,,24891,tobol_rdoq_signoff.rst
engine-23,rdoq_engine,closing round on engine-19 (two versions stopped before their patch routes: -13.1 ps and -2.8 ps after the swaps),,,,,not run,,,,rdoq_engine_eco.rst
engine-24,rdoq_engine,closing round on engine-19: threshold swaps; clock regrouping; hold (patch clean in the first attempt; extracted in func),0.0018,,0.0064,0,0,,,,rdoq_engine_eco.rst
engine-25,rdoq_engine,whole sign-off on engine-24 recorded (SIGNOFF PASS; 29 checks pass),0.0018,,0.0065,0,0,15585,,83544,rdoq_engine_signoff.rst
handoff-4,tobol_rdoq,hand-off views and flat reports (engine-24 and top-18; top GDS merged again),,,0.0033,,,,,,tobol_rdoq_handoff.rst
top-20,tobol_rdoq,whole sign-off on top-18 with the engine of engine-24 recorded (SIGNOFF PASS; 30 checks pass),0.0283,,0.0033,0,0,4680,,24891,tobol_rdoq_signoff.rst
clk-3,rdoq_engine,clock tree only (committed stage; depth read by clock_paths.tcl),,,,,not run,,,,rdoq_engine_clock_tree.rst
clk-4,rdoq_engine,clock tree only (gate copies within 40 um; groups of 1),,,,,not run,,,,rdoq_engine_clock_tree.rst
clk-5,rdoq_engine,clock tree only (gate copies within 40 um; groups of 4 or more),,,,,not run,,,,rdoq_engine_clock_tree.rst
clk-6,rdoq_engine,clock tree only (clk-5 with delay chains trimmed towards 405 ps),,,,,not run,,,,rdoq_engine_clock_tree.rst
clk-7,rdoq_engine,clock tree; repair; route and extraction by hand (committed stages; ENGINE_GATE_REACH_UM=40 and ENGINE_TREE_TRIM_PS=405),-0.0730,,-0.0022,0,0,,,,rdoq_engine_clock_tree.rst
release-1,both,release build from an empty folder (commits 41e906d and f29bf23): engine to GDS and views as in runs engine-19 and engine-24; top routed and extracted; stopped in the top ECO stage when the machine was shut down,-0.1091,,-0.0033,0,0,,,,release.rst
clk-9,both,whole flow to GDS with ENGINE_GATE_REACH_UM=40 and ENGINE_TREE_TRIM_PS=405 (6 threads); flat clocks on its sign-off parasitics: 551.4 ps insertion and 104.6 ps skew at SS and 98.1 ps skew at FF; no whole sign-off run,0.0113,,0.0057,0,0,,,,rdoq_engine_clock_tree.rst
release-2,both,release build from an empty folder (flow of f29bf23; views committed as 5f1163b): make signoff (engine SIGNOFF PASS; top run killed for lack of memory); make handoff; signoff run --release SIGNOFF PASS on both levels; flat func setup -39.0 ps at SS and clock targets open,0.0072,,0.0047,0,0,4679,,24891,release.rst
clk-10,rdoq_engine,clock tree to extraction on the placed database of clk-9 with the flow of 9c8919e (6 threads); engine sinks 354.4 to 437.2 ps at SS; stopped in the first ECO round by a machine shutdown,-0.0685,,-0.0029,0,0,,,,rdoq_engine_clock_tree.rst
clk-11,rdoq_engine,empty folder at 9de6846 (8 threads): stages to extraction as clk-10; first ECO patch discarded (-205.8 ps in the flow's constraints on scan_en paths); closing round with slew repair (8% margin); extracted in func,0.0122,,0.0057,0,0,,,,rdoq_engine_eco.rst
clk-11-signoff-engine,rdoq_engine,whole sign-off on clk-11's engine recorded (SIGNOFF PASS; 29 checks pass),0.0122,,0.0046,0,0,15874,,83544,rdoq_engine_signoff.rst
clk-11-signoff-top,tobol_rdoq,whole sign-off on clk-11 top (engine GDS merged) recorded (SIGNOFF FAIL: electrical; one pin 329.8 ps against 320 at SS; 29 checks pass),0.0267,,0.0074,0,0,,,,README.md
clk-11-release-engine,rdoq_engine,signoff run --release on the engine of clk-11 (4 jobs): SIGNOFF PASS 30 checks,0.0122,,0.0046,0,0,15874,,83544,tobol_rdoq_signoff.rst
clk-12,tobol_rdoq,top from its views stage on the engine views of clk-11 at cc1f48d (8 threads): route extracted -132.1 ps setup at SS on flow-only scan paths; 56 engine inputs over 320 ps at SS unseen by repair and sign-off (up to 986.5 ps); stopped after its ECO,-0.1321,,-0.0010,0,0,,,,tobol_rdoq_signoff.rst
clk-13,tobol_rdoq,top from synthesis at 9db9f67 with a design-wide 320 ps slew limit: route extracted -0.6 ps setup at SS and +0.2 ps hold at FF; ECO at an 8 ps hold margin; whole sign-off SIGNOFF FAIL on hold at FF (-1.8 ps at a bank's read address) and the stale pending row,0.0071,,-0.0018,0,0,4654,70.0,31309,tobol_rdoq_signoff.rst
clk-14,tobol_rdoq,ECO again on clk-13's routed top at a48ddd6 (15 ps hold margin): 624 hold buffers; patch routed clean; hand-off reports -1.6 ps hold at FF at the same bank pin; cause: route-stage SPEF lost the bank clock's nodes (buffer and net of one name); no sign-off,,,-0.0016,0,0,,,,tobol_rdoq_signoff.rst
clk-15,tobol_rdoq,top from its tree stage at c1fe00b on the engine of clk-11 (8 threads): route extracted -1.7 ps setup at SS and -4.6 ps hold at FF; ECO 699 hold buffers; patch routed clean; project's checks all pass (flat func SS +12.2 ps setup; 542.7 ps insertion; 94.0 / 92.5 ps skew; 19 top scan chains),0.0122,,0.0046,0,0,4701,,,tobol_rdoq_signoff.rst
clk-15-signoff-top,tobol_rdoq,whole sign-off on clk-15 recorded (SIGNOFF PASS; 30 checks),0.0024,,0.0131,0,0,4701,,,tobol_rdoq_signoff.rst
release-3,tobol_rdoq,signoff run --release on the top of clk-15 at 75715db (6 jobs; 79 min): SIGNOFF PASS 31 checks,0.0024,,0.0131,0,0,4701,,,release.rst
ir-map-clk-15,tobol_rdoq,drop map by layer on the routed top of clk-15 with the power report of clk-15-signoff-top: worst M5 11.0 mV on both rails (sign-off ir 1.58% VDD; 1.57% VSS),,,,,,,,,tobol_rdoq_ir.rst
release-4-engine,rdoq_engine,make signoff from an empty folder at 75715db (8 threads): placement and tree stages turned 1 and 2 cells otherwise than clk-11 from equal inputs; route diverged; closing round -15.6 ps setup at SS and 50 pins over 320 ps; sign-off FAIL (26 pass; rebuilt; electrical; slack; record fail),-0.0156,-0.0265,0.0032,0,0,,,,release.rst
release-5-engine,rdoq_engine,two builds from empty folders at 93f53fb (8 threads each): databases equal byte for byte through the closing stage; closing round 1 stood (its patch route left 159 markers); round 2 routed clean but extracted -44.4 ps and was discarded; not signable,-0.0084,,0.0051,0,159,,,,release.rst
release-5-trial,rdoq_engine,closing stage of 7b02893 by hand on release-5's first-round result with ECO_ROUNDS=1: round 1 routed clean (-4.8 ps); swaps to +10.6 ps setup SS and +5.6 ps hold FF extracted; 7 pins over the slew limit; no sign-off run,0.0106,,0.0056,0,0,,,,release.rst
release-5-top,tobol_rdoq,top on release-5 build A's engine: first run of the ECO rounds; round 1 extracted +5.4 ps setup SS and +12.7 ps hold FF with no slew miss; not signed off (its engine has markers),0.0054,,0.0127,0,,,,,release.rst
release-6-engine,rdoq_engine,"engine of commit 78e5254 from an empty folder (8 threads): route clean, extraction -95.2 ps SS (flow SDC), -53.0 ps (func); first closing try stopped after its patch route left 25 markers; closing stage restarted at 0c775e5; not signed off",-0.0952,,0.0014,0,0,14780,,89525,release.rst
release-7-engine,rdoq_engine,"closing stage again on run release-6's routed engine at 9569070 (8 threads): patch route not clean in 7 attempts (11 to 70 markers at the ctx_cost inputs; DRT-1231); a patch routed by hand in a fresh session of 64 iterations extracted -20.0 ps setup at SS, +6.4 ps hold at FF, 53 slew misses; not signed off",-0.0200,-0.0392,0.0064,0,0,,,,release.rst
release-7-round2,rdoq_engine,"second closing round of commit 222dc84 by hand on release-7's hand-routed patch: patch routed clean at the first attempt (-10.4 ps setup at SS, 7 slew misses); after the slew step and swaps -10.2 ps setup at SS, +6.3 ps hold at FF, 4 slew misses; not signed off",-0.0102,-0.0102,0.0063,0,0,,,,release.rst
release-8-engine,rdoq_engine,"closing stage of b021132 (two rounds) on run release-6's routed engine: -7.0 ps setup at SS, 2 slew misses; touch-up stage of 2b74783 (two rounds, routed clean): +0.8 ps setup at SS, +5.8 ps hold at FF, no slew miss; signoff run --record: SIGNOFF FAIL on ir only (0.551% VDD drop at two clock buffers beside the level store's SRAM; 28 checks pass, +0.8 ps setup, +6.8 ps hold)",0.0008,,0.0068,0,0,15789,,89523,release.rst
release-8-top,tobol_rdoq,"top of 78e5254 from synthesis on the engine views of release-8 (8 threads): route extracted -111.3 ps setup at SS and -5.8 ps hold at FF (flow SDC); ECO round 2 clean (+9.3 ps, +15.0 ps); signoff --only slack PASS (+8.7 ps setup, +15.1 ps hold) and --only electrical PASS; no hand-off, no whole sign-off",0.0087,,0.0151,0,,,,25113,release.rst
release-9-engine,rdoq_engine,"engine of 78e5254 from an empty folder on a new machine (8 threads): synthesis to extraction equal to run release-6 (89,525 cells; 399.7 ps insertion at SS; 2,481 hold buffers; route 0 markers; -95.2 ps setup at SS and +1.4 ps hold at FF in the flow's constraints); closing stage started, not finished in the session; not signed off",-0.0952,,0.0014,0,0,,,89525,release.rst
release-9-ir-trial,rdoq_engine,"supply drop stage by hand on release-9's routed engine (6 threads): 93 clock cells moved off one-sided rail ends; patch routed clean at the second attempt; func mode -53.2 ps setup at SS, -85.3 ps hold at FF (from -53.0 and +1.4): the moved clock nets took long detours; stage taken out of the build's chain",-0.0532,,-0.0853,0,0,,,,release.rst
