run,level,lanes,stage,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,die_um,utilization_pct,record
macros-only floorplan,cse_slice,2,power grid,6,0,,,,,,861.12 x 1708.56,,
macros-only floorplan,uvira_cse,2,power grid,6,0,,,,,,3474.72 x 2173.50,,
first synthesis,cse_slice,2,synthesis,54472,7625,-0.972,,,,,,,slice_size.rst
first placement,cse_slice,2,detailed placement,60404,7625,-0.089,-0.468,-0.664,,,861.12 x 2759.40,59.6,slice_size.rst
platform memory views,cse_slice,2,detailed placement,,7070,-0.695,-8.620,-0.621,,,861.12 x 2634.66,59.7,placement.rst
cell counts,cse_slice,1,synthesis,36042,,,,,,,,,slice_size.rst
cell counts,cse_slice,2,synthesis,51292,7070,,,,,,,,slice_size.rst
placement,cse_slice,2,detailed placement,,7070,0.010,0.000,-0.638,,,861.12 x 2634.66,59.8,placement.rst
placement,uvira_cse,2,detailed placement,31424,5422,0.786,0.000,-0.542,,,3474.72 x 3092.04,41.7,placement.rst
global route probe,cse_slice,2,global route,,7070,0.020,0.000,,11% of die over capacity,,861.12 x 2634.66,59.8,placement.rst
outline rule on the first placement's area,cse_slice,2,floorplan,,,,,,,,992.64 x 2256.66,,outline.rst
outline rule on the first placement's area,uvira_cse,2,floorplan (foreseen),,,,,,,,4016.64 x 2676.24,,outline.rst
outline rule on reduced RTL,cse_slice,2,detailed placement,40146,5783,0.367,0.000,-0.719,,,940.80 x 2090.34,60.3,outline.rst
outline rule on reduced RTL,uvira_cse,2,detailed placement,31400,5422,0.576,0.000,-0.214,,,3807.84 x 2525.04,40.0,outline.rst
channels 38 um with strips,cse_slice,2,global route,,,0.360,0.000,,14600 tracks,,919.68 x 2041.20,60.5,congestion.rst
bands fenced by nearest register,cse_slice,2,global route,,,-3.913,-121.785,,48492 tracks,,919.68 x 2041.20,63.9,congestion.rst
channels 86.4 um,cse_slice,2,global route,,,0.350,0.000,,509 tracks,,957.28 x 2048.76,60.3,congestion.rst
mouth clearance and pin edges,cse_slice,2,global route,,,0.305,0.000,0.086,10 tracks,,957.28 x 2041.20,60.1,congestion.rst
top rows at 0.5 and 0.3,uvira_cse,2,global route,,,0.637,0.000,0.060,5 tracks,,3872.64 x 2468.34,40.0,congestion.rst
clock tree,cse_slice,2,clock tree,,5373,0.315,0.000,0.098,,,958.08 x 1995.84,,clock_tree.rst
clock tree,uvira_cse,2,clock tree,,5422,0.419,0.000,0.100,,,3872.64 x 2422.98,,clock_tree.rst
first top route,uvira_cse,2,detailed route,,,0.946,0.000,0.089,4 tracks,4436,3872.64 x 2468.34,,routing.rst
routed,cse_slice,2,final,,,0.328,0.000,0.055,95 tracks,0,958.08 x 1995.84,66.4,routing.rst
routed,uvira_cse,2,final,,,0.604,0.000,0.074,3 tracks,0,3872.64 x 2422.98,41.5,routing.rst
pin edges at 50% over 40 um,cse_slice,2,global route,,5373,0.384,0.000,0.049,112 tracks,,958.08 x 1995.84,62.7,congestion.rst
slice and gate diodes,uvira_cse,2,final,,5422,0.599,0.000,0.079,4 tracks,0,3872.64 x 2422.98,41.5,routing.rst
top GDS with wide pin notches,uvira_cse,2,final (DRC pass; LVS 5 shorts),,5422,0.599,0.000,0.079,4 tracks,0,3872.64 x 2422.98,41.5,routing.rst
top GDS with 0.22 um pin notches,uvira_cse,2,final (DRC and LVS pass),,5422,0.699,0.000,0.066,15 tracks,0,3872.64 x 2422.98,41.5,routing.rst
memory branch trimmed on extracted wires,cse_slice,2,final,,,0.313,0.000,0.051,95 tracks,0,958.08 x 1995.84,66.5,clock_tree.rst
memory branch trimmed on extracted wires,uvira_cse,2,final,,,0.519,0.000,0.119,2 tracks,0,3872.64 x 2422.98,41.6,clock_tree.rst
repairs on extracted wires only where needed,uvira_cse,2,final,,,0.551,0.000,0.057,2 tracks,0,3872.64 x 2422.98,41.4,clock_tree.rst
slice sign-off (SIGNOFF PASS),cse_slice,2,sign-off,36021,,0.138,0.000,0.048,,0,958.08 x 1995.84,66.5,signoff_slice.rst
kit-update trial: start layout on the updated kit,cse_slice,2,final,,,-0.097,-0.173,0.046,,,958.08 x 1995.84,,eco_trial.rst
kit-update trial: start layout on the updated kit,uvira_cse,2,final,,,-0.047,-0.090,0.085,,,3872.64 x 2422.98,,eco_trial.rst
kit-update trial: banned cells swapped without repair,cse_slice,2,final,,,-0.097,-0.173,-0.154,,,958.08 x 1995.84,,eco_trial.rst
kit-update trial: banned cells swapped without repair,uvira_cse,2,final,,,-0.047,-0.090,0.025,,,3872.64 x 2422.98,,eco_trial.rst
kit-update trial on the layouts of commit c5870dd: updated kit,cse_slice,2,final,,,0.077,0.000,0.067,,,958.08 x 1995.84,,eco_trial.rst
kit-update trial on the layouts of commit c5870dd: updated kit,uvira_cse,2,final,,,0.641,0.000,0.098,,,3872.64 x 2422.98,,eco_trial.rst
kit-update ECO round 1 (sign-off slack),cse_slice,2,final,,,0.139,0.000,0.037,,0,958.08 x 1995.84,,eco_round1.rst
kit-update ECO round 1 (sign-off slack),uvira_cse,2,final,,,0.345,0.000,0.087,,0,3872.64 x 2422.98,,eco_round1.rst
mouth corners at 40% (flow at commit 67c3cb7),cse_slice,2,global route,,,,,,52,,958.08 x 1995.84,66.5,congestion.rst
peak search's rank with the old band shares,cse_slice,2,global route,,,,,,254,,958.08 x 1995.84,68.2,congestion.rst
peak search in lane 1's band (commit c5870dd),cse_slice,2,final,,,0.282,0.000,0.057,10,0,958.08 x 1995.84,68.0,congestion.rst
rank at bin 127 without setup margin (sign-off setup -0.185),cse_slice,2,final,,,0.023,0.000,0.044,68,0,958.08 x 1995.84,68.5,setup_margin.rst
first sign-off layout (commit e1fbc5f): flow,cse_slice,2,final,37591,5542,0.395,0.000,0.050,74,0,958.08 x 1995.84,68.9,clock_tree.rst
first sign-off layout (commit e1fbc5f): flow,uvira_cse,2,final,,,0.945,0.000,0.035,7,0,3872.64 x 2422.98,,clock_tree.rst
slice sign-off at commit c84daed (SIGNOFF PASS),cse_slice,2,sign-off,37591,5542,0.278,0.000,0.051,,0,958.08 x 1995.84,68.9,signoff_slice.rst
top sign-off at commit c84daed (SIGNOFF PASS),uvira_cse,2,sign-off,31506,,0.729,0.000,0.065,,0,3872.64 x 2422.98,,signoff_top.rst
slice ECO sign-off on the updated kit (SIGNOFF PASS),cse_slice,2,sign-off,37591,5542,0.139,0.000,0.037,,0,958.08 x 1995.84,,signoff_eco.rst
top ECO sign-off on the updated kit (SIGNOFF PASS),uvira_cse,2,sign-off,31506,,0.345,0.000,0.087,,0,3872.64 x 2422.98,,signoff_eco.rst
area attempt 1: flow at the cause (commit 019ddc3),cse_slice,2,final,37597,5542,0.083,0.000,0.064,73,0,958.08 x 1995.84,67.5,area_recovery.rst
area attempt 1: flow at the cause (commit 019ddc3),uvira_cse,2,final,31512,,0.343,0.000,0.109,14,0,3872.64 x 2422.98,,area_recovery.rst
area attempt 2: clock gates from synthesis (commit 3ad232b),cse_slice,2,final,35206,5542,0.153,0.000,0.050,57,0,958.08 x 1995.84,66.5,area_recovery.rst
area attempt 2: clock gates from synthesis (commit 3ad232b),uvira_cse,2,final,31056,,0.046,0.000,0.106,61,0,3872.64 x 2422.98,,area_recovery.rst
area attempt 3: hold margin and congestion (commit b97afb8),cse_slice,2,final,35206,5542,0.120,0.000,0.024,34,0,958.08 x 1995.84,66.5,area_recovery.rst
area attempt 3: hold margin and congestion (commit b97afb8),uvira_cse,2,final,31056,,0.603,0.000,0.084,12,0,3872.64 x 2422.98,,area_recovery.rst
release 1.1 layout (commit 571388e): flow,cse_slice,2,final,34828,5433,0.069,0.000,0.026,45,0,958.08 x 1995.84,65.4,area_recovery.rst
release 1.1 layout (commit 571388e): flow,uvira_cse,2,final,31056,,0.945,0.000,0.098,13,0,3872.64 x 2422.98,,area_recovery.rst
release 1.1 sign-off at commit b1d2bea (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.075,0.000,0.044,,0,958.08 x 1995.84,65.4,release_1_1.rst
release 1.1 sign-off at commit b1d2bea (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.967,0.000,0.092,,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 kit-update ECO (commit b1d2bea): flow,cse_slice,2,final,,,0.049,0.000,0.027,,0,958.08 x 1995.84,,eco_skew.rst
release 1.1 kit-update ECO (commit b1d2bea): flow,uvira_cse,2,final,,,0.565,0.000,0.100,,0,3872.64 x 2422.98,,eco_skew.rst
release 1.1 ECO sign-off at commit b1d2bea (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.053,0.000,0.050,,0,958.08 x 1995.84,,release_1_1.rst
release 1.1 ECO sign-off at commit b1d2bea (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.580,0.000,0.090,,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 sign-off at commit 32ea0b3 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.075,0.000,0.044,,0,958.08 x 1995.84,65.4,release_1_1.rst
release 1.1 sign-off at commit 32ea0b3 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.967,0.000,0.092,,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 kit-update ECO (commit 32ea0b3): flow,cse_slice,2,final,,,0.019,0.000,0.056,,0,958.08 x 1995.84,,eco_skew.rst
release 1.1 kit-update ECO (commit 32ea0b3): flow,uvira_cse,2,final,,,0.545,0.000,0.072,,0,3872.64 x 2422.98,,eco_skew.rst
release 1.1 ECO sign-off at commit 32ea0b3 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.095,0.000,0.062,,0,958.08 x 1995.84,,release_1_1.rst
release 1.1 ECO sign-off at commit 32ea0b3 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.581,0.000,0.079,,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 flow at commit a177de7 (global route after the hold repair),cse_slice,2,global route,,,,,,0,,958.08 x 1995.84,,overflow_trials.rst
release 1.1 flow at commit a177de7 (global route),uvira_cse,2,global route,,,,,,0,,3872.64 x 2422.98,,overflow_trials.rst
release 1.1 sign-off at commit a177de7 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.414,0.000,0.036,0,0,958.08 x 1995.84,65.4,release_1_1.rst
release 1.1 sign-off at commit a177de7 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.898,0.000,0.070,0,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 kit-update ECO (commit a177de7): flow,cse_slice,2,final,,,0.157,0.000,0.028,,0,958.08 x 1995.84,,release_1_1.rst
release 1.1 kit-update ECO (commit a177de7): flow,uvira_cse,2,final,,,0.602,0.000,0.088,,0,3872.64 x 2422.98,,release_1_1.rst
release 1.1 ECO sign-off at commit a177de7 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.258,0.000,0.038,,0,958.08 x 1995.84,65.7,release_1_1.rst
release 1.1 ECO sign-off at commit a177de7 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.606,0.000,0.078,,0,3872.64 x 2422.98,,release_1_1.rst
flat hold margin at commit 757129d: flow,uvira_cse,2,final,,,0.808,0.000,0.083,,0,3872.64 x 2422.98,,flat_hold.rst
flat hold margin at commit 757129d: sign-off timing group only,uvira_cse,2,sign-off timing,,,0.898,0.000,0.070,,,3872.64 x 2422.98,,flat_hold.rst
flat hold margin at commit 757129d: kit-update ECO flow,uvira_cse,2,final,,,0.602,0.000,0.093,,0,3872.64 x 2422.98,,flat_hold.rst
flat hold margin at commit 757129d: ECO sign-off timing group only,uvira_cse,2,sign-off timing,,,0.606,0.000,0.093,,,3872.64 x 2422.98,,flat_hold.rst
release 1.2 functional ECO (commit adda2e3): make rate,cse_slice,2,final,,,0.157,0.000,0.036,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 functional ECO (commit adda2e3): make rate,uvira_cse,2,final,,,0.601,0.000,0.089,,0,3872.64 x 2422.98,,rate_eco.rst
release 1.2 merged flow (inputs of commit 64310db): first layout,cse_slice,2,final,,,0.050,0.000,0.022,1,0,958.08 x 1995.84,65.7,rate_eco.rst
release 1.2 merged flow (inputs of commit 64310db): first layout,uvira_cse,2,final,,,0.580,0.000,0.028,2,0,3872.64 x 2422.98,,rate_eco.rst
release 1.2 merged flow (inputs of commit 64310db): kit-update ECO,cse_slice,2,final,,,0.075,0.000,0.032,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 merged flow (inputs of commit 64310db): kit-update ECO,uvira_cse,2,final,,,0.292,0.000,0.028,,0,3872.64 x 2422.98,,rate_eco.rst
release 1.2 functional ECO (inputs of commit 64310db): make rate,cse_slice,2,final,,,-0.021,-0.021,0.034,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 functional ECO (inputs of commit 64310db): make rate,uvira_cse,2,final,,,0.322,0.000,0.031,,0,3872.64 x 2422.98,,rate_eco.rst
release 1.2 functional ECO sign-off (inputs of commit 64310db; FAIL: record),cse_slice,2,sign-off,,,0.057,,0.024,,,958.08 x 1995.84,,rate_eco.rst
release 1.2 functional ECO sign-off (inputs of commit 64310db; FAIL: min period at the slice pins -0.021 ns),uvira_cse,2,sign-off,,,0.481,,0.036,,,3872.64 x 2422.98,,rate_eco.rst
release 1.2 functional ECO (commit 02c1c1d): make rate,cse_slice,2,final,,,0.039,0.000,0.034,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 functional ECO (commit 02c1c1d): make rate,uvira_cse,2,final,,,0.322,0.000,0.031,,0,3872.64 x 2422.98,,rate_eco.rst
release 1.2 functional ECO sign-off (commit 02c1c1d; SIGNOFF PASS),cse_slice,2,sign-off,,,0.115,,0.024,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 functional ECO sign-off (commit 02c1c1d; SIGNOFF PASS),uvira_cse,2,sign-off,,,0.481,,0.036,,0,3872.64 x 2422.98,,rate_eco.rst
"release 1.2 merged flow sign-off, not recorded (commit 8c1321f; FAIL: record only)",cse_slice,2,sign-off,,,0.167,,0.014,,0,958.08 x 1995.84,,rate_eco.rst
release 1.2 flow at commit 39d4e35 (detail route stage),cse_slice,2,final,,,0.050,0.000,0.022,1,0,958.08 x 1995.84,,release_1_2.rst
release 1.2 flow at commit 39d4e35 (detail route stage),uvira_cse,2,final,,,0.580,0.000,0.028,2,0,3872.64 x 2422.98,,release_1_2.rst
release 1.2 sign-off at commit 39d4e35 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.167,0.000,0.014,1,0,958.08 x 1995.84,65.7,release_1_2.rst
release 1.2 sign-off at commit 39d4e35 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.667,0.000,0.033,2,0,3872.64 x 2422.98,,release_1_2.rst
release 1.2 kit-update ECO (commit 39d4e35): flow,cse_slice,2,final,,,0.075,0.000,0.032,0,0,958.08 x 1995.84,,release_1_2.rst
release 1.2 kit-update ECO (commit 39d4e35): flow,uvira_cse,2,final,,,0.292,0.000,0.028,4,0,3872.64 x 2422.98,,release_1_2.rst
release 1.2 ECO sign-off at commit 39d4e35 (SIGNOFF PASS),cse_slice,2,sign-off,34822,5433,0.129,0.000,0.025,0,0,958.08 x 1995.84,65.9,release_1_2.rst
release 1.2 ECO sign-off at commit 39d4e35 (SIGNOFF PASS),uvira_cse,2,sign-off,31050,,0.624,0.000,0.035,4,0,3872.64 x 2422.98,,release_1_2.rst
release 1.2 functional ECO (commit 39d4e35): flow,cse_slice,2,final,,,0.039,0.000,0.034,1,0,958.08 x 1995.84,,release_1_2.rst
release 1.2 functional ECO (commit 39d4e35): flow,uvira_cse,2,final,,,0.322,0.000,0.030,1,0,3872.64 x 2422.98,,release_1_2.rst
release 1.2 functional ECO sign-off at commit 39d4e35 (SIGNOFF PASS),cse_slice,2,sign-off,35067,5433,0.115,0.000,0.024,1,0,958.08 x 1995.84,66.1,release_1_2.rst
release 1.2 functional ECO sign-off at commit 39d4e35 (SIGNOFF PASS),uvira_cse,2,sign-off,31518,,0.401,0.000,0.036,1,0,3872.64 x 2422.98,,release_1_2.rst
release 1.3 updated-kit flow (commit 5ebf0c7),cse_slice,2,final,35138,5433,0.050,0.000,0.044,25,0,958.08 x 1995.84,66.6,release_1_3.rst
release 1.3 trial: setup margin 0.05 behind the tree,cse_slice,2,final,,,-0.056,-0.085,0.028,,0,958.08 x 1995.84,66.8,release_1_3.rst
release 1.3 trial: memories 0.85 ns early,cse_slice,2,final,,,-0.168,-2.300,0.035,,0,958.08 x 1995.84,,release_1_3.rst
release 1.3 trial: no hold margin before routing (taken),cse_slice,2,final,,,0.058,0.000,0.024,23,0,958.08 x 1995.84,66.0,release_1_3.rst
release 1.3 trial: channel mouths 36 um,cse_slice,2,final,,,0.193,0.000,0.027,6,0,958.08 x 1995.84,66.7,release_1_3.rst
release 1.3 trial: west channel mouths 36 um,cse_slice,2,final,,,0.059,0.000,0.004,65,0,958.08 x 1995.84,66.6,release_1_3.rst
release 1.3 trial: tree slew aim 139 ps (-load_ratio 1.0),cse_slice,2,final,,,0.158,0.000,0.001,53,0,958.08 x 1995.84,66.7,release_1_3.rst
release 1.3 top on the 36 um slice,uvira_cse,2,final,,,0.065,0.000,0.065,51,0,3872.64 x 2422.98,,release_1_3.rst
release 1.3 trial: top placement density 0.4,uvira_cse,2,final,,,-0.705,-23.232,0.077,,0,3872.64 x 2422.98,,release_1_3.rst
release 1.3 trial: top routability target 0.6 on the 36 um slice,uvira_cse,2,final,,,0.093,0.000,0.087,32,0,3872.64 x 2422.98,,release_1_3.rst
release 1.3 flow at commit dde190f (detail route stage),cse_slice,2,final,,,0.058,0.000,0.024,23,0,958.08 x 1995.84,66.0,release_1_3.rst
release 1.3 flow at commit dde190f (detail route stage),uvira_cse,2,final,,,0.301,0.000,0.081,28,0,3872.64 x 2422.98,,release_1_3.rst
release 1.3 sign-off at commit dde190f (SIGNOFF PASS),cse_slice,2,sign-off,35132,5433,0.123,0.000,0.026,23,0,958.08 x 1995.84,66.0,release_1_3.rst
release 1.3 sign-off at commit dde190f (SIGNOFF PASS),uvira_cse,2,sign-off,30943,,0.371,0.000,0.079,28,0,3872.64 x 2422.98,,release_1_3.rst
layout trial: tree buffers 1000 um apart and slew aim 139 ps (release 1.3 floorplan),cse_slice,2,final,,,0.098,0.000,0.001,39,0,958.08 x 1995.84,66.0,layouts_1_3.rst
layout trial: clock port midway and mouths 30 um with corners 72 um,cse_slice,2,final,,,0.084,0.000,0.026,5,0,958.08 x 1995.84,66.0,layouts_1_3.rst
layout trial: clock port midway and mouths 30 um with corners 72 um,uvira_cse,2,final,,,0.175,0.000,0.065,20,0,3872.64 x 2422.98,,layouts_1_3.rst
layout trial: the same with every second rail stack,cse_slice,2,final,,,0.053,0.000,0.021,6,0,958.08 x 1995.84,66.0,layouts_1_3.rst
layout trial: the same with every second rail stack,uvira_cse,2,final,,,0.434,0.000,0.089,6,0,3872.64 x 2422.98,,layouts_1_3.rst
layout trial: mouths 36 um and every fourth rail stack at the top,cse_slice,2,final,,,0.187,0.000,0.002,2,0,958.08 x 1995.84,66.0,layouts_1_3.rst
layout trial: mouths 36 um and every fourth rail stack at the top,uvira_cse,2,final,,,0.063,0.000,0.096,1,0,3872.64 x 2422.98,,layouts_1_3.rst
flow at commit fcdad2c (detail route stage),cse_slice,2,final,,,0.187,0.000,0.002,2,0,958.08 x 1995.84,66.0,layouts_1_3.rst
sign-off at commit fcdad2c (SIGNOFF FAIL: slack),cse_slice,2,sign-off,,,,,-0.010,2,,958.08 x 1995.84,66.0,layouts_1_3.rst
flow at commit ca9fce1 (detail route stage),cse_slice,2,final,,,0.179,0.000,0.023,2,0,958.08 x 1995.84,66.2,layouts_1_3.rst
flow at commit ca9fce1 (detail route stage),uvira_cse,2,final,,,0.315,0.000,0.092,3,0,3872.64 x 2422.98,,layouts_1_3.rst
sign-off at commit ca9fce1 (SIGNOFF PASS),cse_slice,2,sign-off,35132,5433,0.236,0.000,0.008,2,0,958.08 x 1995.84,66.2,layouts_1_3.rst
sign-off at commit ca9fce1 (SIGNOFF PASS),uvira_cse,2,sign-off,30943,,0.405,0.000,0.094,3,0,3872.64 x 2422.98,,layouts_1_3.rst
layout trial pins held: flow of commit d44acbb,cse_slice,2,final,,,-0.100,-1.108,0.026,7,0,958.08 x 1995.84,66.3,pins_1_3.rst
layout trial pins held: flow of commit d44acbb,uvira_cse,2,final,,,0.077,0.000,0.074,4,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: rail stacks at every third strap in the slice,cse_slice,2,final,,,-0.095,-1.317,0.022,14,0,958.08 x 1995.84,66.8,pins_1_3.rst
layout trial pins held: rail stacks at every third strap in the slice,uvira_cse,2,final,,,0.172,0.000,0.100,2,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: free rows drawn whole; top slice mouths and memory pin edges,cse_slice,2,final,,,0.403,0.000,0.094,0,0,958.08 x 1995.84,67.1,pins_1_3.rst
layout trial pins held: free rows drawn whole; top slice mouths and memory pin edges,uvira_cse,2,final,,,0.067,0.000,0.108,28,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: global-route hold margin just under 0,cse_slice,2,final,,,0.336,0.000,0.095,0,0,958.08 x 1995.84,66.6,pins_1_3.rst
layout trial pins held: global-route hold margin just under 0,uvira_cse,2,final,,,0.457,0.000,0.106,2,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: hold repair pads only missed ends,cse_slice,2,final,,,0.399,0.000,0.021,0,0,958.08 x 1995.84,66.2,pins_1_3.rst
layout trial pins held: hold repair pads only missed ends,uvira_cse,2,final,,,0.113,0.000,0.030,1,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: trim chains given up one buffer at a time,cse_slice,2,final,,,0.399,0.000,0.021,0,0,958.08 x 1995.84,66.2,pins_1_3.rst
layout trial pins held: trim chains given up one buffer at a time,uvira_cse,2,final,,,0.108,0.000,0.024,1,0,3872.64 x 2422.98,,pins_1_3.rst
layout trial pins held: top takes up to eight balance rounds,cse_slice,2,final,,,0.399,0.000,0.021,0,0,958.08 x 1995.84,66.2,pins_1_3.rst
layout trial pins held: top takes up to eight balance rounds,uvira_cse,2,final,,,0.109,0.000,0.024,1,0,3872.64 x 2422.98,,pins_1_3.rst
sign-off at commit af0b4f2 (SIGNOFF PASS),cse_slice,2,sign-off,35132,5433,0.446,0.000,0.011,0,0,958.08 x 1995.84,66.2,pins_1_3.rst
sign-off at commit af0b4f2 (SIGNOFF PASS),uvira_cse,2,sign-off,30943,,0.204,0.000,0.026,1,0,3872.64 x 2422.98,,pins_1_3.rst
antenna trial 1: diodes on every memory input,cse_slice,2,final,,,0.202,0.000,0.021,0,0,958.08 x 1995.84,66.7,antenna_diodes.rst
antenna trial 1: diodes on every memory input,uvira_cse,2,final,,,0.160,0.000,0.030,3,0,3872.64 x 2422.98,,antenna_diodes.rst
antenna trial 2: memory inputs that logic drives,cse_slice,2,final,,,0.177,0.000,0.022,0,0,958.08 x 1995.84,66.5,antenna_diodes.rst
antenna trial 2: memory inputs that logic drives,uvira_cse,2,final,,,0.024,0.000,0.032,1,0,3872.64 x 2422.98,,antenna_diodes.rst
antenna trial 3: as 2 with every top memory input,uvira_cse,2,final,,,-0.035,-0.035,0.023,,0,3872.64 x 2422.98,,antenna_diodes.rst
antenna trial 4: diodes mended after the last repair,cse_slice,2,final,,,0.177,0.000,0.020,0,0,958.08 x 1995.84,66.5,antenna_diodes.rst
antenna trial 4: diodes mended after the last repair,uvira_cse,2,final,,,0.065,0.000,0.023,1,0,3872.64 x 2422.98,,antenna_diodes.rst
antenna trial 5: register balance stops within 0.14 ns,cse_slice,2,final,,,0.177,0.000,0.020,0,0,958.08 x 1995.84,66.5,antenna_diodes.rst
antenna trial 5: register balance stops within 0.14 ns,uvira_cse,2,final,,,0.055,0.000,0.023,1,0,3872.64 x 2422.98,,antenna_diodes.rst
