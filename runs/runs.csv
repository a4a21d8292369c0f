run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
S1,00203ad,iex_cluster,synthesis,-29,,,,,4379,19089,first synthesis at IQ_DEPTH 32; flush input to result outputs
S1,00203ad,iex_network,synthesis,3,,,,,7328,53473,first synthesis; victim store makes it 2.8 times the estimate
S1,00203ad,iex,synthesis,80,,,,,417,2699,top's own logic; partitions as black boxes
P1,e488d1d,iex_cluster,placement,-16.3,-16.3,,,,4888,,scan flops in; ideal clock
P1,e488d1d,iex_network,placement,-149.7,-7517,,,,7918,,before timing repair; disp_uop read before its register
P1,e488d1d,iex,placement,12.5,0,,,,,,on placed partition views; estimate
C1,e488d1d,iex_cluster,clock tree,-32,,-74,,,,,macro clock pins on the nearest leaf net: 103 ps of skew; rejected
C2,e488d1d,iex_cluster,clock tree,41,0,8,,,5120,,buffer ahead of each macro: 2450 hold buffers; rejected
C3,e488d1d,iex_cluster,clock tree,76,0,8,,,5048,,one leaf buffer per macro; macro clock pins far from rows
C4,e488d1d,iex_cluster,detailed route,57,0,8,0,545,5022,,macros flipped; vias from M5 onto macro pins break spacing
C5,e488d1d,iex_cluster,detailed route,97.5,0,5.4,0,0,4997,,M5 blocked over macros; 27 unbuffered ports fail electrical
C6,d7ea239,iex_cluster,detailed route,94.5,0,8.1,0,0,5012,22214,buffer_ports; sign-off setup +102 hold +8.0
N1,d7ea239,iex_network,detailed route,19.4,0,8.7,0,0,8435,,tree and repair take placement's -145 ps to +24
N1s,d7ea239,iex_network,sign-off,23.8,,9.4,,0,8435,,sign-off timing/layout/logic/decks pass; power and ir wait for the bench
T1,d7ea239,iex,detailed route,109.6,0,9.0,0,27,,,first tree; M8/M9 straps 0.4 um apart break spacing
T2,d7ea239,iex,detailed route,119.3,0,7.0,0,0,,,straps 1 um apart
T3,d7ea239,iex,detailed route,105.1,0,6.2,0,0,,,branch delays predicted from counts; 10.7 ps imbalance
T4,d7ea239,iex,detailed route,129.7,0,6.1,0,0,,,branch delays by measured steps; ports unbuffered fail electrical
T5,5fff1df,iex,detailed route,126.9,0,7.4,0,0,56729,8508,port buffers; flat timing passes; predates the network flush fix
T6,176fd79,iex,sign-off,79.4,0,9.9,0,0,56800,9412,network fed the flush a cycle ahead; sign-off drc lvs timing layout pass
E1,759189e,iex_cluster-eco,sign-off,100.1,0,8.0,0,0,,,4 cells added and 2 rebuilt on C6; logic timing layout frozen pass
N1w,328c00e,iex_network,sign-off (whole),23.8,0,9.4,0,0,8388,50370,whole run OPEN: 22 checks pass incl. power 22.4 mW and IR; bench gatesim coverage mutants open
C6w,328c00e,iex_cluster,sign-off (whole),102.2,0,8.0,0,0,3302,19062,whole run: 23 checks pass incl. power 53.1 mW and IR; bench gatesim coverage mutants fail on two bench runs
B1,fdbe470,iex,testbench,,,,,,,,stress and resets runs pass after the network revival and AHB slave fixes
N2,be997c0,iex_network,sign-off,27.3,0,2.7,0,0,8733,52131,allocation compare in every pool slot; port nets kept from repair
T7,006a85d,iex,detailed route,152.7,0,10.6,0,0,57213,,on N2's views; flat timing setup +36.9 hold +8.1 insertion 367.8 skew 19.4
T8,07dce08,iex,detailed route,150.5,0,6.7,0,0,,,M8 straps at 10.8 um; own IR 0.32% VDD 0.46% VSS; flat setup +36.9 hold +6.8 insertion 370.0 skew 19.8
W1,07dce08,iex_cluster,sign-off (whole),102.2,0,8.0,0,0,3302,19062,SIGNOFF PASS: 27 checks
W1,07dce08,iex_cluster-eco,sign-off (whole),100.1,0,8.0,0,0,3303,19428,SIGNOFF PASS: 28 checks incl. frozen power ir
W1,23bbdf8,iex_network,sign-off (whole),27.3,0,2.7,0,0,8694,52131,SIGNOFF OPEN: 25 checks pass; mutants 16 of 30 and 10 of 20 pending
W1,23bbdf8,iex,sign-off (whole),139.0,0,7.3,0,0,1065,2670,SIGNOFF OPEN: 26 checks pass; mutants 23 of 30; IR 4.6% (tool loads partitions at one node; own check 0.46%); levels open on the network
I1,58fd05d,iex,sign-off (ir only),,,,,,,,IR check's own results: each partition's current enters over one node per M6 pin stripe at its centre; 82-87% through 22 of 165 landings; tool row stands
B2,58fd05d,iex,testbench,,,,,,,,bench C++ compile 878 s -> 136 s with one process a test; top mutants 29 of 30 and 18 of 20 in 474 s
T9,1c96e8f,iex,detailed route,135.2,0,10.0,0,0,,,AHB slave held-state fix (review row D8); reset-from-X of RTL and netlist pass
E2,f011016,iex_cluster-eco,layout ECO,100.2,0,8.0,0,0,,,machine check defined: 6 cells added and 2 rebuilt of at most 200; chain scan_in[0] 960 flops
B3,c9be6bd,iex_network,testbench,,,,,,,,deep-pool and reallocation cases; network mutants 26 of 30 and 16 of 20 (16 and 10 before)
R1,60bd9b9,iex_cluster,release (whole),102.2,0,8.0,0,0,3302,19062,SIGNOFF PASS with the release bars: 30 checks; mutants 27 of 30 and 20 of 20
R1,60bd9b9,iex_network,release (whole),27.3,0,2.7,0,0,8684,52131,SIGNOFF PASS with the release bars: 29 checks; mutants 26 of 30 and 16 of 20
R1,60bd9b9,iex_cluster-eco,release (whole),100.2,0,8.0,0,0,3303,19212,SIGNOFF PASS with the release bars: 30 checks incl. frozen
R1,60bd9b9,iex,release (whole),134.0,0,11.5,0,0,1067,2658,SIGNOFF FAIL on ir alone (tool row); 30 checks pass incl. levels; power 241.0 mW; own checks 15 of 15
R1,60bd9b9,iex-eco,release (whole),134.1,0,11.5,0,0,1067,2658,SIGNOFF FAIL on ir alone (tool row); 29 checks pass incl. levels; own checks 11 of 11
R1,60bd9b9,iex,sign-off (whole),134.0,0,11.5,0,0,1067,2658,without the release bars: SIGNOFF OPEN on ir alone (30 checks pass)
F1,a605c2f,iex_network,proof,,,,,,411,2451,pool bound proved on the RTL by k-induction (network 25 s, cluster's holdback 11 s); fails one slot lower; slots 17 and 18 of the four pools: 2451 cells and 411 um2 (area and cells of the unused slots)
S2,c43f39e,iex_cluster,detailed route,96.2,0,6.6,0,0,5066,22687,26 spare groups (208 cells); sign-off logic/layout/decks/timing pass: setup +104.2 hold +7.2
S2,c43f39e,iex_network,detailed route,17.8,0,3.7,0,0,8814,61195,71 spare groups (568 cells); extraction left hold -7.4 ps at in_data_q[139]; route-stage hold fix took 2 buffers to +3.7
S2,c43f39e,iex,detailed route,130.4,0,10.6,0,0,57218,8917,8 spare groups (64 cells); sign-off logic/layout/decks/timing pass but ir (tool row 4.65/4.70%)
B4,ad9f34e,iex,bench,,,,,,,,rename keeps rules 7 and 8; interface checker in every run and seen to fail on rule 7; mutants 29/30 19/20 (network 26/30 16/20; cluster 27/30 20/20)
I2,b069162,iex,own IR check,,,,,,,,partition pin currents on R1 layouts: 1.76% VDD 1.88% VSS with pin shapes (0.87/0.90 at landings; 0.32/0.46 even spread)
W2,a605c2f,iex_cluster,sign-off (whole),104.2,0,7.2,0,0,3357,19062,make signoff --record: SIGNOFF PASS (29 checks); spares in; IR 0.40%
W2,a605c2f,iex_network,sign-off (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS (28 checks); IR 0.26%; power 23.59 mW
W2,a605c2f,iex_cluster-eco,sign-off (whole),97.4,0,7.2,0,0,3357,19212,SIGNOFF PASS (29 checks incl. frozen)
W2,a605c2f,iex,sign-off (whole),123.5,0,9.5,0,0,1069,2658,FAIL on faults (fault copies lacked the partitions' current files) and OPEN ir; after the fix (75ce5e8) faults 9 of 9 and a whole run without bars: SIGNOFF OPEN on ir alone (30 checks)
W2,a605c2f,iex-eco,sign-off (whole),123.5,0,9.5,0,0,1069,2658,SIGNOFF OPEN on ir alone (28 checks); power 241.5 mW
R2,a20f79a,iex_cluster,release (whole),104.2,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; mutants 27 of 30 and 20 of 20
R2,a20f79a,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; mutants 26 of 30 and 16 of 20
R2,a20f79a,iex_cluster-eco,release (whole),97.4,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks incl. frozen
R2,a20f79a,iex,release (whole),123.5,0,9.5,0,0,1069,2658,SIGNOFF FAIL on ir alone (tool row); 30 checks pass incl. levels and 9 faults; power 241.5 mW; own checks 15 of 15; own IR 1.76/1.88%
R2,a20f79a,iex-eco,release (whole),123.5,0,9.5,0,0,1069,2658,SIGNOFF FAIL on ir alone (tool row); 29 checks pass incl. levels; own checks 11 of 11
B5,54bddd7,iex,bench,,,,,,,,every random run revives evicted entries (seeds 1-4: 48-72 in the simulator and 49-88 in Verilator) and fails without; mutants cluster 28/30 20/20 (was 27/30)
E3,97b5b04,iex_cluster-eco,metal-only ECO,55.6,0,6.6,0,0,3357,19212,12 spares of 5 groups taken in metal; no cell added/removed/moved; 31 nets rerouted; 48 changed-path slacks >= 0; sign-off +66.2 ps setup; masks differ in M2-M6 and V1-V5 only
W3,94d8593,all,sign-off (whole),66.2,0,7.2,0,0,3357,19212,record run: partitions and the second stepping's cluster SIGNOFF PASS; both tops OPEN on the ir tool row alone; own checks 15/15 and 16/16 incl. eco bounds and mask check
R3,8462de6,iex_cluster,release (whole),104.2,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; mutants 28 of 30 and 20 of 20
R3,8462de6,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; mutants 26 of 30 and 16 of 20
R3,8462de6,iex_cluster-eco,release (whole),66.2,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks incl. frozen base layers (0 cells changed, 31 nets rerouted)
R3,8462de6,iex,release (whole),123.5,0,9.5,0,0,1069,2658,SIGNOFF FAIL on ir alone (tool row); 30 checks pass incl. levels and 9 faults; own checks 15 of 15
R3,8462de6,iex-eco,release (whole),123.5,0,9.5,0,0,1069,2658,SIGNOFF FAIL on ir alone (tool row); 29 checks pass incl. levels; own checks 16 of 16 incl. eco bounds and masks (M2-M6, V1-V5 only)
G1,7cf9e40,iex,top grid (route),117.5,0,9.2,0,0,,,M7 landings end to end at <=5.4 um and M8 at 5.4 um; own IR 0.44%/0.42% (was 1.76%/1.88%); sign-off IR 1.995%/1.585% (was 4.65%/4.70%); M7 tracks over the partitions 27.4% (was 13.3%); flat setup +34.0 ps, hold +18.0/+5.8 ps
G1,7cf9e40,iex,variant with one landing set more (not taken),135.1,0,4.9,0,0,,,centre of the cluster between landings: sign-off IR 2.81%/2.45%, own IR 0.46%/0.41%
W4,48775a5,iex_cluster,whole (record),104.2,0,7.2,0,0,3357,,SIGNOFF PASS: 29 checks; partitions as in release 1.2
W4,48775a5,iex_network,whole (record),17.4,0,3.9,0,0,8765,,SIGNOFF PASS: 28 checks
W4,48775a5,iex_cluster-eco,whole (record),66.2,0,7.2,0,0,3357,,SIGNOFF PASS: 29 checks
W4,48775a5,iex,whole (record),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS: 30 checks incl. ir (1.995%/1.585%) levels and 9 faults; own checks 15 of 15
W4,48775a5,iex-eco,whole (record),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS: 29 checks incl. ir (1.995%/1.585%); own checks 16 of 16 incl. masks M2-M6 V1-V5
R4,592a3d5,iex_cluster,release (whole),104.2,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; mutants 28 of 30 and 20 of 20
R4,592a3d5,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; mutants 26 of 30 and 16 of 20
R4,592a3d5,iex_cluster-eco,release (whole),66.2,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks incl. frozen base layers
R4,592a3d5,iex,release (whole),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS with the release bars: 31 checks incl. ir (1.995%/1.585%) levels 9 faults record; own checks 15 of 15 (own IR 0.44%/0.42%)
R4,592a3d5,iex-eco,release (whole),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS with the release bars: 30 checks incl. ir (1.995%/1.585%); own checks 16 of 16 incl. masks M2-M6 V1-V5
K1,3df5c39,iex_cluster-1066,release 1.3's layout timed at 0.9381 ns (sign-off timing),-29.5,-557.6,7.2,,,,,57 of 8158 endpoints; bypass mux into the ALU carry chain and bank select by tag
K1,3df5c39,iex_network-1066,release 1.3's layout timed at 0.9381 ns (sign-off timing),-87.9,-8563,3.9,,,,,292 of 17504 endpoints; global grant age compare and demand match; bus_data outputs -2.0
K1,3df5c39,iex-1066,release 1.3's layout timed at 0.9381 ns (sign-off timing),-12.0,-12.0,11.9,,,,,1 of 3440 endpoints: flush_rob into cluster 2's 30% budget; min period at partition clock pins -99.7
K1,3df5c39,iex-1066 flat,release 1.3's layouts timed at 0.9381 ns (own flat timing),-99.7,-12052.6,5.8,,,,,507 endpoints; hold +18.0 at SS and +5.8 at FF
K2,3df5c39,iex_cluster-1066,released flow from synthesis at the grade's constraints (sign-off timing),40.8,0,6.9,0,,5070,,SLVT 1.5%
K2,3df5c39,iex_network-1066,released flow from synthesis at the grade's constraints (sign-off timing),4.2,0,9.3,0,,8944,,SLVT 18.1%; margin rests on the dispatch inputs' 40% inside
K2,3df5c39,iex-1066,released flow at the grade's constraints (sign-off timing; flat own),85.6,0,8.6,0,,,,flat +14.1 setup; hold +19.6 SS and +8.2 FF
K3,uncommitted,iex_network-1066,network dispatch budget 50% (sign-off timing),23.6,0,6.1,0,,8766,,SLVT 13.7%; flat +32.1; 16 of 31 budget groups missed by the top's side
K4,uncommitted,iex,all grade budgets from K3's measurement (own flat timing and budgets),24.2,0,8.2,,,,,cluster flow +48.5 network flow +6.7; 2 of 57 budget groups missed (cluster 3 flush ROB index and bus valid)
K5,2a287f9,iex,flush ROB 38% bus control 44% network dispatch 45% (own flat timing and budgets),30.5,0,8.3,,,,,cluster flow +32.0 network flow +20.1 top flow +115.0; 0 of 57 budget groups missed; SLVT 2.8/2.7/4.9%
K6,e1309b9,iex_cluster-1066,whole sign-off on K5 (record),40.8,0,7.1,0,0,3343,19334,SIGNOFF FAIL on gatesim alone: locked AHB case at 0.9381 ns; power 58.82 mW
K6,e1309b9,iex_network-1066,whole sign-off on K5 (record),21.9,0,9.6,0,0,8673,52104,SIGNOFF FAIL on gatesim alone (AHB case); die 222.912 um wide against the base's 221.184
K6,e1309b9,iex-1066,whole sign-off on K5 (stopped),,,,,,,,frozen failed: 436 pins moved and 410 out of order; stopped
K7,c001eed,iex-1066,network on the base outline and top on the base's pins (sign-off timing and frozen; own flat and budgets),96.5,0,8.9,,,,,frozen pass; flat +29.6 hold +18.7 SS +5.7 FF; 1 of 57 budget groups missed (network scan_out in func by 18.3 ps)
K8,aae1a2b,iex_cluster-1066,whole sign-off on K7 (record),40.8,0,7.1,0,0,3343,19334,SIGNOFF OPEN: gatesim AHB case listed; 27 passed; power 58.82 mW; IR 0.42%; mutants 27 of 30 and 20 of 20
K8,aae1a2b,iex_network-1066,whole sign-off on K7 (record),27.1,0,7.4,0,0,8663,52104,SIGNOFF OPEN: gatesim AHB case listed; 26 passed; base outline; power 26.44 mW; IR 0.56%; mutants 26 of 30 and 17 of 20
K8,aae1a2b,iex-1066,whole sign-off on K7 (record),96.5,0,8.9,0,0,1093,2673,SIGNOFF FAIL before its rows: gatesim AHB case and ir 2.205% VDD (tool); levels open; frozen pass; power 267.6 mW; own checks 17 of 18 (own-budgets: network scan_out in func -18.3 ps); own IR 0.48%/0.46%
R5,98e778a,iex_cluster,release (whole),104.2,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; layouts equal to R4 (DEF and masks)
R5,98e778a,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; layouts equal to R4
R5,98e778a,iex_cluster-eco,release (whole),66.2,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks; layouts equal to R4
R5,98e778a,iex,release (whole),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS with the release bars: 31 checks; own checks 15 of 15; layouts equal to R4
R5,98e778a,iex-eco,release (whole),121.7,0,11.9,0,0,1083,2658,SIGNOFF PASS with the release bars: 30 checks; own checks 16 of 16; layouts equal to R4
R5,98e778a,iex_cluster-1066,release (whole),40.8,0,7.1,0,0,3343,19334,SIGNOFF FAIL with the release bars: 28 passed; gatesim (listed AHB case)
R5,98e778a,iex_network-1066,release (whole),27.1,0,7.4,0,0,8663,52104,SIGNOFF FAIL with the release bars: 27 passed; gatesim (listed AHB case)
R5,98e778a,iex-1066,release (whole),96.5,0,8.9,0,0,1093,2673,SIGNOFF FAIL with the release bars: 28 passed; gatesim ir (tool) levels; own checks 17 of 18 (own-budgets)
U1,95d8441,iex,route (layouts A and B),71.7,0,11.3,,,,,interface registers fixed at the partition pins alone; top's side swings up to 198 ps between A and B; own budgets 21 of 57 missed on release 1.4's budgets split by group
U2,95d8441,iex,route (layouts A and B),-11.7,-30.2,11.6,,,,,budget views on inputs and every output; base passes 57 of 57; grade views -32.4 ps (TNS -4076) on results into the network
U3,95d8441,iex,route (layouts A and B),34.0,0,11.1,,,,,budget views on inputs only; 57 of 57 both products; completion outputs swing 184.4 ps
U4,7cdb634,iex,route (layouts A and B),27.5,0,10.2,,,,,budget views on inputs and on outputs into the top's registers; 57 of 57 both products; margin covers swing in every group (+0.6 and +0.5 ps least); grade +18.4 ps
K9,98e778a,iex_network-1066,IR analysis of K8,,,,,,,,0.56% is the current of 91 repair buffers and two clock buffers in one 5.4 um grid cell (441 uA); grid complete and equal to the base's
H1,1ca5602,iex,bench,,,,,,,,AHB case fills each pool; passes at 1.0718 and 0.9381 ns from all four start states at RTL and gate level; two planted counter faults fail; top mutants 29/30 20/20
R6,1ca5602,iex_cluster,release (whole),32.6,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; sign-off budgets; layout equal to R5 (DEF and masks)
R6,1ca5602,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; layout equal to R5
R6,1ca5602,iex_cluster-eco,release (whole),32.6,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks; layout equal to R5
R6,1ca5602,iex,release (whole),113.5,0,9.3,0,0,1051,2658,SIGNOFF PASS with the release bars: 31 checks; own checks 16 of 16 (budgets 57 of 57); new top by rule
R6,1ca5602,iex-eco,release (whole),113.5,0,9.3,0,0,1051,2658,SIGNOFF PASS with the release bars: 30 checks; own checks 17 of 17
R6,1ca5602,iex_cluster-1066,release (whole),22.1,0,7.1,0,0,3343,19334,SIGNOFF PASS with the release bars: 29 checks; AHB case passes
R6,1ca5602,iex_network-1066,release (whole),27.1,0,7.4,0,0,8663,52104,SIGNOFF PASS with the release bars: 28 checks
R6,1ca5602,iex-1066,release (whole),68.6,0,9.4,0,0,1029,2673,SIGNOFF FAIL with the release bars: 30 passed; ir alone (tool row, 2.205%); own checks 17 of 17
L0,1ca5602,iex_cluster,power split of R6,,,,,,,,53.22 mW on the workload: macro clock pins 30.11 (56.6%); rest of macros with adder 12.97; register clock pins 4.45 (estimate); clock tree 1.82; logic 3.87; leakage 0.80
I3,876887a,all,IR against the 2.3%/0.7% split (release 1.5 layouts),,,,,,,,partitions --only power;ir equal to R6 (worst network-1066 0.560% VSS); a top's partial run in the build folder counted no partition power (5.8 mW: partition runs older than the GDS); in R6's folder the tops read R6's figures; grade top 2.205% VDD passes 2.3% and its pending row is removed
L1,,iex_cluster-lp,route (attempt 2: gates on the trunk; sign-off clocks slack frozen),-22.8,,,,,,,dropped: mean flop insertion 154.6 ps SS; 26 endpoints from bus_tag into the bank fields against the budgets
L1,7e438b6,iex_cluster-lp,route (attempt 3) and sign-off clocks slack frozen electrical,69.1,0,7.6,,,,,all four pass; base outline and pins; route +62.4/+7.9 on the functional SDC; flops 132.3 ps SS 77.0 FF; own floorplan check misses by 0.03 points (54.0%); power not run
L1,7e438b6,iex-lp,base top timed again with the derivative's cluster (views; own flat),130.7,0,10.2,,,,,flat +34.0 SS; hold +17.1 SS +2.2 FF; insertion 396.6 skew 29.5 SS; power not run
L2,835860f,iex_cluster-lp,sign-off (whole) --record,69.1,0,7.6,0,0,3508,20068,SIGNOFF PASS 30 checks; power 37.48 mW (goal 46.0; base 53.22); macro clock pins 14.22 mW (base 30.11); mutants 26/30 20/20; IR 0.347%
L2,05ff301,iex-lp,sign-off (whole) --record,148.4,0,9.3,0,0,1051,2658,SIGNOFF PASS 29 checks; complex 178.71 mW (goal 212.0; base 241.7); IR 1.40% VDD; own checks 13 of 14 (cluster utilization 54.0% listed)
R7,4243d99,iex_cluster,release (whole),32.6,0,7.2,0,0,3357,19062,SIGNOFF PASS with the release bars: 30 checks; DEF and masks equal to R6
R7,4243d99,iex_network,release (whole),17.4,0,3.9,0,0,8765,52131,SIGNOFF PASS with the release bars: 29 checks; DEF and masks equal to R6
R7,4243d99,iex,release (whole),113.5,0,9.3,0,0,1051,2658,SIGNOFF PASS with the release bars: 31 checks; own checks 16 of 16; DEF and masks equal to R6
R7,4243d99,iex_cluster-eco,release (whole),32.6,0,7.2,0,0,3357,19212,SIGNOFF PASS with the release bars: 30 checks; DEF and masks equal to R6
R7,4243d99,iex-eco,release (whole),113.5,0,9.3,0,0,1051,2658,SIGNOFF PASS with the release bars: 30 checks; own checks 17 of 17; DEF and masks equal to R6
R7,4243d99,iex_cluster-lp,release (whole),69.1,0,7.6,0,0,3508,20068,SIGNOFF PASS with the release bars: 31 checks; power 37.48 mW (goal 46.0)
R7,4243d99,iex-lp,release (whole),148.4,0,9.3,0,0,1051,2658,SIGNOFF PASS with the release bars: 30 checks; complex 178.71 mW (goal 212.0); own checks 13 of 14 (cluster utilization 54.0% listed)
R7,4243d99,iex_cluster-1066,release (whole),22.1,0,7.1,0,0,3343,19334,SIGNOFF PASS with the release bars: 29 checks; DEF and masks equal to R6
R7,4243d99,iex_network-1066,release (whole),27.1,0,7.4,0,0,8663,52104,SIGNOFF PASS with the release bars: 28 checks; DEF and masks equal to R6
R7,4243d99,iex-1066,release (whole),68.6,0,9.4,0,0,1029,2673,SIGNOFF PASS with the release bars: 31 checks; IR 2.205% within 2.3%; own checks 17 of 17; DEF and masks equal to R6
X1,0877c25,all,new RTL: bench cases (directed) on the RTL before and after the mend,,,,,,,,full_window_flush and old_results_case (a) (b) fail on e5c4320 (identifier 65 completes in F+6; tag 98 never reported; report of a result granted in F dropped) and pass on 0877c25; sign-off bench 21.0 s of simulation
X1,fccc5f1,iex_cluster,route (flow),95.5,0,8.2,0,0,5044,19263,flow's SDC; sign-off --only: setup +20.8 ps hold +7.7 ps; power 53.13 mW
X1,fccc5f1,iex_network,route (flow),21.7,0,10.0,0,0,8887,52730,outline fixed at 221.184 x 77.760 um (computed one would be 222.912); sign-off --only: setup +29.7 ps hold +11.1 ps; power 24.15 mW
X1,fccc5f1,iex,route (flow),32.3,0,9.8,0,0,57170,2652,sign-off --only: setup +121.7 ps hold +9.9 ps
X1,fccc5f1,iex_cluster-eco,layout ECO,47.8,0,8.2,0,0,5044,19184,anchors found again (scripts/eco_net_map.py); 11 spares; 27 nets rerouted; 58 bounds met; equivalent to the patched RTL; masks M2-M6 and V1-V5 only
X1,fccc5f1,iex_cluster-lp,route (flow),50.2,0,7.0,0,0,5200,19904,sign-off --only: setup +55.1 ps hold +7.0 ps; power 37.44 mW
X1,fccc5f1,iex_cluster-1066,route (flow),26.2,0,8.2,0,0,5097,19376,sign-off --only: setup +9.6 ps hold +8.2 ps; power 58.80 mW
X1,fccc5f1,iex_network-1066,route (flow),22.5,0,7.0,0,0,8746,51972,sign-off --only: setup +25.0 ps hold +11.5 ps; power 26.67 mW
X1,fccc5f1,iex-1066,route (flow),28.6,0,9.7,0,0,57202,2655,sign-off --only: setup +112.9 ps hold +9.8 ps
R8,5e51c64,iex_cluster,release (whole),20.8,0,7.7,0,0,3334,19257,SIGNOFF PASS with the release bars: 29 checks (lock N/A: clone without the lock folder)
R8,5e51c64,iex_network,release (whole),29.7,0,11.1,0,0,8837,52730,SIGNOFF PASS with the release bars: 28 checks (lock N/A)
R8,5e51c64,iex,release (whole),121.7,0,9.9,0,0,1021,2652,SIGNOFF PASS with the release bars: 31 checks; power 241.6 mW; IR 1.992%; own checks 16 of 16 (flat hold FF +1.5 ps)
R8,5e51c64,iex_cluster-eco,release (whole),20.8,0,7.6,0,0,3334,19184,SIGNOFF PASS with the release bars: 29 checks (lock N/A)
R8,5e51c64,iex-eco,release (whole),121.7,0,9.9,0,0,1021,2652,SIGNOFF PASS with the release bars: 30 checks; own checks 17 of 17
R8,5e51c64,iex_cluster-lp,release (whole),55.1,0,7.0,0,0,3490,19904,SIGNOFF PASS with the release bars: 30 checks; power 37.44 mW (goal 46.0) (lock N/A)
R8,5e51c64,iex-lp,release (whole),159.7,0,9.9,0,0,1021,2652,SIGNOFF PASS with the release bars: 30 checks; complex 178.85 mW (goal 212.0); own checks 14 of 14 (utilization 54.0%)
R8,5e51c64,iex_cluster-1066,release (whole),9.6,0,8.2,0,0,3388,19376,SIGNOFF PASS with the release bars: 28 checks (lock N/A)
R8,5e51c64,iex_network-1066,release (whole),25.0,0,11.5,0,0,8697,51972,SIGNOFF PASS with the release bars: 27 checks (lock N/A)
R9,5e51c64,iex_cluster-1066,release (whole),9.6,0,8.2,0,0,3388,19376,SIGNOFF PASS with the release bars: 29 checks (lock compared)
R9,5e51c64,iex_network-1066,release (whole),25.0,0,11.5,0,0,8697,51972,SIGNOFF PASS with the release bars: 28 checks (lock compared)
R9,5e51c64,iex-1066,release (whole),112.9,0,9.8,0,0,1053,2655,SIGNOFF PASS with the release bars: 31 checks; complex 267.5 mW; IR 2.204% within 2.3%; own checks 17 of 17 (flat setup +31.4 ps; hold +8.7 ps FF)
