run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,note
1,e88db07,place,-2.7,-55.2,11.4,,,4401.2,26330,first full RTL; ci-flow failed in its own checks
2,5c72bd2,place,1.0,0.0,11.5,0.0999,,4317.7,26189,func WNS +1.0 ps; ci-flow passed
3,bd1a377,cts,-5.6,-5.6,6.1,,,4955.6,31761,"6_place.odb of 20:28 before stitching; insertion 327 ps, skew 51 ps; 3994 hold buffers"
3,bd1a377,grt,-10.3,-10.3,10.3,0,,4958.5,31790,"M2-M7 at 0.25 adjustment, 18% usage; worst path axi_bvalid through a 12-gate OR chain"
3,bd1a377,route,-10.3,-10.3,10.3,0,6,4958.5,31790,failed: 6 M4 spacing markers where stacked SRAM banks abut; 25.5 min
3,bd1a377,final,5.2,0.0,-3.7,,6,4958.5,31790,"fill and extraction on the failed route, not a result of the chain"
4,9206723,cts,-3092.0,-88374.1,-1.6,,,5365.4,33532,stitched chain; clk_core WNS +39.9 ps (total WNS is scan_in under the crossing bound); insertion 357 ps and skew 60 ps at placement estimate; 3599 hold buffers
4,9206723,grt,-3111.8,-89173.2,4.1,0,,5598.1,35811,"clk_core WNS +47.2 ps; 2270 hold buffers at 15 ps margin, 24 delay cells on port endpoints; 324 s; route stopped for the new bank spacing"
5,9206723,cts,-3092.9,-88586.9,1.5,,,5457.3,33736,banks a row apart; clk_core WNS +56.6 ps; insertion 378 ps and skew 68 ps at placement estimate; 3578 hold buffers and 19 port delay cells; 131 s
5,9206723,grt,-3189.5,-89595.5,10.0,0,,5676.9,35886,clk_core WNS +46.8 ps; 2139 hold buffers and 29 port delay cells; 306 s
6,f99a1c1,place,153.1,0.0,11.2,,,4789.8,28496,"REPLAY_DEPTH 24, registered AXI response, replay head register; banks a row apart"
5,9206723,route,,,,0,0,,,detailed route clean after 4 optimisation iterations; 840 s
7,d97032b,cts,56.6,0.0,1.5,,,5453.4,33714,"constraints with scan ports on their chain's clock; 3596 hold buffers, no port endpoint left; 101 s"
7,d97032b,grt,47.0,0.0,11.8,0,,5672.8,35864,2150 hold buffers at 15 ps margin; 243 s
7,d97032b,route,,,,0,0,5672.8,35864,no marker after 4 optimisation iterations; 812 s
7,d97032b,final,94.8,0.0,3.4,,0,5672.8,35864,route clean in 812 s; extracted at both corners; insertion 259 ps and skew 75.5 ps at SS; 52 s
7,d97032b,signoff,93.5,,7.2,0,0,5672.8,35864,"signoff FAIL on ir, clocks (clock-pin slew 74.7 ps at TT, limit 60), rebuilt, record; 943 s"
8,5651735,signoff,114.0,0.0,2.6,0,0,5664.4,35797,"six M7 straps, M6 0.416 um at 5.4 um, M5 0.216 um; IR VDD 3.11%, VSS under 3%; clock-pin slew 77.9 ps at TT; one signal slew over at SS"
9,696782b,signoff,106.5,,4.7,0,0,5681.4,,"M6 0.544 um and M5 0.312 um straps; IR meets 3% on both rails; clock-pin slew 68.8 ps at TT on 24 pins; 58 signal pins over slew at SS"
10,718c4f2,signoff,99.5,,-2.1,0,0,5678.1,35877,"38 clock leaves split; eco stage mends 3 nets and reroutes; clock-pin slew 48.0 ps at TT; no slew miss; hold -2.1 ps on one endpoint"
11,8ee0aae,signoff,98.1,,-1.9,0,0,5679.0,35886,"eco hold repair at 10 ps adds 9 buffers; the same endpoint misses by 1.9 ps, behind the buffer that repair_design put on its inverter"
12,c660929,signoff,99.6,0.0,8.9,0,0,5679.8,35890,"slew repaired to 20% under the limit at global route; eco stage mends one net and reroutes; SIGNOFF PASS, 30 checks"
13,c660929,signoff,99.6,0.0,8.9,0,0,5679.8,35890,"make signoff from a clean clone in about 73 min; same database and figures as run 12; SIGNOFF PASS and own checks pass"
14,0471f8e,eco,103.4,0.0,6.2,,0,5682.0,35954,"incremental repair on a routed database with the figures of run 9: 6 nets routed again, 0 violations, 11 min with one restart on DRT-1231; planted hold miss of -28.0 ps met at +6.2 ps; sign-off timing +106.5 / +4.7 ps, clocks fail as in run 9"
15,82d34e8,signoff,111.7,0.0,9.7,0,0,5707.4,36456,"clock gates' trees cut to one level above their leaves, builder's delay buffers removed, input buffer at clk_core; insertion from the port at SS 375.4 to 330.5 ps; the repair stage's full reroute put 26 pins over slew; SIGNOFF FAIL on electrical"
16,05e3466,signoff,111.5,0.0,6.3,0,0,5705.6,36439,"incremental repair stage finds nothing and keeps the routed database in 30 s; insertion 328.3 ps and skew 72.5 ps at SS from the port; SIGNOFF PASS with --record after the views of run 16 were committed"
17,b577562,release,111.5,0.0,6.3,0,0,5705.6,36439,"release 1.0: make signoff from a clean clone in 3430 s, databases byte for byte those of run 16; SIGNOFF PASS, own checks pass; --release SIGNOFF PASS (lock not applicable in the clone)"
18,de15c52,signoff,115.3,0.0,5.4,0,0,5706.2,36441,"capture mode (pclk at 0, clk_core at 5 ns of 10 ns, reset pins as data) and late and early timing models fitted to flat timing; one hold cell on rst_core_n, repair stage mended 22 slew and capacitance misses with one cell; capture setup +247.6 ps SS, hold +5.4 ps FF in every mode; models within 0.50 to 0.85 ps pessimistic at SS, TT and FF; SIGNOFF PASS with --record"
19,1b4d5cb,release,115.3,0.0,5.4,0,0,5706.2,36441,"release 1.1: clean clone with the locked limits beside it, databases byte for byte those of run 18; make signoff SIGNOFF PASS (30 passed, lock among them), own checks pass; --release SIGNOFF PASS"
20,ad70d16,release,115.3,0.0,5.4,0,0,5706.2,36441,"release 1.1.1: timing models with each pin's timing groups in a fixed order; clean clone with the locked limits beside it, databases byte for byte those of runs 18 and 19; make signoff SIGNOFF PASS (30 passed), own checks pass with test-model-order and views-repeat; --release SIGNOFF PASS"
21,d659c12,eco,111.3,0.0,5.5,0,0,5767.3,36850,"ECO 1 (ECC_ERROR at 0x44) on the final database of release 1.1: 544 cells added, 135 removed, none moved or resized, 1,279 nets rerouted, routed clean; hde_eco1 SIGNOFF OPEN, 30 passed, equiv open on one register of unchanged logic undecided at the conflict limit (tool row, ABC proves it); own checks pass on the ECO database"
22,6a175ba,release,111.3,0.0,5.5,0,0,5767.3,36850,"release 1.2 (1.1 with ECO 1): clean clone with the locked limits beside it; make signoff passes (hde SIGNOFF PASS 30 passed, hde_eco1 SIGNOFF OPEN 31 passed with equiv open as a tool row, own checks pass on both databases); --release: hde SIGNOFF PASS, hde_eco1 SIGNOFF FAIL on equiv alone; ECO database byte for byte run 21's"
23,7e0ed0b,place,38.7,0.0,,,,4829.6,28673,"grade hde_937 at 1066.7 ps in release 1.1's die, second placement with a 40 ps setup margin; port paths from +7.5 to +38.7 ps at SS"
23,7e0ed0b,grt,13.9,0.0,13.6,0,,5739.8,36506,"grade with release 1.1's tree settings and grid; no overflow, M3 fullest at 42.6%"
24,7e0ed0b,signoff,43.2,0.0,4.7,0,0,5739.8,36506,"grade routed in 1104 s; SIGNOFF FAIL on ir (3.11% at the log SRAM), clock-pin slew (74.0 ps at TT) and the locked bench's ecc_error sweep; own clock report 346.5 ps insertion and 90.3 ps skew at SS"
25,9483b58,signoff,45.9,0.0,6.8,0,0,5781.4,36957,"grade with the regional VDD grid and the widened, balanced tree; SIGNOFF OPEN, 25 passed, ir 2.60%, clock-pin slew 43.3 ps, 67.1 mW; open on the locked bench's ecc_error sweep and two surviving mutants; own clock report misses at SS (354.4 ps, 86.5 ps)"
26,c96dca9,signoff,55.1,0.0,5.6,0,0,5833.5,37697,"grade with 25 clock gates copied into 42 more where their flops span over 120 um; own clock report 333.8 ps insertion and 72.8 ps skew at SS (run 25: 354.4 and 86.5 ps); SIGNOFF OPEN, 26 passed, open only on the locked bench's ecc_error sweep and two surviving mutants; every own check passes"
27,946fa4a,release,55.1,0.0,5.6,0,0,5833.5,37697,"clean clone with the locked limits beside it: make signoff builds release 1.1, ECO 1 and the grade (hde SIGNOFF PASS, hde_eco1 and hde_937 SIGNOFF OPEN as listed), every own check passes on the three databases; grade DEF, netlist and views equal to run 26's, release and ECO DEF and netlist equal to run 22's; --release: hde PASS, hde_937 FAIL on the locked bench's ecc_error sweep and the two faults, whose own test followed"
28,07ff0f0,release,55.1,0.0,5.6,0,0,5833.5,37697,"release 1.3: clean clone with the locked limits and testbench beside it, the bench sweep of the ECC_ERROR clear mended for any clock ratio; make signoff in 7493 s (hde SIGNOFF PASS, hde_eco1 SIGNOFF OPEN on equiv as a tool row, hde_937 SIGNOFF PASS 31 passed), every own check passes on the three databases, make clock-ratios 60 of 60 as expected; every DEF, netlist and view equal to runs 22 and 26; --release: hde PASS, hde_937 PASS, hde_eco1 FAIL on equiv alone"
29,3198f92,place,38.7,0.0,11.2,,,4908.5,29289,"spare groups on the grade's placed database of run 26, five trials of the site plan; kept rows 23 um apart and spans cut at 22 um: 44 groups, 616 cells, reach 14.17 um, starting utilisation 54.15% with the spares"
30,3198f92,signoff,46.8,0.0,4.9,0,0,5919.1,38360,"grade with 44 spare groups built from its placed database; SIGNOFF PASS 31 passed; own clock report 336.0 ps and 71.2 ps at SS; IR 2.61%; every own check passes, spare check included"
31,ca9c261,signoff,45.1,0.0,4.8,0,0,5919.1,38360,"ECO 2 on the grade's spares: 20 spares rewired, 48 nets routed on M2 to M5 in a scratch session and spliced; first route changed M1 by 0.0116 um2 of via pads, pins cut to the grade's pads left M1 unchanged; SIGNOFF PASS 31 passed with --record, frozen and goals 0 cells changed, 48 nets rerouted"
32,3e33457,release,45.1,0.0,4.8,0,0,5919.1,38360,"release 1.4: clean clone with the locked limits and testbench beside it; make signoff in 8117 s builds the four configurations (hde, hde_eco1, hde_937 with spares, hde_937_eco2) and all four give SIGNOFF PASS, every own check passes on the four databases, make clock-ratios 60 of 60 as expected; release and ECO 1 DEF and netlist equal to run 28, grade and ECO 2 views equal to runs 30 and 31; --release: PASS on all four"
33,f4b20c2,release,113.6,0.0,4.4,0,0,5605.2,36141,"release 1.5 in the working folder: error injection at the grant in all four configurations, each built again (hde and the grade from synthesis at release 1.1's die, ECO 1 and ECO 2 on their new final databases); SIGNOFF PASS on hde_937 and hde_937_eco2, FAIL on hde and hde_eco1 (clock-pin slew 64.4 ps at TT on the replay gated branches); own clock report over its limits on all four (skew 80.3 and 80.0 ps, insertion 351.9 and 352.0 ps); the misses in signoff/pending"
34,9d122a2,release,163.2,0.0,9.0,0,0,5613.3,36176,"release 1.6 in the working folder: the four configurations built again from run 33's scan databases with the release's gates copied for each 120 um of span, delay buffers for early sinks kept only where they bring them nearer the mean (next ladder size, else taken out, second round after widening), and clock leaves over 57 ps at TT split on the routed database; own clock report 316.0/51.6 ps (hde), 316.1/51.6 (hde_eco1), 328.0/63.8 (grade and ECO 2), clock-pin slew 52.3 and 51.7 ps at TT; --record: PASS on hde_eco1, hde_937, hde_937_eco2, hde failing only on its stale pending rows; --release: PASS on all four; own checks pass but test-eco2-buffer, listed in signoff/pending"
35,1a58e67,release,163.2,0.0,9.0,0,0,5613.3,36176,"release 1.7 from a clean clone by make signoff (2 h 36 min), judged by signoff run --release on the same build: SIGNOFF PASS on hde, hde_eco1, hde_937 and hde_937_eco2, every own check passes (test-eco2-buffer too, with the ECO 2 edit now buffering overloaded existing nets), signoff/pending empty; databases equal run 34 (hde and ECO 1 byte for byte, grade and ECO 2 by DEF and netlist)"
