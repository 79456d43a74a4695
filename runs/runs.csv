run,commit,stage,wns_ps,tns_ps,failing_endpoints,hold_ps,overflow,drc,std_cells,std_cell_area_um2,note
place-1,c022dcd,placement,-706.6,-456974.6,1791,,,,87874,13591,first placement; no setup repair; commit unit paths
place-2,d4ee484,placement,-273.6,-13690.1,202,,5762,,84031,13634,after commit gather and register timing work; worst are reset fan-out and crossings
place-3,a35aedf,placement,-205.7,-23678.7,727,,,,,,reset copies per unit; worst in register counters and AW slice to writer; flow scripts before their first commit
place-4,a35aedf,placement,-73.9,-4416.7,202,,1306,,,,tail SRAM and banks moved to the centre column; flow scripts before their first commit
place-5,b1a773c,placement,-64.8,-1537.2,36,,946,,83503,13634,ABC to 80% of the period; local settings in commit; setup repair at placement
place-6,622a3d9,placement,21.2,0.0,0,,2,,83621,13617,decide compare registered; run of .ci/run on a clean checkout
place-7,54ee9e1,placement,2.7,0.0,0,,3470,,84633,13732,outline at 52% for a 5:1 die; run of .ci/run on a clean checkout
route-1,4d04f2e,placement,5.7,0.0,0,,,,84625,13731,M6 straps at 10.8 um; one tie cell a load; congestion judged at the global route
route-1,4d04f2e,clock tree,-104.1,-3758.7,183,-33.0,,,93035,14735,gate moves bounded by enable slack; own SRAM clock drivers; chains formed again; resumed before legalization
route-1,4d04f2e,global route,,,,,1319,,,,30 congestion iterations on the clock-tree database did not clear the overflow; stage stopped before repair and detailed routing
route-2,ee30167,clock tree,-93.5,-8780.2,339,-12.4,,,90618,14559,SRAM clocks 70 ps ahead of their input registers; 3325 hold buffers against 5745
route-2,ee30167,global route,,,,,1229,,,,30 congestion iterations did not clear the overflow; mostly at x = 320-340 um across the die's height; stage stopped before repair
route-3,2688984,placement,-0.1,-0.1,1,,,,,,new RTL and bus ports through placement
route-3,2688984,clock tree,-62.6,-9817.4,661,-14.2,,,,,one trunk buffer at the core's middle for both trees; worst clock pin 165.6 ps on two straddling leaves
route-3,2688984,global route,,,,,372,,,,30 iterations with a fifth kept back on M2-M4: M4 218 and M6 154 at the fifth vertex SRAM's pin edge; stopped
route-4,59a9454,placement,2.5,0.0,0,,,,,,RTL after the second review's cases
route-4,59a9454,clock tree,-76.8,-16724.5,568,-12.6,,,,,44 leaves split; worst clock pin 76.5 ps
route-4,59a9454,global route,3.9,0.0,0,4.4,0,,,,15% kept back on M2-M4; repair each in its own incremental route
route-4,59a9454,detailed route,-98.2,,273,-15.0,,0,89633,14451,sign-off's figures on the final database (SS setup; FF hold); 0 router violations
route-5,d0d369c,repair after routing,-190.6,-22935.3,494,7.2,,0,,,repair on route-4's extraction and every wire routed again; the final stage's report at SS; stage taken out of the flow
calibrate-1,be371a2,global route,3.9,0.0,0,4.4,,,,,route-4's global-route database timed again on the kit's setRC.tcl (SS setup; FF hold)
calibrate-1,be371a2,global route,-74.5,-6676.4,497,-13.8,,,,,the same database on flow/parasitics.tcl fitted to route-4's extraction; 20 worst setup endpoints within 9.5 ps of the extraction on average
calibrate-1,be371a2,detailed route,-98.2,-4976.6,302,-18.0,,,,,route-4's extraction in the same session with the flow's constraints (scan_en free); sign-off read 273 endpoints and -15.0 ps hold
ports-1,226e2e3,clock tree,-37.0,,90,-14.9,,,,,port registers fixed at their pins from route-4's synthesis; placement estimates on the kit's values
clock-1,24b40dd,clock tree,-39.5,,,2.0,,,,,gate copies per leaf cluster at one depth without delay buffers; skew 83.8 ps at SS on the stage's estimates
clock-1,24b40dd,global route,-10.5,,8,2.4,0,,,,the clock-1 tree through the global-route stage; 84 transition violations after repair
pdn-1,dee0f6b,detailed route,,,,,,,,,route-4's routed database with the new grid: static drop VDD 1.56% and VSS 1.38% (sign-off ir check)
route-6,814f141,repair after routing,-24.6,-1981.8,237,5.0,,,,,repair on route-4's extraction with fitted estimates for changed nets; figures are the repair's own before routing; detailed route stopped at DRT-1231 on scan-enable pins in every attempt; no routed database
route-6b,bb0f239,repair after routing,-131.0,-6676.5,428,3.8,,0,90965,14581,repair on route-4's extraction routed to 0 violations after kept wires ending on gcell lines inside their own pins were removed (82 nets; cause of DRT-1231); extraction of the result at SS setup and FF hold; setup worse than route-4 and 167 transition misses
clock-2,bc010d0,clock tree,-64.5,,1119,-6.2,,,,,upper-level moves and enable trees on route-7's placement; skew 109.8 ps at SS; SRAM advance 23 to 139 ps; not taken into the flow
ports-2,e92613a,clock tree,-25.1,,107,1.8,,,,,"port registers' own input cells fixed beside them in 7 um port rows, on route-7's synthesis; axi_wready -> axi_wdata -112.4 -> +13.3 ps"
route-7,7a2305f,placement,0.2,0.0,0,,,,,,calibrated estimates; gather request register; port registers at their pins; new grid
route-7,7a2305f,clock tree,-192.3,-48194.8,1468,-7.5,,,,,one depth for all flip-flops and no delay buffers; skew 156.1 ps at SS; clock-gate copies' enables on long chains
route-7,7a2305f,global route,-40.3,-1443.7,99,1.1,0,,,,repair to 20 ps setup margin with SLVT open; 38 transition violations
route-7,7a2305f,detailed route,,,,,,1,,,1 violation left at the 46th iteration (3.2 h); stopped with the session; no database
eco-dev,6855a5c,eco,-354.6,-100328.8,1243,1.2,,0,91618,14666,eco script on route-4's final database (not the release base); hold met at the eco margin; size 3.71% over the 3% bar; rerouted nets detoured after an incremental global route with congestion
route-8,8e25152,clock tree,-25.1,-1039.6,107,1.8,,,,,ports-2 in; one depth; no delay buffers; skew 153.0 ps at SS
route-8,e606288,global route,-11.3,-51.0,22,0.3,0,,,,setup repair resumed in a full reroute after GRT-0229; 52 transition violations
route-8,ba39abe,detailed route,,,,,,0,,,24 bounded iterations left 1 port-row short; one clean-up round with padded cells routed it
route-8,4c8e1e3,sign-off,-28.5,,194,-6.4,,0,94891,15008,no repair after routing; SIGNOFF FAIL (slack; transition 66 pins; clock pins 60.6 ps at TT; one port register 51.9 ps)
route-8r,4c8e1e3,sign-off,1.5,,0,1.0,,4,94964,15019,repair after routing on the extraction; setup and hold met; SIGNOFF FAIL (routing 4 M5 spacing; transition 32 pins; clock pins 60.6 ps at TT; one port register 51.8 ps)
eco-1,4c8e1e3,eco,,,,,,106,,,eco script on route-8r; 17 hold endpoints and 559 nets over 110 ps in the triage; stopped in detailed route at 106 violations after 15 iterations (75 min)
route-8t,uncommitted,clock round trial,-119.0,-50346.5,1352,-104.1,,0,,,16 tree nets split onto copies of their drivers after routing; extracted; not kept
route-8t,9fc4b02,clock round,-15.7,-449.0,84,-6.4,,0,,,one leaf driver raised and two clock buffers before early port registers; extracted
clock-3,uncommitted,clock tree,-43.1,-3567.6,304,-3.3,,,,,nets above the branch buffers cut level by level; the root buffer's net read 265 ps on estimates; not kept
eco-2,8fb10de,eco,,,,,,120,,,eco script on route-8r with a bounded search and clean-up rounds; 120 violations at the north port row after 24 iterations and one round; stopped
route-8t,6686deb,repair after routing,6.1,0.0,0,5.1,,34,,,"timing round on the clock round's extraction (estimates); route left 20 violations after 24 iterations, 24 after one clean-up round (22 at the north port row) and 34 after two"
route-9,97643ed,placement,-1.6,-2.5,2,,,,,,north and south pins spread evenly over their port rows; ingress_pins 51.0%; axi_pins 67.5%; south_strip 66.2%
route-9,97643ed,clock tree,-26.4,-1878.1,135,-5.3,,,,,257 upper tree nets on double width and spacing on M4 to M7; 1205 hold buffers spread over the north row; port registers within 31.0 ps
route-9,97643ed,global route,6.2,0.0,0,5.0,0,,,,no failing endpoint on the estimates; 30 transition violations; clock pins up to 88.7 ps
route-9,97643ed,detailed route,,,,,,722,,,235 violations after the 24-iteration search (rect-only on M4 and M5 on 40 upper tree nets); 722 after three clean-up rounds that moved clock buffers
route-9,97643ed,route extraction,-126.5,-17201.5,451,-86.3,,722,,,the unclean routing extracted; slow clock nets on the violation list; stopped before the repair
route-10,uncommitted,global route,-55.4,-61.7,2,4.3,0,,,,upper tree rule at default width on M4 and M5; setup worse than route-9 on the estimates; not kept
route-11,71dd9b5,placement,-1.6,-2.5,2,,,,,,same placement as route-9 (same files); ingress_pins 51.0%; axi_pins 67.5%; south_strip 66.2%
route-11,71dd9b5,clock tree,-26.4,-1878.1,135,-5.3,,,,,257 upper tree nets on double width and spacing on M6 and M7 only; 1205 hold buffers; port registers within 31.0 ps
route-11,71dd9b5,global route,-6.8,-18.8,7,3.9,0,,,,before repair -140.4 ps setup and -39.0 ps hold at FF; 41 transition violations; clock pins up to 95.0 ps
route-11,71dd9b5,detailed route,,,,,,8,,,2 violations after the 24-iteration search (none on a clock net; route-9 235); 8 after three clean-up rounds; all at the south-east corner of the second vertex SRAM
route-11,71dd9b5,route extraction,-17.3,-182.2,25,-7.6,,8,,,clk_core setup skew 218.0 ps; 50 transition violations; clock pins up to 92.5 ps (route-9 -126.5 and -86.3)
route-11,71dd9b5,sign-off before repair,-17.3,-263.7,58,-7.6,,7,,,"signoff --only layout,decks,timing on the unrepaired routing (build/r12u): routing 7 (SRAM corner; M5 trunk spacing); DRC M5.W.3 and M6.W.3 on double-width rule wires; 50 pins over 150 ps; one port register 62.2 ps; IR pass"
route-12,4efb8dd,global route,-84.1,-388.4,10,4.4,0,,,,stopped run (build/r13) before the copies' move: worst path u_regs.event_nan_vertex at x = 366 um to its counter at x = 126 um; 89 transition violations
route-12,32ad535,placement,-0.1,-0.1,1,,,,,,pin-side clearance of 1.5 um at the 8 vertex SRAMs; 14 register copies moved to their counters; vertex channels 29.6 to 33.6%; axi_pins 66.5%; south_strip 67.2%
route-12,32ad535,clock tree,-57.6,-749.3,66,-3.4,,,,,both clock rules at default width with double spacing on M4 to M7 (246 upper and 5 trunk nets); port registers within 45.3 ps; clock pins up to 73.9 ps
route-12,32ad535,global route,-76.8,-150.4,6,4.7,0,,,,before repair -144.2 ps setup and -27.1 ps hold at FF; worst paths scan_in ports to their chains' first flip-flops; no counter path in the three reported; 71 transition violations; clock pins up to 103.8 ps
route-12,32ad535,detailed route,,,,,,318,,,search stopped in the 14th of 24 iterations at the end of the session (81848 ... 744 after ten; route-11 222); no report or database written
route-13,fa47bcd,clock tree,-57.6,-742.7,63,-3.4,,,,,route-12's placement; upper tree rule spacing on M6 and M7 only and trunk rule on M5 to M7; scan chains of eight segments each; port registers within 45.3 ps; clock pins up to 73.9 ps
route-13,fa47bcd,global route,-34.4,-1301.5,117,-1.1,0,,,,worst paths axi_wready into the AXI write-data registers' enables; scan_in paths at +57.4 ps or more on placement estimates (route-12 -20.0); 707 hold buffers; 131 transition violations; clock pins up to 121.9 ps
route-13,fa47bcd,detailed route,,,,,,2015,,,search stopped in the 8th iteration (80232 ... 6279 after four; route-11 2126): the same course as route-12 without the M4 and M5 spacing; no database
p16,fa47bcd,placement,,,,,,,,,diagnostic placement without the pin-side clearance (floorplan settings copied outside the repository): global placement inflation 12.24% and weighted congestion 1.2150 as route-11 (route-12 16.36% and 1.2477); 909004 um after detailed placement (route-12 925856)
route-14,352d40b,placement,-1.6,-2.5,2,,,,,,make signoff from a fresh clone; pin-side clearance made after global placement: inflation 12.24% and weighted congestion 1.2150 as route-11; south_strip 66.3%; axi_pins 67.5%
route-14,352d40b,clock tree,-27.5,-1997.8,149,-3.5,,,,,port registers within 32.1 ps; clock pins up to 73.8 ps; 5 trunk and 255 upper tree nets on their rules; 1365 hold buffers
route-14,352d40b,global route,6.6,0.0,0,5.0,0,,,,before repair -89.0 ps setup and -24.7 ps hold at FF; 68 transition violations; clock pins up to 84.9 ps; 1129 hold buffers
route-14,352d40b,detailed route,,,,,,16,,,search of 24 iterations (91 after twelve; route-11 128); 14 of 16 at the south end of the sixth vertex SRAM's pin edge; clean-up rounds left 11 then 15
route-14,352d40b,extraction before repair,-14.5,-60.9,12,-7.2,,15,,,worst hold scan_in[8] to its chain's first flip-flop near the pin; 47 transition violations; clock pins up to 78.3 ps
route-15,0dcb7c2,placement,3.5,0.0,0,,,,,,make signoff from a fresh clone; gather read stage per SRAM pair in its channel: 838125 um after detailed placement (route-14 909951); weighted congestion 1.1620
route-15,0dcb7c2,clock tree,-14.3,-313.0,72,-7.8,,,,,port registers within 38.4 ps; clock pins up to 77.6 ps; 1242 hold buffers
route-15,0dcb7c2,global route,19.8,0.0,0,5.0,0,,,,32.91% of the routing resource (route-14 35.75%); 5 transition violations (route-14 68); clock pins up to 88.9 ps; 814 hold buffers
route-15,7d530a2,detailed route,,,,,,0,,,2402 s; 0 violations after 9 iterations; clean-up rounds found none
route-15,7d530a2,repair after routing,-24.7,-93.7,9,4.2,,0,,,extraction of the repaired routing; repair estimate had +15.5 ps; 5 transition violations
route-15,7d530a2,sign-off base,-24.7,,9,4.2,,,,15178,22 checks pass; fail routing and clocks (stale pending rows) lvs (364 n-wells without a tap) slack clocks (18 clock pins at TT) record; electrical open (5 pins over 150 ps)
route-15,7d530a2,sign-off eco,-24.7,,9,-1.8,,,,15194,23 checks pass; ECO size 0.37%; fail slack (hold -1.8 ps at scan_in[12]) lvs clocks routing record; electrical open (128 pins over 110 ps)
route-15f,886fb58,final stage on route-15 repair,14.1,0.0,0,4.2,,,,,49 cells swapped R to L on the extraction of route-15's repaired routing
clock-5 c20,7d530a2 with uncommitted cts.tcl,clock tree,-15.7,-209.2,35,-1.4,,,,,tree nets within 80 ps on estimates; SRAM advance -66.9 to 98.5 ps
clock-5 c22,7d530a2 with uncommitted cts.tcl,clock tree,-25.9,-412.3,67,-1.4,,,,,165 leaf splits; clock pins up to 64.9 ps; SRAM advance -66.9 to 98.5 ps
route-16,66a7ecc,clock tree,-34.6,-2777.5,212,-1.9,,,,,clock pins up to 65.2 ps; 2 tree nets over 80 ps on estimates (171.6 ps); 1039 hold buffers
route-16,66a7ecc,global route,-3.3,-3.3,1,3.2,0,,,,34.11% of the routing resource; 21 transition violations; clock pins up to 67.2 ps; 140 hold buffers
route-16,66a7ecc,detailed route,,,,,,0,,,3054 s; 0 violations after 9 iterations
route-17,13bf2c0,placement,3.5,0.0,0,,,,,,make signoff from a fresh clone on a replaced machine; as route-16
route-17,13bf2c0,clock tree,-34.6,-2777.5,212,-1.9,,,,,as route-16: clock pins up to 65.2 ps; 2 tree nets over 80 ps on estimates (171.6 ps)
route-17,13bf2c0,global route,-3.3,-3.3,1,3.2,0,,,,as route-16: 34.11% of the routing resource; 21 transition violations
route-17,13bf2c0,detailed route,-13.4,-18.2,2,0.6,,0,,,3197 s; 0 violations after 9 iterations; figures of the extraction; 33 transition violations
route-17,13bf2c0,repair after routing,,,,,,,,,timing round stopped in its setup repair with GRT-0703 (buffer removal)
route-17,af5daff,repair after routing,3.9,0.0,0,0.8,,0,,,extraction of the repaired routing; setup repair without buffer removal; 18 transition violations on one scan-enable net
route-17,af5daff,final stage,3.9,0.0,0,0.8,,,,,threshold voltage swap found nothing to gain; 26 cells SLVT; 8 placement blockages removed before 242556 fillers
route-17,af5daff,sign-off base,3.9,,0,0.8,,0,95963,15304,25 checks pass incl. lvs and slack; fail clocks (stale pending row) record; electrical open (18 pins over 150 ps on one net)
route-17,b58527b,eco round 1,-0.1,-0.1,1,1.3,,0,,,259 nets over 110 ps on the base; 231 resized; 42 buffers; 78 hold buffers; 103 pins over 110 ps on its extraction
route-17,b58527b,eco round 2,3.7,0.0,0,1.7,,0,,,40 nets over; 31 resized; 11 buffers; 17 hold buffers; 56 pins over 110 ps; ECO size 0.42%
route-17,b58527b,sign-off eco,3.7,,0,-3.1,,0,96111,15327,25 checks pass incl. frozen lvs; fail slack (hold -3.1 ps at scan_in[8]) clocks (stale pending row) record (no eco row); electrical open (56 pins over 110 ps)
route-17 trial,af5daff,second repair timing round,7.3,0.0,0,4.7,,0,,,on route-17's repaired database; 13 pins over 150 ps still (scan-enable nets of gate copies; 174 ps)
route-18,7471f81,placement,3.5,0.0,0,,,,,,make signoff from a fresh clone; as route-17
route-18,7471f81,clock tree,-44.6,-4574.8,239,-5.1,,,,,1 buffer halfway to two SRAM gates (clknet_1_1_1 171.6 -> 67.3 ps on estimates); 1 tree net over 80 ps (130.1 ps)
route-18,7471f81,global route,-54.7,-7323.6,231,4.4,0,,,,before repair hold at FF -66.6 ps over 631 endpoints (route-17 -30.6 over 217); worst setup axi_wready to axi_wdata through hold buffers
route-18,7471f81,detailed route,-83.6,-8928.3,330,2.3,,0,,,3310 s; 0 violations after 9 iterations; figures of the extraction; 17 transition violations
route-18,7471f81,repair after routing,8.7,0.0,0,-0.1,,0,,,783 cells R to L and 73 L to SL; 95 buffers on 80 nets; 13 pins over 150 ps on gate-copy scan-enable nets
route-18,7471f81,final stage,8.7,0.0,0,-0.1,,,,,98 cells SLVT; clock_net_slew 100.7 ps; flip-flop skew 95.7 ps
route-18,7471f81,sign-off base,-10.5,,3,-0.1,,0,,15400,25 checks pass; fail slack (setup -10.5 ps from ing_valid: the two-corner session's reference register is 54.6 ps earlier at SS than sign-off's; hold -0.1 ps); electrical open (13 pins over 150 ps)
route-19,3781964,placement,-12.0,-25.5,4,,,,,,credit mend and swap guard; ideal clocks; reset synchronizer to axi_awvalid
route-19,3781964,clock tree,-21.3,-1717.5,232,-4.6,,,,,1 SRAM bridge buffer; 1301 hold buffers
route-19,3781964,global route,8.2,0.0,0,5.0,0,,,,1284 hold endpoints before repair; 2277 hold buffers; 15 transition misses
route-19,3781964,route extracted,-2.9,-5.0,2,-0.1,,2,,,2 M3 spacing violations after 24 iterations and one clean-up round
route-19,3781964,repair after routing,1.4,0.0,0,2.5,,0,,,13 cells R to L; 100 buffers on 87 nets; 13 hold buffers; 10 transition misses
route-19,3781964,final stage,1.4,0.0,0,2.5,,,,,no swap; 15 cells SLVT; clock_net_slew 102.9 ps; flip-flop skew 90.0 ps
route-19,3781964,sign-off base,1.4,,0,2.5,,0,,15446,SIGNOFF OPEN: 26 checks pass incl. slack; electrical open (8 pins over 150 ps; 161.4 ps at gate_copy_502/SE)
route-19,3781964,eco round 1 extracted,-80.8,-4090.3,112,-2.5,,,,,263 nets over 110 ps; 202 resized; 39 buffered; 65 delay cells at input-port endpoints
route-19,3781964,eco round 2 extracted,0.5,0.0,0,-0.1,,0,,,539 cells R to L; 74 nets over 110 ps; ECO size 1.16%; 91 pins over 110 ps
route-19,3781964,sign-off eco,-0.06,,1,-0.1,,0,,15500,SIGNOFF FAIL: 26 checks pass incl. frozen; fail slack (setup -0.06 ps from ing_valid; hold -0.1 ps at FF); electrical open (91 pins over 110 ps; 376.5 ps at gate_copy_254/SE)
route-20,fe2c57d,clock tree,-21.3,-1717.5,232,-4.6,,,,,1 sink beside leaf buffers given its own leaf buffer; one depth for 20820 flip-flops; 1300 hold buffers
route-20,fe2c57d,global route,-5.9,-11.8,3,5.1,0,,,,1298 hold endpoints before repair; 2361 hold buffers; 14 transition misses
route-20,fe2c57d,route extracted,-4.6,-8.6,2,-0.3,,0,,,0 violations after 15 iterations; 36 pins over 150 ps
route-20,b02425d,repair timing round 1,0.5,0.0,0,0.8,,0,,,89 nets repaired by their ratios (margins 20-60%); global-route checks 14 -> 11 -> 0 nets; no pin over 150 ps
route-20,b02425d,repair after routing,4.3,0.0,0,1.3,,0,,,second timing round: 5 nets by ratio; 10 hold buffers; 45 nets rerouted; no pin over 150 ps
route-20,b02425d,final stage,4.3,0.0,0,1.3,,,,,no swap; 25 cells SLVT; clock_depths 1; flip-flop skew 86.9 ps
route-20,b02425d,sign-off base,4.3,,0,1.3,,0,,15451,SIGNOFF FAIL (first run): 25 pass incl. slack and every electrical item; failed clocks (u_ingress.beat[162]/CLK 60.564 ps at TT) and electrical (a pending row with nothing under it)
route-20,b3421ab,eco round 1 extracted (first attempt),-419.6,-7002.0,133,-6.2,,,,,long-wire buffering strung BUFx2 chains on long data nets; 60 pins over 110 ps; stopped
route-20,7256520,eco round 1 extracted,-190.8,-6613.5,138,2.1,,,,,setup and hold repaired on global routes (-235.1 -> -0.1 ps setup there); 77 pins over 110 ps
route-20,7256520,eco round 2 extracted,-2.4,-2.4,1,3.1,,0,,,482 swaps on round 1's extraction (-186.7 -> +6.9 ps); 23 nets over 110 ps (18 resized); 10 pins over 110 ps
route-20,7256520,eco round 3 extracted,2.1,0.0,0,3.5,,0,,,4 swaps (-1.1 -> +2.3 ps); 4 nets over 110 ps (2 resized, 2 buffered); no pin over 110 ps; round 4 kept its files; ECO size 1.50%
route-21,2cd677e,repair clock round,-2.9,-5.2,2,0.1,,0,,,leaves 128 and 107 split (clock pins over 55 ps at TT; worst 60.6 ps before); worst register clock pin at TT 55.0 ps after
route-21,2cd677e,repair timing round 1,4.2,0.0,0,-1.7,,0,,,89 nets repaired by their ratios (margins 20-60%); global-route checks 17 -> 13 -> 0 nets; 16 hold buffers; no pin over 150 ps
route-21,2cd677e,repair after routing,6.0,0.0,0,5.0,,0,,,second timing round: 6 nets by ratio; 11 hold buffers; 54 nets rerouted; no pin over 150 ps
route-21,2cd677e,final stage,6.0,0.0,0,5.0,,,98020,,no swap; 25 cells SLVT; worst register clock pin at TT 55.2 ps
route-21,2c21c0a,sign-off base,6.0,,0,5.0,,0,,15453,SIGNOFF PASS: 28 pass; clocks 16 of 16 (55.171 ps at TT)
route-21,2cd677e,eco round 1 extracted,-172.2,-10750.3,184,-4.9,,0,,,275 nets over 110 ps (223 resized); on global routes -84.5 -> -31.7 ps; 84 pins over 110 ps
route-21,2cd677e,eco round 2 extracted,-10.3,-20.4,2,3.2,,0,,,591 swaps; 23 nets over 110 ps (19 resized); 69 hold buffers; 6 pins over 110 ps
route-21,2cd677e,eco round 3 extracted,7.7,0.0,0,2.9,,0,,,9 swaps; 3 nets over 110 ps (1 resized, 2 buffered); 2 pins over 110 ps (110.5, 110.1) on nets the ECO did not touch; round 4 kept its files; ECO size 1.66%
route-21,2c21c0a,sign-off eco,7.0,,0,2.9,,0,,15562,SIGNOFF FAIL: 28 pass; electrical 2 pins over 110 ps at SS (110.5 and 110.1 ps) on nets the ECO did not change; clocks 16 of 16
