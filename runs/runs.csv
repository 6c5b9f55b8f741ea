record,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
first_synthesis,solver,synthesis,-1.636,-611.248,,,,1022813,70287,flat; slack before layout repair; synthesis estimate met with 0.03 ns
first_synthesis,plumbago,synthesis,2.739,0.000,,,,22405,1189,solver as a box
plan_floorplan,solver,place,,,,,,,,stopped: cells need 101.6% of the rows in a 2234 x 1349 um partition
sized_floorplan,solver,place,0.345,0.000,-0.760,0.0991,,1201508,77149,partition 2784 x 1682 um; platform SRAM Liberty put buffers on 512x64 read data
sram_liberty,solver,place,0.428,0.000,-0.759,0.0990,,1202933,77184,kit SRAM Liberty; hold is SRAM input hold before the clock tree
sized_floorplan,plumbago,place,0.734,0.000,0.287,0.0995,,27682,1307,die 2900 x 1810 um; flat utilization 52.7%
sram_liberty,plumbago,place,0.530,0.000,0.285,0.0992,,27695,1307,partition views rewritten from the new placement
backend-clock-tree,solver,cts,0.775,0.000,0.100,,,1270508,81594,second placed database; tree with inverters and two chain stages; SRAM advance 0.60-0.72 ns at the slow corner; hold at the fast corner
backend-solver-route,solver,global route,0.446,0.000,0.100,6301,,1275262,82246,second placed database; after repair; overflow in tracks over the adjusted capacity
backend-solver-route,solver,route,0.443,0.000,0.059,6301,0,1275278,82249,second placed database; extracted with capacitance x1.12 slow and x0.88 fast; setup margin 0.3 ns; port buffers
backend-plumbago,plumbago,cts,0.517,0.000,0.100,,,31509,1724,axi_clk balanced to clk by 15 buffers at its port; partition by the views of its second routed database
backend-plumbago,plumbago,route,0.587,0.000,0.080,727,0,33024,1954,partition by the views of its second routed database; overflow at the partition's west pins; detailed route clean
backend-solver-route,solver,route,-0.329,-1.855,0.062,2024,0,1267616,,third placed database; before the repair on the routed layout
backend-solver-route,solver,route repair,0.375,0.000,0.124,2024,0,1274130,82177,third placed database; one round of repair on the extracted layout
backend-plumbago,plumbago,route,0.173,0.000,0.089,707,0,33067,1985,partition by the views of its third routed database; all overflow at the partition's west pins
scan-chains,solver,place,0.535,0.000,-0.760,,,1194946,76642,same RTL without chains; hold is SRAM input hold before the clock tree
scan-chains,solver,place,0.590,0.000,-0.718,,,1196780,76895,eleven chains of 825-826 flops stitched after global placement
scan-chains,solver,route,0.643,0.000,0.059,4747,0,1266224,81269,same RTL without chains
scan-chains,solver,route,0.157,0.000,0.054,5516,0,1262819,81942,eleven chains; worst path functional; shift hold into SCD 0.070 ns at sign-off
scan-chains,plumbago,global route,0.180,0.000,0.101,704,,32532,,same RTL without chains; detailed route stopped at extraction on 12 shorts at the partition's west edge
scan-chains,plumbago,route repair,-0.059,-0.059,0.125,710,0,33844,2084,chain 0 of 304 flops with one lockup latch; only miss u_solver/rst_n against the partition's reset tree
second-pass,plumbago,route,0.931,0.000,0.100,703,33,4717536,,31 scan ports; 10 um west gap without rows; detailed route stopped at extraction on 33 shorts and spacing faults
second-pass,solver,route,0.530,0.000,0.045,5445,0,2757530,,30 chains ending on flops known after reset
second-pass,plumbago,route,0.983,0.000,0.080,0,0,4717580,,35 um west rows; solver reset synchronizer
second-pass,solver,sign-off,0.585,0.000,0.038,,0,,81918,SIGNOFF PASS
second-pass,plumbago,sign-off,1.038,0.000,0.089,,0,,2049,SIGNOFF PASS
three-lanes,solver,synthesis,,,,,,852105,55983,three lanes; four-multiplier exponential unit
three-lanes,solver,place,0.634,0.000,-0.715,,,2500632,,die 2800 x 1743; first floorplan at three lanes
three-lanes,solver,global,0.067,0.000,0.025,5132,,2560892,,adjustments 0.65 0.5 0.15 0.15
three-lanes,solver,global,0.398,0.000,0.003,705,,2560892,,0.3 on every layer; overflow in the bank gaps
three-lanes,solver,global,0.548,0.000,0.052,1,,2564643,,soft blockages in the bank gaps; 0.3 0.3 0.0 0.1
three-lanes,solver,route,0.483,0.000,0.058,2,0,2566622,,kept floorplan and adjustments
three-lanes,plumbago,route,0.373,0.000,0.096,0,0,4376267,,die 2800 x 1743
three-lanes,solver,sign-off,0.475,0.000,0.077,,0,,67219,commit e7a7bcb; all but record
three-lanes,plumbago,sign-off,0.794,0.000,0.094,,0,,2062,commit e7a7bcb; all but levels and record
three-lanes,solver,synthesis,,,,,,790179,50414,two-multiplier exponential unit
three-lanes,solver,route,0.489,0.000,0.057,3,0,2507030,,two-multiplier exponential unit
three-lanes,solver,sign-off,0.429,0.000,0.071,,0,,61844,commit 9a4b41b layout; SIGNOFF PASS; flat timing failed inside the solver (2.215 ns)
three-lanes,plumbago,sign-off,0.403,0.000,0.091,,0,,2128,commit 9a4b41b layout; SIGNOFF PASS
three-lanes,solver,route,0.606,0.000,0.059,4,0,2514669,,strong clock buffers only; flat timing passes (1.792 ns inside)
three-lanes,plumbago,route,1.145,0.000,0.099,0,0,4377871,,strong clock buffers only
release-1.1,solver,sign-off,0.595,0.000,0.043,,0,,,commit ff48b54 clean checkout; SIGNOFF PASS and release bars pass
release-1.1,plumbago,sign-off,1.137,0.000,0.098,,0,,,commit ff48b54 clean checkout; SIGNOFF PASS and release bars pass
clock-gating,solver,sign-off,0.537,0.000,0.071,,0,,54271,commit 7ac6cd7 working build; every check passed but the record; 39.10 mW and 42785 synthesized cells
clock-gating,plumbago,sign-off,,,,,,,,commit 7ac6cd7 working build; gate-level runs of the synthesized netlist failed from seeds 1 and 2 in seven tests; reset registers behind closed gates
clock-gating,solver,release-proof,,,,,,,,whole solver of 7ac6cd7 against ff48b54: no answer in 1444 s
clock-gating,solver,release-proof,,,,,,,,units of cd5ed50: exp_unit sequencer state_hub different; with race hold sequencer and state_hub equal; lane_array of 7ac6cd7 no answer in 1599 s
clock-gating,solver,sign-off,,,,,,,,commit d60c008 clean checkout; stopped in DRC for f6ac771; every earlier solver check passed
clock-gating,solver,release-proof,,,,,,,,units of f6ac771: exp_unit sequencer state_hub equal; lane_array no answer in 1841 s
clock-gating,solver,synthesis,,,,,,,42667,commit 4512d4e clean checkout; 8049 registers and 115 clock gates
clock-gating,solver,place,0.667,0.000,-0.724,,,2373802,,commit 4512d4e clean checkout
clock-gating,solver,cts,0.827,0.000,0.100,,,2445573,,commit 4512d4e clean checkout
clock-gating,solver,global,0.283,0.000,0.002,1,,2446133,,commit 4512d4e clean checkout
clock-gating,solver,route,0.690,0.000,0.060,3,0,2452061,,commit 4512d4e clean checkout
clock-gating,plumbago,route,1.259,0.000,0.093,0,0,4377753,,commit 4512d4e clean checkout
clock-gating,solver,sign-off,0.666,0.000,0.074,,0,965395,53666,commit 4512d4e clean checkout; SIGNOFF PASS; 39.10 mW; goals met
clock-gating,plumbago,sign-off,1.276,0.000,0.096,,0,34435,2060,commit 4512d4e clean checkout; SIGNOFF PASS; 41.27 mW
release-1.2,solver,sign-off,0.666,0.000,0.074,,0,965395,53666,commit 4512d4e clean checkout; release bars pass (30 checks; record check against runs/signoff.csv)
release-1.2,plumbago,sign-off,1.276,0.000,0.096,,0,34435,2060,commit 4512d4e clean checkout; release bars pass (31 checks; record check against runs/signoff.csv)
clock-gating,solver,equivalence,,,,,,,,continuous integration on the tree of 5b87014: placed solver against RTL no answer in 1800 s; two steps through the synthesized netlist equal in under a minute
clock-gating,solver,release-proof,,,,,,,,lane_array of f6ac771 with a 5400 s budget on six threads: stopped at 3840 s without an answer
saturation-eco,solver,synthesis,,,,,,,42884,patched copy synthesized as the new reference; 8061 registers (release 1.2: 42801 cells; 8049)
saturation-eco,solver,dry-run,,,,,,,,release 1.2 final netlist against the new reference: open points exactly the 12 new and 6 changed registers in 49 s
saturation-eco,solver,eco-patch,,,,,,,567,round 1: whole cones of the read data bits; over the 500-cell goal before buffers; not laid out
saturation-eco,solver,eco-patch,,,,,,,0,round 2: nets matched on 4096 random vectors; the read data bits matched their old input; tainted nets never matched since
saturation-eco,solver,eco-route,0.115,,0.060,,0,,213,round 3: antenna repair on global routes put jumpers on 119 start nets (dropped); new gates placed by same-named layout cells
saturation-eco,solver,eco-route,-0.376,,0.060,,0,,,round 4: start net with a new far load held untouched; start nets that gain a load may be buffered since
saturation-eco,solver,eco-route,0.333,,0.060,,0,,318,round 5: repair on global routes and on the extracted layout
saturation-eco,solver,sign-off,,,,,0,,318,"round 6: parasitics (bit brackets lost), fanout of reset leaves, equiv/rtl/gatesim on read data bits 15:10 failed; frozen slack drc lvs passed"
saturation-eco,solver,eco-route,0.395,,0.059,,0,968783,396,round 7: matches proven by SAT (103 refuted); 101 gates removed; equiv parasitics electrical pass
saturation-eco,solver,sign-off,0.364,0.000,0.073,,0,968783,396,round 8 working build: every check but the record; mutant 15 (clear's STATUS decode stuck at 1) survived
saturation-eco,plumbago,sign-off,1.280,0.000,0.096,,0,34435,2060,round 8 working build: frozen cannot run (start equals final layout; pending row); gatesim test=bist seed 2 flags from unloaded banks (bench patch fixed)
saturation-eco,solver,continuous-integration,,,,,,,,clean clone: eco tree had no patch applied (git apply inside a clone skips paths); caught by make eco-bench-test; fixed
saturation-eco,solver,sign-off,0.364,0.000,0.073,,0,968783,396,run 11: clean checkout of 382c1ab; SIGNOFF PASS (29 checks); every own check passed; recorded
saturation-eco,plumbago,sign-off,1.280,0.000,0.096,,0,34435,2060,run 11: clean checkout of 382c1ab; SIGNOFF OPEN (29 passed; frozen open on its tool pending row)
saturation-eco,solver,release,0.364,0.000,0.073,,0,968783,396,run 12: signoff run --release on run 11's layouts: SIGNOFF PASS (30 checks with the record check)
saturation-eco,plumbago,release,1.280,0.000,0.096,,0,34435,2060,run 12: signoff run --release: FAIL on frozen alone (tool refuses a start equal to the final layout); 30 checks passed
saturation-eco,plumbago,continuous-integration,,,,,,,,run 13: clean clone of 6f7d3f9 (plumbago ECO configuration without [frozen]); .ci/run passed in 10.5 min; eco-config-check passed
saturation-eco,solver,sign-off,0.364,0.000,0.073,,0,968783,396,run 13: clean checkout of 6f7d3f9; SIGNOFF PASS (30 checks with lock); every own check passed; recorded figures equal run 11's
saturation-eco,plumbago,sign-off,1.280,0.000,0.096,,0,34435,2060,run 13: clean checkout of 6f7d3f9; no [frozen] table (layout is release 1.2's); SIGNOFF PASS (30 checks with lock and levels)
saturation-eco,solver,release,0.364,0.000,0.073,,0,968783,396,run 14: signoff run --release on run 13's layouts: SIGNOFF PASS (31 checks with record and lock)
saturation-eco,plumbago,release,1.280,0.000,0.096,,0,34435,2060,run 14: signoff run --release on run 13's layouts: SIGNOFF PASS (31 checks with record lock and levels)
spare-cells,solver,sign-off,0.383,0.000,0.076,,0,988380,,clean checkout of 5cb971a (spare flops as tree sinks; 129 clusters): SIGNOFF FAIL on goals alone (power 40.00 mW; goal at most 39.5); 28 checks passed
spare-cells,solver,power-try,,,,,,,,no spares on the same netlist: 39.069 mW (power check alone)
spare-cells,solver,power-try,0.108,,0.060,,,,,spare flops as tree sinks and power recovery at global route: 39.681 mW
spare-cells,solver,power-try,0.550,,0.069,,,,,spare flops as tree sinks and power recovery after the tree: 40.118 mW
spare-cells,solver,power-try,0.464,,0.071,,,,,tree without spare flops; a leaf within 40 um else a leaf buffer on the nearest leaf with room (116 buffers): 39.672 mW
spare-cells,solver,power-try,0.271,,0.067,,,,,as before with moves of up to 100 um to a leaf with room (97 buffers): 39.510 mW
spare-cells,solver,power-try,0.424,,0.047,,,,,nets into clock gates count as leaves; no buffer on a spare's buffer (78 buffers): 39.480 mW
spare-cells,solver,power-try,0.321,,0.086,,,,,taps on any net of the free clock; flop moved toward the tap; sg13g2_buf_1 (66 buffers): 39.111 mW
spare-cells,solver,power-try,0.657,,0.070,,,,,as before with synthesis at effort high: 39.156 mW; synth_cells 42444
spare-cells,solver,power-try,0.557,,0.061,,,,,synthesis leaving out rewrites hard to prove (spare flops as tree sinks): 41.371 mW; 45942 cells
spare-cells,solver,sign-off,0.657,0.000,0.070,,0,986530,,clean checkout of a0d8aa1: SIGNOFF PASS (29 checks); 39.156 mW; every own check passed
spare-cells,plumbago,sign-off,0.979,0.000,0.081,,0,35555,,clean checkout of a0d8aa1: SIGNOFF PASS (30 checks); 246 of 311 pins had moved from release 1.3's places; superseded by ada7057
spare-cells,solver,sign-off,0.657,0.000,0.070,,0,986530,55392,clean checkout of ada7057: SIGNOFF PASS (29 checks); 39.156 mW; 123 clusters; every own check passed (flat timing +0.578/+0.060 ns)
spare-cells,plumbago,sign-off,0.998,0.000,0.086,,0,35472,2143,clean checkout of ada7057: SIGNOFF PASS (30 checks); 41.316 mW; pins as release 1.3's; 5 clusters
halt-eco,solver,eco route,0.578,0.000,0.060,,0,,55392,working tree of 891eaa0: the held-net routing session closed with no rule violation; 39 nets rerouted; five masks; flow's own extraction
halt-eco,solver,sign-off,0.657,0.000,0.070,,0,986533,55392,clean checkout of a237dc2 (own checks at 149c56b): SIGNOFF PASS solver-eco (30 checks); frozen 14 of 14; 39.163 mW; cells added 0; nets rerouted 39
halt-eco,plumbago,sign-off,0.998,0.000,0.086,,0,35472,2143,clean checkout of a237dc2 (own checks at 149c56b): SIGNOFF PASS plumbago-eco (30 checks); 41.324 mW; layout equal to release 1.4's
speed-grade,solver,placement,0.349,0.000,,,,2410482,,working tree at 7.407 ns: synthesis of effort high; placement with the 0.6 ns SRAM advance as ideal latency; -0.251 ns without it
speed-grade,solver,route,0.249,0.000,0.055,5,0,2486698,,working tree: first route at 7.407 ns (effort high); flow's own extraction
speed-grade,solver,route,0.045,0.000,0.052,6,0,2508215,,working tree: provable synthesis; plumbago then -0.575 ns at the solver's rst_n (reset tree 7 ns)
speed-grade,solver,placement,0.300,0.000,,,,2435586,,working tree: provable synthesis and 4.5 ns reset bound; the placement of the signed-off layout
speed-grade,solver,route,0.300,0.000,0.117,5,0,2524998,,clean checkout of 70af89b: global route 0 overflow and 5 edges after repair; repair round under 0.1 ns, size-4 tree buffers, sink slew bound, net routed again
speed-grade,solver,sign-off,0.293,0.000,0.062,,0,1038330,62293,clean checkout of 70af89b: SIGNOFF PASS (29 checks); 44.991 mW at 135 MHz; synth cells 45585
speed-grade,plumbago,sign-off,0.818,0.000,0.225,,0,39746,2413,clean checkout of 70af89b: SIGNOFF PASS (30 checks); 47.202 mW at 135 MHz
speed-grade,flat,flat timing,0.300,0.000,0.117,,,,,clean checkout of 70af89b: every mode and corner; clk 2.252 ns latest register; solver pin 0.343 ns; inside 1.910 ns
host-reset,solver,sign-off,0.293,0.000,0.062,,0,1038332,62293,clean checkout of c80131a: SIGNOFF PASS (29 checks); 44.991 mW; equal to release 1.6
host-reset,plumbago,sign-off,0.562,0.000,0.226,,0,42056,2529,clean checkout of c80131a: SIGNOFF PASS (30 checks); 47.280 mW; worst setup edge_data[0] into u_solver
host-reset,flat,flat timing,0.300,0.000,0.117,,,,,clean checkout of c80131a: every mode and corner; clk 2.409 ns latest register; solver pin 0.368 ns; inside 1.910 ns
host-reset,plumbago,host path test,,,,,,,,make host-reset: 1950 of 1950 points pass; release 1.6's units fail 158
reset-views,plumbago,crossings,,,,,,,,first-stage view (rst_n_next): crossings check fails; stage 1 of u_rst_axi feeds u_axi.rst_q and scan_out[0] besides stage 2
reset-views,plumbago,testbench,,,,,,,,registered copies on axi_clk alone: test=resets and test=halt fail; ARREADY 0 at axi_clk edge 3 after axi_rst_n rose
reset-views,solver,sign-off,0.293,0.000,0.062,,0,1038332,62293,clean checkout of 449cb41: SIGNOFF PASS (29 checks); 44.991 mW; equal to release 1.7
reset-views,plumbago,sign-off,0.570,0.000,0.204,,0,41985,2639,clean checkout of 449cb41: SIGNOFF PASS (30 checks); 47.212 mW; worst setup edge_data[0] into u_solver
reset-views,flat,flat timing,0.300,0.000,0.117,,,,,clean checkout of 449cb41: every mode and corner; clk 2.408 ns latest register; solver pin 0.367 ns; inside 1.910 ns
reset-views,plumbago,host path test,,,,,,,,make host-reset: 22143 of 22143 points pass; release 1.7's units fail 2518 and release 1.6's 580
reset-views,both,release,,,,,,,,clean checkout at 5b7aff1: signoff run --release PASS solver (30 checks) and plumbago (31 checks); signoff lock LOCK PASS
core-reset-view,solver,sign-off,0.293,0.000,0.062,,0,1038332,62293,clean checkout of 85ea038: SIGNOFF PASS (29 checks); 44.991 mW; equal to release 1.8
core-reset-view,plumbago,sign-off,0.800,0.000,0.222,,0,39195,2409,clean checkout of 85ea038: SIGNOFF PASS (30 checks); 47.194 mW; worst setup edge_data[0] into u_solver
core-reset-view,flat,flat timing,0.300,0.000,0.117,,,,,clean checkout of 85ea038: every mode and corner; clk 2.260 ns latest register; solver pin 0.350 ns; inside 1.910 ns
core-reset-view,plumbago,host path test,,,,,,,,make host-reset: 47320 of 47320 points pass; release 1.8's units fail 48; release 1.7's 11066 and release 1.6's 753
core-reset-view,both,release,,,,,,,,clean checkout at e27e975: signoff run --release PASS solver (30 checks) and plumbago (31 checks); signoff lock LOCK PASS
